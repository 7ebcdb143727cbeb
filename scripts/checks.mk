# Layout checks outside sign-off

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
-include $(CHECK_ROOT)/tools/checks_tools.mk

# Inputs from the signed layout (after the ECO stage)
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_BUILD    ?= $(CHECK_ROOT)/build/upwind_xct
CHECK_RESULTS  ?= $(CHECK_BUILD)/orfs/results/asap7/upwind_xct/base
CHECK_DEF      ?= $(CHECK_BUILD)/eco.def
CHECK_NETLIST  ?= $(CHECK_BUILD)/eco.v
CHECK_SPEF     ?= $(CHECK_BUILD)/eco.spef
CHECK_CHAINS   ?= $(CHECK_RESULTS)/scan_chains.txt
CHECK_OUT      ?= $(CHECK_ROOT)/build/checks
CHECK_STA      ?= sta -no_init -no_splash -exit -threads 4
CHECK_PYTHON   ?= python3
CHECK_CASES    ?= $(CHECK_ROOT)/tests/cases/checks

CHECK_SCRIPTS = $(CHECK_PYTHON) $(CHECK_ROOT)/scripts

.PHONY: checks check-scan-shift check-reset-x check-hold-share check-vt-share check-idle-power \
        checks-bad-inputs checks-bad-inputs-gen abstract-check abstract-check-bad

checks: check-vt-share check-hold-share check-reset-x check-scan-shift check-idle-power

check-vt-share:
	$(CHECK_SCRIPTS)/vt_share.py --def $(CHECK_DEF)

check-hold-share:
	$(CHECK_SCRIPTS)/hold_share.py --def $(CHECK_DEF) --platform $(CHECK_PLATFORM)

check-reset-x:
	cd $(CHECK_ROOT) && $(CHECK_SCRIPTS)/reset_x_check.py --design design.json --platform $(CHECK_PLATFORM) \
	  --simulator '$(CHECK_SIM_RTL)' --out $(CHECK_OUT)/reset_x

check-scan-shift:
	$(CHECK_SCRIPTS)/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --platform $(CHECK_PLATFORM) \
	  --simulator '$(CHECK_SIM_GATES)' --out $(CHECK_OUT)/scan_shift

check-idle-power:
	cd $(CHECK_ROOT) && $(CHECK_SCRIPTS)/idle_power.py --netlist $(CHECK_NETLIST) --spef $(CHECK_SPEF) \
	  --platform $(CHECK_PLATFORM) --simulator '$(CHECK_SIM_GATES)' --sta '$(CHECK_STA)' --out $(CHECK_OUT)/idle_power

# Pin sides and order of the hand-off abstract against the interface document
CHECK_ABSTRACT ?= $(CHECK_BUILD)/handoff/upwind_xct.lef

abstract-check:
	$(CHECK_SCRIPTS)/check_abstract.py --lef $(CHECK_ABSTRACT) --doc $(CHECK_ROOT)/doc/interface.rst

# the pin check must fail on a small generated bad abstract (tests/cases/bad_abstract)
abstract-check-bad:
	bash $(CHECK_ROOT)/tests/cases/bad_abstract/run.sh

# Regenerate the bad inputs
checks-bad-inputs-gen:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) tests/gen_bad_inputs.py --bad $(CHECK_CASES)

# Run every check on its bad input and expect its failure
CHECK_EXPECT = $(CHECK_PYTHON) $(CHECK_ROOT)/tests/expect_failure.py

checks-bad-inputs:
	$(CHECK_EXPECT) vt_share "SLVT share above" -- \
	  $(CHECK_SCRIPTS)/vt_share.py --def $(CHECK_CASES)/vt_share/final.def
	$(CHECK_EXPECT) hold_share "hold buffers reach" -- \
	  $(CHECK_SCRIPTS)/hold_share.py --def $(CHECK_CASES)/hold_share/final.def --platform $(CHECK_PLATFORM)
	$(CHECK_EXPECT) reset_x "control outputs unknown" -- \
	  $(CHECK_SCRIPTS)/reset_x_check.py --rtl $(CHECK_CASES)/reset_x/upwind_xct.sv --bench $(CHECK_ROOT)/tests/reset_x_tb.sv \
	  --platform $(CHECK_PLATFORM) --simulator '$(CHECK_SIM_RTL)' --out $(CHECK_OUT)/bad/reset_x
	$(CHECK_EXPECT) scan_shift "do not shift" -- \
	  $(CHECK_SCRIPTS)/scan_shift.py --netlist $(CHECK_CASES)/scan_shift/final.v --chains $(CHECK_CASES)/scan_shift/scan_chains.txt \
	  --platform $(CHECK_PLATFORM) --simulator '$(CHECK_SIM_GATES)' --out $(CHECK_OUT)/bad/scan_shift
	$(CHECK_EXPECT) scan_shift "without a lockup latch" -- \
	  $(CHECK_SCRIPTS)/scan_shift.py --netlist $(CHECK_CASES)/scan_unlatched/final.v --chains $(CHECK_CASES)/scan_unlatched/scan_chains.txt \
	  --platform $(CHECK_PLATFORM) --simulator '$(CHECK_SIM_GATES)' --out $(CHECK_OUT)/bad/scan_unlatched
	cd $(CHECK_ROOT) && $(CHECK_EXPECT) idle_power "idle standard-cell power above" -- \
	  $(CHECK_SCRIPTS)/idle_power.py --netlist $(CHECK_CASES)/idle_power/final.v --spef none \
	  --full-bench $(CHECK_CASES)/idle_power/stand_in_tb.sv --full-module stand_in_tb --window-ns 1000 \
	  --platform $(CHECK_PLATFORM) --simulator '$(CHECK_SIM_GATES)' --sta '$(CHECK_STA)' --out $(CHECK_OUT)/bad/idle_power
	$(CHECK_EXPECT) vt_share "missing final DEF" -- \
	  $(CHECK_SCRIPTS)/vt_share.py --def $(CHECK_CASES)/absent.def
	$(CHECK_EXPECT) bump_sources "has no strap of its rail under its pad" -- \
	  $(CHECK_SCRIPTS)/bump_sources.py --def $(CHECK_CASES)/bump_sources/final.def --check $(CHECK_CASES)/bump_sources/config.toml
	@echo "checks-bad-inputs: 8 passed, 0 failed"
