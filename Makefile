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

clean:
	rm -rf build/*

# Netlist stage that the project's own simulations read
STAGE ?= 6_final
SIM_THREADS ?= 3

# The project's own checks that make signoff runs besides the sign-off command
SIGNOFF_EXTRA := scan-sim reset-sim idle-power

.PHONY: signoff-extra $(SIGNOFF_EXTRA) sim-cases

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
define expect_failure
	@mkdir -p build/sim/cases
	@echo "$(1): expecting a failure on a bad input"
	@$(3) > build/sim/cases/$(1).log 2>&1; status=$$?; tail -n 4 build/sim/cases/$(1).log; \
	if [ $$status -ne 1 ] || ! grep -q "$(2)" build/sim/cases/$(1).log; then \
	  echo "$(1): the bad input was not caught (exit $$status)"; exit 1; fi
	@echo "$(1): failed as expected"
endef

# See each simulation check fail on its bad input
sim-cases:
	$(call expect_failure,scan-sim,chain 1: output never known,\
		python3 scripts/scan_sim.py --netlist tests/cases/scan_broken_chain.v --top scan_case)
	$(call expect_failure,reset-sim,rsp0_valid unknown after rising edge,\
		python3 scripts/reset_sim.py --sources rtl \
		--replace rtl/tru_merge_queue.sv=tests/cases/reset_merge_queue_unreset.sv)
	$(call expect_failure,idle-power,idle power ratio 30.0% exceeds 15%,\
		python3 scripts/idle_power.py --reports tests/cases/idle_power_high_idle/workload.json \
		tests/cases/idle_power_high_idle/workload_macros.json tests/cases/idle_power_high_idle/idle.json \
		tests/cases/idle_power_high_idle/idle_macros.json)
