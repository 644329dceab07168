# Translation retirement unit

SHELL := /bin/bash
export TMPDIR := /tmp

# Threads of the sign-off runs and the checks; each level's flow stages take the count of its recorded runs from
# flow/flow.mk, since the placer and the routers repeat a run exactly only at one count, unless THREADS is given
# on make's command line
THREADS ?= 4

.PHONY: all test model signoff clean

all: views

include flow/flow.mk
include model/model.mk

# Run the CI checks
test:
	bash scripts/ci_checks.sh

# Rebuild every level to GDS and its views, sign off each level once its views are built, and run the
# project's own checks once every level is built
# Each level's exit status is kept in build/signoff/LEVEL.status, so that a partition that fails still lets
# the top and the checks run, and make signoff fails at the end.
SIGNOFF_LEVELS := $(addprefix signoff-,$(LEVELS))
.PHONY: signoff-levels signoff-checks $(SIGNOFF_LEVELS)

signoff:
	@rm -f $(foreach level,$(LEVELS),build/signoff/$(level).status)
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-levels signoff-checks || status=1; \
	for level in $(LEVELS); do \
		result=$$(cat build/signoff/$$level.status 2>/dev/null); \
		echo "signoff $$level: exit $${result:-missing}"; \
		[ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-levels: $(SIGNOFF_LEVELS)

signoff-tru_slice: $(call handoff_files,tru_slice)
signoff-tru_filter: $(call handoff_files,tru_filter)
signoff-tru: $(call handoff_files,tru) signoff-tru_slice signoff-tru_filter

$(SIGNOFF_LEVELS):
	@mkdir -p build/signoff
	@echo "running signoff for $(@:signoff-%=%)"
	@start=$$(date +%s); signoff run signoff/$(@:signoff-%=%).toml -j $(THREADS); status=$$?; \
	echo $$status > build/signoff/$(@:signoff-%=%).status; \
	echo "signoff $$(( $$(date +%s) - start )) s, exit $$status" >> build/$(@:signoff-%=%)/runtimes.txt

signoff-checks: views
	$(MAKE) --no-print-directory -k signoff-extra THREADS=$(THREADS)

clean:
	rm -rf build/*

# Netlist stage that the project's own simulations read
STAGE ?= 6_final
SIM_THREADS ?= 3

# The project's own checks that make signoff runs besides the sign-off command
SIGNOFF_EXTRA := flat-timing slvt outline channels utilization scan-sim reset-sim idle-power

.PHONY: signoff-extra $(SIGNOFF_EXTRA) sim-cases bench-cases

signoff-extra: $(SIGNOFF_EXTRA)

# Shift a pattern through every scan chain, at each level and flat
scan-sim:
	python3 scripts/scan_sim.py --stage $(STAGE) --jobs $(SIM_THREADS)

# Reset the RTL and the flat netlist from an unknown state
reset-sim:
	python3 scripts/reset_sim.py --stage $(STAGE)

# Compare idle and workload standard-cell power from the bench's runs on the flat netlist
idle-power:
	python3 scripts/idle_power.py --stage $(STAGE) --threads $(SIM_THREADS)

# Run a check on a bad input and require that it fails for the expected reason
define expect_sim_failure
	@mkdir -p build/sim/cases
	@echo "$(1): expecting a failure on a bad input"
	@$(3) > build/sim/cases/$(1).log 2>&1; status=$$?; tail -n 4 build/sim/cases/$(1).log; \
	if [ $$status -ne 1 ] || ! grep -q "$(2)" build/sim/cases/$(1).log; then \
	  echo "$(1): the bad input was not caught (exit $$status)"; exit 1; fi
	@echo "$(1): failed as expected"
endef

# See each simulation check fail on its bad input, and the scan shift pass behind a skewed clock
sim-cases: bench-cases
	python3 scripts/scan_sim.py --netlist tests/cases/scan_skewed_clock.v --top scan_skew
	$(call expect_sim_failure,scan-sim,chain 1: output never known,\
		python3 scripts/scan_sim.py --netlist tests/cases/scan_broken_chain.v --top scan_case)
	$(call expect_sim_failure,reset-sim,rsp0_valid unknown after rising edge,\
		python3 scripts/reset_sim.py --sources rtl \
		--patch rtl/tru_merge_queue.sv=tests/cases/reset_merge_queue_unreset.diff)
	$(call expect_sim_failure,idle-power,idle power ratio 30.0% exceeds 15%,\
		python3 scripts/idle_power.py --reports tests/cases/idle_power_high_idle/workload.json \
		tests/cases/idle_power_high_idle/workload_macros.json tests/cases/idle_power_high_idle/idle.json \
		tests/cases/idle_power_high_idle/idle_macros.json)

# Pass the bench's idle and collisions runs on the RTL, then see their checks fail on bad inputs
bench-cases:
	python3 scripts/bench_case.py --threads $(SIM_THREADS) --test test=idle
	python3 scripts/bench_case.py --threads $(SIM_THREADS) --test test=collisions
	$(call expect_sim_failure,bench-wake-without-valid,slice 0 clock ran in cycle,\
		python3 scripts/bench_case.py --threads $(SIM_THREADS) --test test=idle \
		--patch rtl/tru_clock_control.sv=tests/cases/clock_control_wake_without_valid.diff --expect "slice 0 clock ran in cycle")
	$(call expect_sim_failure,bench-slice2-open,slice 2 clock ran in cycle,\
		python3 scripts/bench_case.py --threads $(SIM_THREADS) --test test=idle \
		--patch rtl/tru_clock_control.sv=tests/cases/clock_control_slice2_open.diff --expect "slice 2 clock ran in cycle")
	$(call expect_sim_failure,bench-arbiter-wrap-repeat,follows source,\
		python3 scripts/bench_case.py --threads $(SIM_THREADS) --test test=collisions \
		--patch rtl/tru_arbiter.sv=tests/cases/arbiter_wrap_repeat.diff --expect "follows source")
	$(call expect_sim_failure,bench-config-kill-late,after rsp0_valid of the CONFIG rose,\
		python3 scripts/bench_case.py --threads $(SIM_THREADS) --test test=collisions \
		--patch rtl/tru.sv=tests/cases/top_config_kill_late.diff --expect "after rsp0_valid of the CONFIG rose")
	$(call expect_sim_failure,bench-config-next-kill-late,after the kill in the next cycle,\
		python3 scripts/bench_case.py --threads $(SIM_THREADS) --test test=collisions \
		--patch rtl/tru.sv=tests/cases/top_config_next_kill_late.diff --expect "after the kill in the next cycle")

# Judge the stage that STAGE names; before routing, flat timing reads the placement estimate
OPENROAD_PYTHON = $(OPENROAD) -no_init -no_splash -exit -python
flat_parasitics := $(if $(filter 6_final,$(STAGE)),,$(foreach level,$(LEVELS),build/$(level)/$(STAGE)_estimate.spef))
.PHONY: flat-timing slvt outline channels utilization physical-cases

flat-timing: $(flat_parasitics)
	python3 scripts/flat_timing.py --stage $(STAGE) --jobs $(THREADS)

slvt:
	$(OPENROAD_PYTHON) scripts/check_slvt.py --stage $(STAGE)

outline:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py tru --only outline --odb build/tru/$(STAGE).odb

channels:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py tru --only channels --odb build/tru/$(STAGE).odb

utilization:
	@for level in $(PARTITIONS); do $(OPENROAD_PYTHON) scripts/check_floorplan.py $$level --only utilization || exit 1; done

# Estimate each level's parasitics from its placement
build/%/3_place_estimate.spef: build/%/3_place.odb scripts/estimate_parasitics.tcl flow/open.tcl
	$(call run_stage,$*,3_estimate,THREADS=$(THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
		scripts/estimate_parasitics.tcl)

# Run a check on its bad input and expect the failure that the input plants
define expect_failure
	@echo "expecting FAIL $(2) from $(1)"
	@$(1) > $(3) 2>&1; status=$$?; cat $(3); if [ $$status -eq 0 ]; then echo "the check passed its bad input"; exit 1; fi
	@grep -q '^FAIL $(2)' $(3) || { echo "the check failed, but not on $(2)"; exit 1; }
	@echo "failed on $(2) as expected"
endef

# See each check fail on its bad input in tests/cases
physical-cases: build/tru/3_place_estimate.spef build/tru_slice/3_place_estimate.spef build/tru_filter/3_place_estimate.spef
	@mkdir -p build/cases
	python3 tests/cases/flat_timing_far_slice3.py build/tru/3_place_estimate.spef build/cases/tru_far_slice3.spef
	$(call expect_failure,python3 scripts/flat_timing.py --stage 3_place --modes func --corners SS \
		--spef tru=build/cases/tru_far_slice3.spef --out build/cases/flat_far_slice3,budget/func/SS/u_slice3/input_max,build/cases/flat_far_slice3.log)
	$(OPENROAD) -no_init -no_splash -exit tests/cases/check_slvt_swapped_slice.tcl
	$(call expect_failure,$(OPENROAD_PYTHON) scripts/check_slvt.py --stage 3_place \
		--odb tru_slice=build/cases/tru_slice_slvt.odb,slvt/tru_slice,build/cases/slvt_swapped_slice.log)
	$(OPENROAD) -no_init -no_splash -exit tests/cases/check_floorplan_wide_channel.tcl
	$(call expect_failure,$(OPENROAD_PYTHON) scripts/check_floorplan.py tru --only channels \
		--odb build/cases/tru_wide_channel.odb,channels/u_filter_u_slice0,build/cases/wide_channel.log)
	$(OPENROAD) -no_init -no_splash -exit tests/cases/check_floorplan_tall_die.tcl
	$(call expect_failure,$(OPENROAD_PYTHON) scripts/check_floorplan.py tru --only outline \
		--odb build/cases/tru_tall_die.odb,outline/aspect,build/cases/tall_die.log)
	$(OPENROAD) -no_init -no_splash -exit tests/cases/check_floorplan_padded_slice.tcl
	$(call expect_failure,$(OPENROAD_PYTHON) scripts/check_floorplan.py tru_slice --only utilization \
		--start-odb build/cases/tru_slice_padded.odb,utilization/start,build/cases/padded_slice.log)
	$(OPENROAD) -no_init -no_splash -exit tests/cases/check_floorplan_scan_fork.tcl
	$(call expect_failure,$(OPENROAD_PYTHON) scripts/check_floorplan.py tru_slice --only scan \
		--odb build/cases/tru_slice_scan_fork.odb,scan/inputs,build/cases/scan_fork.log)

# Layout picture of the assembled top for the README, from the build folder that README_BUILD names
README_BUILD ?= build
README_IMAGE := runs/images/tru_top_assembled.png
readme_defs := $(foreach level,$(PARTITIONS),$(README_BUILD)/$(level)/6_final.def)
readme_lefs := $(foreach level,$(PARTITIONS),$(README_BUILD)/$(level)/views/$(level).lef)
.PHONY: readme-image
readme-image: $(README_IMAGE)

$(README_IMAGE): $(README_BUILD)/tru/6_final.def $(readme_defs) $(readme_lefs) flow/readme_image.py
	$(KLAYOUT) -zz -r flow/readme_image.py -rd def_file=$< -rd png_file=$@ -rd partition_defs="$(readme_defs)" \
		-rd lefs="$(IMAGE_LEFS) $(abspath $(readme_lefs))"
