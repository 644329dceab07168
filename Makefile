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
	$(MAKE) --no-print-directory $(signoff_extra) THREADS=$(THREADS) || status=1; \
	exit $$status

clean:
	rm -rf build/*
