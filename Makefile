# Translation retirement unit

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8

.PHONY: all test model signoff clean

all: views

include flow/flow.mk
include model/model.mk

# Run the CI checks
test:
	bash scripts/ci_checks.sh

# Rebuild every level to GDS and its views, then sign off each level, partitions first, and run the
# project's own checks
signoff: views
	@status=0; \
	for level in tru_slice tru_filter tru; do \
		signoff run signoff/$$level.toml -j $(THREADS) || status=1; \
	done; \
	$(MAKE) --no-print-directory $(signoff-extra) THREADS=$(THREADS) || status=1; \
	exit $$status

clean:
	rm -rf build/*

# Checks of the whole unit that the sign-off command leaves to the project
signoff-extra += flat-timing slvt channels utilization

# Judge the stage that CHECK_STAGE names; before routing, flat timing reads the placement estimate
CHECK_STAGE ?= 6_final
OPENROAD_PYTHON = $(OPENROAD) -no_init -no_splash -exit -python
flat_parasitics := $(if $(filter 6_final,$(CHECK_STAGE)),,$(foreach level,$(LEVELS),build/$(level)/$(CHECK_STAGE)_estimate.spef))
.PHONY: flat-timing slvt channels utilization physical-cases

flat-timing: $(flat_parasitics)
	python3 scripts/flat_timing.py --stage $(CHECK_STAGE) --jobs $(THREADS)

slvt:
	$(OPENROAD_PYTHON) scripts/check_slvt.py --stage $(CHECK_STAGE)

channels:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py tru --only channels --odb build/tru/$(CHECK_STAGE).odb

utilization:
	@for level in $(PARTITIONS); do $(OPENROAD_PYTHON) scripts/check_floorplan.py $$level --only utilization || exit 1; done

# Estimate each level's parasitics from its placement
build/%/3_place_estimate.spef: build/%/3_place.odb scripts/estimate_parasitics.tcl flow/open.tcl
	$(call run_stage,$*,3_estimate,$(OPENROAD_RUN) scripts/estimate_parasitics.tcl)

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
	$(OPENROAD) -no_init -no_splash -exit tests/cases/check_floorplan_padded_slice.tcl
	$(call expect_failure,$(OPENROAD_PYTHON) scripts/check_floorplan.py tru_slice --only utilization \
		--start-odb build/cases/tru_slice_padded.odb,utilization/start,build/cases/padded_slice.log)
