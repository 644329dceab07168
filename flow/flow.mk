# Implementation flow: synthesis, floorplan, power grid and placement for each level

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 4
export THREADS
LEVELS := tru_slice tru_filter tru
PARTITIONS := tru_slice tru_filter

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

COMMON_TCL := flow/platform.tcl flow/open.tcl flow/outline.tcl
# The sources that each level elaborates, package first; the elaborator needs the partitions' whole sources
# at the top too, though it keeps them as black boxes
rtl_tru_slice := rtl/tru_pkg.sv rtl/tru_slice.sv rtl/tru_slice_pipe.sv rtl/tru_slice_context.sv \
	rtl/tru_slice_queue.sv rtl/tru_sram.sv
rtl_tru_filter := rtl/tru_pkg.sv rtl/tru_filter.sv rtl/tru_filter_context.sv rtl/tru_filter_dispatch.sv \
	rtl/tru_filter_response.sv
rtl_tru := rtl/tru_pkg.sv $(filter-out rtl/tru_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: flow place views images FORCE $(addprefix place-,$(LEVELS)) $(addprefix synth-,$(LEVELS)) \
	$(addprefix floorplan-,$(LEVELS)) $(addprefix cts-,$(LEVELS)) $(addprefix route-,$(LEVELS))

flow: place images
place: $(foreach level,$(LEVELS),build/$(level)/3_place.odb)
views: $(foreach level,$(PARTITIONS),build/$(level)/views/$(level)_SS.lib) $(foreach level,$(LEVELS),build/$(level)/6_final.gds)
images: $(foreach level,$(LEVELS),build/$(level)/3_place.png build/$(level)/6_final.png)

# Rewrite a stage's input record only when the content of its inputs changes, so that make reruns a stage
# on new content and never on a new date alone.
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# Run one stage and keep its log and run time
define run_stage
	@echo "running $(2) for $(1)"
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=build/$(1) $(3) > build/$(1)/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s, exit $$status" >> build/$(1)/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -20 build/$(1)/$(2).log; echo "$(2) failed for $(1)"; exit 1; fi
	@if grep -q '^\[ERROR' build/$(1)/$(2).log; then grep '^\[ERROR' build/$(1)/$(2).log | head; exit 1; fi
endef

IMAGE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
image_lefs_tru := $(abspath $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef))

# Threads of each level's stages, the counts of the recorded runs, since the placer and the routers repeat a run
# exactly only at one count; THREADS on make's command line sets every level
# The stages take their count from THREADS in their environment (flow/open.tcl), which until the seventh pass
# was make's default of 4 whatever the level's count: the slice's and the filter's recorded runs of that pass
# used 4 threads, and so did every stage run without THREADS on make's command line before it.
# The slice (4) and the filter (10) run side by side on this machine's 15 cores, and the top after them on 14.
THREADS_tru_slice := 4
THREADS_tru_filter := 10
THREADS_tru := 14
level_threads = $(if $(filter command line,$(origin THREADS)),$(THREADS),$(THREADS_$(1)))
OPENROAD_RUN = THREADS=$(call level_threads,$(1)) $(OPENROAD) -exit -no_init -no_splash -threads $(call level_threads,$(1))

# Extra inputs of each level's floorplan: the partitions' outlines and views
floorplan_extra_tru_slice := build/tru_filter/1_synth.v
floorplan_extra_tru_filter := build/tru_slice/outline.txt
floorplan_extra_tru := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef build/$(level)/views/$(level)_SS.lib)

# The levels that repair setup at placement
place_extra_tru_slice :=
place_extra_tru_filter := flow/placed_setup.tcl
place_extra_tru := flow/placed_setup.tcl

# Every stage from placement on times the top against the partitions' views
views_extra_tru_slice :=
views_extra_tru_filter :=
views_extra_tru := $(foreach level,$(PARTITIONS),$(foreach corner,SS TT FF,build/$(level)/views/$(level)_$(corner).lib))

# The top's tree balances to the partitions' latencies at both corners
route_extra_tru_slice :=
route_extra_tru_filter :=
route_extra_tru := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level)_FF.lib build/$(level)/views/$(level)_SS.latency \
	build/$(level)/views/$(level)_FF.latency) flow/top_clock.tcl flow/clock_repair.tcl

define level_rules
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
place-$(1): build/$(1)/3_place.odb
cts-$(1): build/$(1)/4_cts.odb

build/$(1)/1_synth.inputs: $(rtl_$(1)) flow/synth.tcl flow/platform.tcl flow/$(1).tcl FORCE
	$$(record_inputs)

