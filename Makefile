# UPWIND-XCT build
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
DESIGN := upwind_xct
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
NUM_CORES ?= 8

-include flow/flow.mk
-include scripts/checks.mk

.PHONY: help model-test cases ci signoff-function signoff-early signoff clean

help:
	@echo "make ci            checks run on every landing"
	@echo "make signoff       rebuild from RTL to GDS and run the whole sign-off"
	@echo "make model-test    reference-model unit tests"
	@echo "make cases         regenerate tests/cases from the generator"

# reference model
model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 tests/gen_cases.py --out tests/cases

# sign-off groups that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

clean:
	rm -rf $(BUILD)/$(DESIGN) $(BUILD)/signoff
