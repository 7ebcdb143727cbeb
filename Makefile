# UPWIND-XCT build
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
DESIGN := upwind_xct
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
NUM_CORES ?= 8
# Whole sign-off: cores for its checks, and extra flags (--record after a change that moves the main figures).
# At LANES = 2 (about 170,000 cells) the checks run two at a time, to keep the run within the machine's 48 GB.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

-include flow/flow.mk
-include scripts/checks.mk

.PHONY: help handoff handoff-label model-test cases proofs ci ci-function ci-flow ci-early ci-layout ci-checks signoff signoff-own clean

help:
	@echo "make ci            checks run on every landing"
	@echo "make signoff       rebuild from RTL to GDS and run the whole sign-off and the project's own checks"
	@echo "make handoff XCT_RUN=N   hand-off views of the signed layout in build/upwind_xct/handoff"
	@echo "make model-test    reference-model unit tests"
	@echo "make cases         regenerate tests/cases from the generator"
	@echo "make proofs        prove that the surviving mutants of run 20 change no output"

# reference model
model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 tests/gen_cases.py

# mutants of run 20 that no bench run can catch
proofs:
	mkdir -p $(BUILD)/proofs
	sby -f --prefix $(BUILD)/proofs/pick_parity tests/proofs/pick_parity.sby
	sby -f --prefix $(BUILD)/proofs/lane_clock tests/proofs/lane_clock.sby
	sby -f --prefix $(BUILD)/proofs/output_idle tests/proofs/output_idle.sby
	sby -f --prefix $(BUILD)/proofs/top_entry tests/proofs/top_entry.sby

# checks on every landing
ci: model-test proofs ci-checks ci-function ci-flow equiv ci-early ci-layout
	@echo "ci: done"

ci-checks:
	$(MAKE) --no-print-directory flow-check-bad
	$(MAKE) --no-print-directory abstract-check-bad
	$(MAKE) --no-print-directory checks-bad-inputs

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci-function

# the flow at full size through detailed routing and the ECO stage; the layout checks below judge the
# signed layout against the pending list
ci-flow:
	$(MAKE) --no-print-directory synth NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory place cts route NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory final NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory eco NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory flow-check
	python3 scripts/bump_sources.py --def $(BUILD)/$(DESIGN)/eco.def --check $(SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory abstract NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory abstract-check CHECK_ABSTRACT=$(abspath $(BUILD)/$(DESIGN))/abstract/$(DESIGN).lef

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(DESIGN)/place.def -j 4 --out $(BUILD)/signoff/ci-early

ci-layout:
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack -j 4 --out $(BUILD)/signoff/ci-layout

# whole sign-off from a clean build
signoff:
	$(MAKE) --no-print-directory synth NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory place cts route NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory final eco NUM_CORES=$(NUM_CORES)
	python3 scripts/bump_sources.py --def $(BUILD)/$(DESIGN)/eco.def --check $(SIGNOFF_CONFIG)
	rc=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN) || rc=$$?; \
	$(MAKE) --no-print-directory signoff-own || rc=1; exit $$rc

# the project's own checks of what sign-off does not measure
signoff-own:
	$(MAKE) --no-print-directory -k flow-check clock-report checks

clean:
	rm -rf $(BUILD)/$(DESIGN) $(BUILD)/signoff

# hand-off views of the signed layout, after make signoff, named by the layout's run (XCT_RUN) and this
# checkout's commit
HANDOFF := $(BUILD)/$(DESIGN)/handoff
XCT_RUN ?=

handoff: handoff-label views
	python3 scripts/write_handoff.py --build $(BUILD)/$(DESIGN) --spef $(XCT_VIEWS_SPEF) --out $(HANDOFF) \
	  --run '$(XCT_RUN)' --commit "$$(git describe --always --dirty)"
	$(MAKE) --no-print-directory abstract-check CHECK_ABSTRACT=$(abspath $(HANDOFF))/$(DESIGN).lef

handoff-label:
	@test -n '$(XCT_RUN)' || { echo "handoff: name the layout's run, for example make handoff XCT_RUN=22"; exit 1; }