build/$(1)/1_synth.v: build/$(1)/1_synth.inputs
	$$(call run_stage,$(1),1_synth,TMPDIR=/tmp RTL_FILES="$(rtl_$(1))" $(YOSYS) -c flow/synth.tcl)

build/$(1)/2_1_floorplan.inputs: build/$(1)/1_synth.v flow/floorplan.tcl $(COMMON_TCL) flow/$(1).tcl \
		constraints/$(1).func.sdc $(floorplan_extra_$(1)) FORCE
	$$(record_inputs)

build/$(1)/2_1_floorplan.odb build/$(1)/outline.txt &: build/$(1)/2_1_floorplan.inputs
	$$(call run_stage,$(1),2_1_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

build/$(1)/2_2_pdn.inputs: build/$(1)/2_1_floorplan.odb flow/pdn.tcl $(COMMON_TCL) flow/$(1).tcl FORCE
	$$(record_inputs)

build/$(1)/2_floorplan.odb: build/$(1)/2_2_pdn.inputs
	$$(call run_stage,$(1),2_2_pdn,$(OPENROAD_RUN) flow/pdn.tcl)

build/$(1)/3_place.inputs: build/$(1)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(COMMON_TCL) flow/$(1).tcl \
		constraints/$(1).func.sdc $(place_extra_$(1)) $(views_extra_$(1)) FORCE
	$$(record_inputs)

build/$(1)/3_place.odb: build/$(1)/3_place.inputs
	$$(call run_stage,$(1),3_place,$(OPENROAD_RUN) flow/place.tcl)

build/$(1)/4_cts.inputs: build/$(1)/3_place.odb flow/cts.tcl flow/clock.tcl flow/cts_settings.tcl $(COMMON_TCL) flow/$(1).tcl \
		constraints/$(1).func.sdc $(route_extra_$(1)) $(views_extra_$(1)) FORCE
	$$(record_inputs)

build/$(1)/4_cts.odb: build/$(1)/4_cts.inputs
	$$(call run_stage,$(1),4_cts,$(OPENROAD_RUN) flow/cts.tcl)

build/$(1)/3_place.png: build/$(1)/3_place.odb flow/image.tcl flow/image.py
	$$(call run_stage,$(1),3_image,$(OPENROAD_RUN) flow/image.tcl && $(KLAYOUT) -zz -r flow/image.py \
		-rd def_file=build/$(1)/3_place.def -rd png_file=build/$(1)/3_place.png \
		-rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd lefs="$(IMAGE_LEFS) $(image_lefs_$(1))")

endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Write each partition's hand-off views from its final database, one corner a session
define abstract_rules
build/$(1)/views.inputs: build/$(1)/6_final.odb build/$(1)/6_final.spef flow/abstract.tcl flow/view_checks.tcl flow/clock.tcl \
		$(COMMON_TCL) constraints/$(1).func.sdc FORCE
	$$(record_inputs)

build/$(1)/views/$(1).lef build/$(1)/views/$(1)_SS.lib build/$(1)/views/$(1)_TT.lib build/$(1)/views/$(1)_FF.lib \
		build/$(1)/views/$(1)_SS.latency build/$(1)/views/$(1)_FF.latency &: \
		build/$(1)/views.inputs
	@mkdir -p build/$(1)/views
	$$(call run_stage,$(1),7_views_SS,CORNER=SS STAGE=6_final VIEWS_DIR=build/$(1)/views $(OPENROAD_RUN) flow/abstract.tcl)
	$$(call run_stage,$(1),7_views_TT,CORNER=TT STAGE=6_final VIEWS_DIR=build/$(1)/views $(OPENROAD_RUN) flow/abstract.tcl)
	$$(call run_stage,$(1),7_views_FF,CORNER=FF STAGE=6_final VIEWS_DIR=build/$(1)/views $(OPENROAD_RUN) flow/abstract.tcl)
endef
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

# Route, extract and stream every level
gds_extra_tru_slice :=
gds_extra_tru_filter :=
gds_extra_tru := $(foreach level,$(PARTITIONS),build/$(level)/6_final.gds)
lef_extra_tru := $(foreach level,$(PARTITIONS),$(abspath build/$(level)/views/$(level).lef))
# The same files as make names them, since make does not match an absolute path to a relative target
lef_deps_tru := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef)
GDS_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
	asap7sc7p5t_28_SL_220121a.gds)

define route_rules
route-$(1): build/$(1)/6_final.gds

