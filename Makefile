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