build/$(1)/5_1_grt.inputs: build/$(1)/4_cts.odb flow/global_route.tcl flow/route_settings.tcl flow/cts_settings.tcl \
		$(COMMON_TCL) flow/$(1).tcl constraints/$(1).func.sdc $(route_extra_$(1)) $(views_extra_$(1)) FORCE
	$$(record_inputs)

build/$(1)/5_1_grt.odb: build/$(1)/5_1_grt.inputs
	$$(call run_stage,$(1),5_1_grt,$(OPENROAD_RUN) flow/global_route.tcl)

build/$(1)/5_2_route.inputs: build/$(1)/5_1_grt.odb flow/detail_route.tcl flow/route_settings.tcl $(COMMON_TCL) FORCE
	$$(record_inputs)

build/$(1)/5_2_route.odb: build/$(1)/5_2_route.inputs
	$$(call run_stage,$(1),5_2_route,$(OPENROAD_RUN) flow/detail_route.tcl)

build/$(1)/5_3_fill.inputs: build/$(1)/5_2_route.odb flow/fill.tcl flow/fill_cells.tcl $(COMMON_TCL) FORCE
	$$(record_inputs)

build/$(1)/5_3_fill.odb build/$(1)/5_3_fill.spef &: build/$(1)/5_3_fill.inputs
	$$(call run_stage,$(1),5_3_fill,$(OPENROAD_RUN) flow/fill.tcl)

build/$(1)/5_4_eco.inputs: build/$(1)/5_3_fill.odb build/$(1)/5_3_fill.spef flow/eco.tcl flow/clock_repair.tcl \
		flow/route_settings.tcl flow/cts_settings.tcl \
		flow/fill_cells.tcl $(COMMON_TCL) flow/$(1).tcl constraints/$(1).func.sdc $(views_extra_$(1)) FORCE
	$$(record_inputs)

build/$(1)/5_4_eco.odb build/$(1)/5_4_eco.spef &: build/$(1)/5_4_eco.inputs
	$$(call run_stage,$(1),5_4_eco,$(OPENROAD_RUN) flow/eco.tcl)

build/$(1)/5_5_patch.inputs: build/$(1)/5_4_eco.odb build/$(1)/5_4_eco.spef flow/patch.tcl flow/clock_repair.tcl \
		flow/route_settings.tcl flow/cts_settings.tcl flow/fill_cells.tcl $(COMMON_TCL) flow/$(1).tcl \
		constraints/$(1).func.sdc $(views_extra_$(1)) FORCE
	$$(record_inputs)

build/$(1)/5_5_patch.odb: build/$(1)/5_5_patch.inputs
	$$(call run_stage,$(1),5_5_patch,$(OPENROAD_RUN) flow/patch.tcl)

build/$(1)/6_final.inputs: build/$(1)/5_5_patch.odb flow/final.tcl flow/route_settings.tcl flow/cts_settings.tcl \
		$(COMMON_TCL) constraints/$(1).func.sdc $(views_extra_$(1)) FORCE
	$$(record_inputs)

build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef &: build/$(1)/6_final.inputs
	$$(call run_stage,$(1),6_final,$(OPENROAD_RUN) flow/final.tcl)

build/$(1)/6_final.png: build/$(1)/6_final.def flow/image.py
	$$(call run_stage,$(1),6_image,$(KLAYOUT) -zz -r flow/image.py \
		-rd def_file=build/$(1)/6_final.def -rd png_file=build/$(1)/6_final.png \
		-rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd lefs="$(IMAGE_LEFS) $(image_lefs_$(1))")

build/$(1)/klayout.lyt: $(lef_deps_$(1))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $$@ --lef-files $(filter %tech_1x_201209.lef,$(IMAGE_LEFS)) \
		$(filter-out %tech_1x_201209.lef,$(IMAGE_LEFS)) $(lef_extra_$(1)) --reference-dir $(abspath build/$(1))

build/$(1)/6_final.gds: build/$(1)/6_final.def build/$(1)/klayout.lyt $(gds_extra_$(1))
	$$(call run_stage,$(1),6_gds,GDS_ALLOW_EMPTY='fakeregfile.*' $(KLAYOUT) -zz -rd design_name=$(1) \
		-rd in_def=build/$(1)/6_final.def -rd in_files="$(GDS_LIBS) $(gds_extra_$(1))" -rd seal_file="" \
		-rd out_file=build/$(1)/6_final.gds -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)
endef
$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# Hold each placed level to its floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: $(foreach level,$(LEVELS),build/$(level)/3_place.odb)
	@for level in $(LEVELS); do \
		$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py $$level || exit 1; \
	done
