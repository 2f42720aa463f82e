# ==============================================================================
# own_checks.mk : checks of the final layout outside sign-off
# ==============================================================================

OWN          ?= build/own
FINAL_STAGE  ?= 6_final
OWN_CPUS     ?= 8-11
SIGNOFF_OUT  ?= build/signoff/$(TOP)

FINAL_NETLIST = $(BUILD)/$(FINAL_STAGE).v
FINAL_LAYOUT  = $(BUILD)/$(FINAL_STAGE).def
FINAL_SPEF    = $(BUILD)/$(FINAL_STAGE).spef
SIGNOFF_SPEF  = $(SIGNOFF_OUT)/parasitics/SS.spef
# The kit has cell models of RVT alone, which the LVT and SLVT cells map onto.
CELL_MODELS   = $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v))
SIM_MODELS    = $(foreach model,$(CELL_MODELS) $(foreach macro,$(MACROS),sim/$(macro).v),--model $(model))
TIMING_LIBS   = $(foreach lib,$(LIBERTY) $(MACRO_LIBERTY),--liberty $(lib))
FF_TIMING_LIBS = $(subst _SS_,_FF_,$(TIMING_LIBS))

include tools/own_checks.mk

# A level that holds the macro pins to the hold bar sets MACRO_HOLD_CHECK=1.
# Every level holds its SRAM inputs to the macros' slew range.
MACRO_HOLD_CHECK ?=
OWN_CHECKS := check-scan-shift check-reset-x check-accumulate-loop check-vt-share \
              $(if $(MACRO_HOLD_CHECK),check-macro-hold) check-macro-input-slew

# The level's name, as sign-off's configuration names it
OWN_LEVEL ?= $(notdir $(SIGNOFF_OUT))

# A check that fails on a level stands in tb/pending as a row of the
# project's own, keyed LEVEL/CHECK, that names the items it fails on and
# their bound:
#     LEVEL/CHECK  misses ITEM, ITEM, ... [at most|at least FIGURE UNIT]: reason
# Each check ends its report with a MISS line for every item that failed and
# an END line (scripts/own_report.py). After each check, scripts/listed_miss.py
# gives its outcome: a listed miss only where the check ran to its end and
# failed on exactly the row's items within its bound; every other failure,
# and a listed check that passes, fails.
OWN_PENDING := tb/pending
# Report of each check: $(OWN)/NAME.txt for check-NAME, '-' as '_'
own_report = $(OWN)/$$(echo $$$(1) | sed 's/^check-//; s/-/_/g').txt
LISTED_MISS = python3 scripts/listed_miss.py --level $(OWN_LEVEL)

.PHONY: worst-paths own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) \
        check-macro-hold check-macro-hold-bad listed-miss-bad

$(OWN):
	mkdir -p $@

# Every check runs, also after a failure, so one run shows all that fails.
# A report left by an earlier run is removed first.
own-checks:
	@passed=0; failed=0; listed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "==== $$check"; \
	    report=$(call own_report,check); rm -f $$report; \
	    $(MAKE) --no-print-directory $$check; status=$$?; \
	    $(LISTED_MISS) --check $$check --status $$status --report $$report --pending $(OWN_PENDING); \
	    case $$? in 0) passed=$$((passed + 1));; 3) listed=$$((listed + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "own checks of $(OWN_LEVEL): $$passed passed, $$listed listed misses, $$failed failed"; \
	test $$failed -eq 0

# Each check must fail on its faulty input, with every line that the case's
# expected.txt names, and so must the listing of a miss (listed-miss-bad).
own-checks-bad:
	@caught=0; missed=0; \
	for check in $(OWN_CHECKS) listed-miss; do \
	    echo "==== $$check-bad"; \
	    if $(MAKE) --no-print-directory $$check-bad; then caught=$$((caught + 1)); \
	    else missed=$$((missed + 1)); fi; \
	done; \
	echo "faulty inputs: $$caught caught, $$missed missed"; \
	test $$missed -eq 0

# $(1) is the check's command, $(2) its report and $(3) the expected failures,
# one extended regular expression a line.
define expect_failure
$(1); status=$$?; \
test $$status -eq 1 || { echo "not caught: exit $$status"; exit 1; }; \
while read -r pattern; do \
    grep -Eq "$$pattern" $(2) || { echo "not caught: no line matches '$$pattern'"; exit 1; }; \
done < $(3); \
echo "caught on all $$(wc -l < $(3)) expected lines"
endef

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
SCAN_BENCH := tests/scan/scan_shift_tb.sv

check-scan-shift: | $(OWN)
	-python3 scripts/check_scan_shift.py prepare --netlist $(FINAL_NETLIST) $(SIM_MODELS) \
	    --bench $(SCAN_BENCH) --out $(OWN)/scan_shift
	$(call simulate_netlist,scan_shift_tb,$(OWN)/scan_shift)
	python3 scripts/check_scan_shift.py judge --out $(OWN)/scan_shift --report $(OWN)/scan_shift.txt

check-scan-shift-bad: | $(OWN)
	mkdir -p $(OWN)/scan_shift_bad
	python3 tests/cases/scan_shift_bad/break_chains.py $(FINAL_NETLIST) $(OWN)/scan_shift_bad/hbu.v
	-python3 scripts/check_scan_shift.py prepare --netlist $(OWN)/scan_shift_bad/hbu.v $(SIM_MODELS) \
	    --bench $(SCAN_BENCH) --out $(OWN)/scan_shift_bad
	$(call simulate_netlist,scan_shift_tb,$(OWN)/scan_shift_bad)
	@$(call expect_failure,python3 scripts/check_scan_shift.py judge --out $(OWN)/scan_shift_bad \
	    --report $(OWN)/scan_shift_bad.txt,$(OWN)/scan_shift_bad.txt,tests/cases/scan_shift_bad/expected.txt)

# ------------------------------------------------------------------------------
# Unknown outputs after reset
# ------------------------------------------------------------------------------
RESET_BENCH := tests/xprop/reset_x_tb.sv

check-reset-x: | $(OWN)
	-python3 scripts/check_reset_x.py prepare --netlist $(FINAL_NETLIST) $(SIM_MODELS) \
	    --bench $(RESET_BENCH) --out $(OWN)/reset_x
	$(call simulate_netlist,reset_x_tb,$(OWN)/reset_x)
	python3 scripts/check_reset_x.py judge --out $(OWN)/reset_x --report $(OWN)/reset_x.txt

check-reset-x-bad: | $(OWN)
	mkdir -p $(OWN)/reset_x_bad
	python3 tests/cases/reset_x_bad/float_valid.py $(FINAL_NETLIST) $(OWN)/reset_x_bad/hbu.v
	-python3 scripts/check_reset_x.py prepare --netlist $(OWN)/reset_x_bad/hbu.v $(SIM_MODELS) \
	    --bench $(RESET_BENCH) --out $(OWN)/reset_x_bad
	$(call simulate_netlist,reset_x_tb,$(OWN)/reset_x_bad)
	@$(call expect_failure,python3 scripts/check_reset_x.py judge --out $(OWN)/reset_x_bad \
	    --report $(OWN)/reset_x_bad.txt,$(OWN)/reset_x_bad.txt,tests/cases/reset_x_bad/expected.txt)

# ------------------------------------------------------------------------------
# Accumulate loops
# ------------------------------------------------------------------------------
# The good run takes the parasitics that sign-off extracted, and only while
# they still belong to the final layout.
check-accumulate-loop: | $(OWN)
	taskset -c $(OWN_CPUS) python3 scripts/check_accumulate_loop.py --netlist $(FINAL_NETLIST) \
	    --spef $(SIGNOFF_SPEF) --layout $(FINAL_LAYOUT) --extraction-record $(SIGNOFF_OUT)/report.json \
	    --sdc $(SDC_FUNC) $(TIMING_LIBS) --top $(TOP) --out $(OWN)/accumulate_loop \
	    --report $(OWN)/accumulate_loop.txt

check-accumulate-loop-bad: | $(OWN)
	python3 tests/cases/accumulate_loop_bad/break_loop.py --netlist $(FINAL_NETLIST) --sdc $(SDC_FUNC) \
	    --out $(OWN)/accumulate_loop_bad/inputs
	@$(call expect_failure,taskset -c $(OWN_CPUS) python3 scripts/check_accumulate_loop.py \
	    --netlist $(OWN)/accumulate_loop_bad/inputs/netlist.v --spef $(FINAL_SPEF) \
	    --sdc $(OWN)/accumulate_loop_bad/inputs/$(notdir $(SDC_FUNC)) $(TIMING_LIBS) --top $(TOP) \
	    --out $(OWN)/accumulate_loop_bad/run --report $(OWN)/accumulate_loop_bad.txt,$(OWN)/accumulate_loop_bad.txt,tests/cases/accumulate_loop_bad/expected.txt)

# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------
VT_CHECK = python3 scripts/check_vt_share.py $(foreach macro,$(MACROS),--macro $(macro))

check-vt-share: | $(OWN)
	$(VT_CHECK) --netlist $(FINAL_NETLIST) --report $(OWN)/vt_share.txt

check-vt-share-bad: | $(OWN)
	mkdir -p $(OWN)/vt_share_bad
	python3 tests/cases/vt_share_bad/raise_slvt.py $(FINAL_NETLIST) $(OWN)/vt_share_bad/hbu.v
	@$(call expect_failure,$(VT_CHECK) --netlist $(OWN)/vt_share_bad/hbu.v --report $(OWN)/vt_share_bad.txt,$(OWN)/vt_share_bad.txt,tests/cases/vt_share_bad/expected.txt)

# ------------------------------------------------------------------------------
# Hold margin at the macro pins
# ------------------------------------------------------------------------------
# Sign-off's FF parasitics are taken while they belong to the final layout, and
# the flow's where sign-off has not run.
SIGNOFF_FF_SPEF = $(SIGNOFF_OUT)/parasitics/FF.spef
HOLD_LEVEL ?= $(notdir $(SIGNOFF_OUT))
HOLD_CHECK = taskset -c $(OWN_CPUS) python3 scripts/check_macro_hold.py --level $(HOLD_LEVEL) \
    $(FF_TIMING_LIBS) --top $(TOP)

check-macro-hold: | $(OWN)
	$(HOLD_CHECK) --netlist $(FINAL_NETLIST) --sdc $(SDC_FUNC) \
	    $(if $(wildcard $(SIGNOFF_FF_SPEF)),--spef $(SIGNOFF_FF_SPEF) --layout $(FINAL_LAYOUT) \
	    --extraction-record $(SIGNOFF_OUT)/report.json,--spef $(FINAL_SPEF)) \
	    --out $(OWN)/macro_hold --report $(OWN)/macro_hold.txt

check-macro-hold-bad: | $(OWN)
	python3 tests/cases/macro_hold_bad/bypass_delay.py --netlist $(FINAL_NETLIST) --sdc $(SDC_FUNC) \
	    --out $(OWN)/macro_hold_bad/inputs
	@$(call expect_failure,$(HOLD_CHECK) --netlist $(OWN)/macro_hold_bad/inputs/netlist.v --spef $(FINAL_SPEF) \
	    --sdc $(OWN)/macro_hold_bad/inputs/$(notdir $(SDC_FUNC)) --out $(OWN)/macro_hold_bad/run \
	    --report $(OWN)/macro_hold_bad.txt,$(OWN)/macro_hold_bad.txt,tests/cases/macro_hold_bad/expected.txt)

# ------------------------------------------------------------------------------
# SRAM input slew
# ------------------------------------------------------------------------------
# Slew at every SRAM input pin at SS on sign-off's extraction, against the
# 227 ps to which the macros' tables are characterized, which neither the
# timer nor sign-off applies to input pins. The levels laid out or changed
# under the slew rule read it as sign-off's configuration does, in both
# modes, and the check reads the rule back.
MACRO_INPUT_SLEW_LIMIT := 227
SLEW_RULE_LEVELS := hbu_eco3 hbu_deep
SLEW_RULE_FILE   := constraints/hbu_slew.sdc
SLEW_RULE_REQUIRED = $(if $(filter $(OWN_LEVEL),$(SLEW_RULE_LEVELS)),1)
SLEW_RULE_SDC      = $(if $(SLEW_RULE_REQUIRED),$(SLEW_RULE_FILE))
SLEW_BAD      := tests/cases/macro_input_slew_bad
SLEW_RULE_BAD := tests/cases/slew_rule_bad
# $(1) parasitics, $(2) rule files, $(3) report
define macro_input_slew
export SLEW_SPEF=$(1) SLEW_RULE_SDC="$(2)" SLEW_RULE_REQUIRED=$(SLEW_RULE_REQUIRED) SLEW_REPORT=$(3) \
    SLEW_LIMIT=$(MACRO_INPUT_SLEW_LIMIT); \
( $(call run_report,flow/macro_input_slew.tcl,$(basename $(3)).log) ); status=$$?; \
cat $(3) 2> /dev/null; test $$status -eq 0
endef

.PHONY: check-macro-input-slew check-macro-input-slew-bad macro-input-slew
macro-input-slew: check-macro-input-slew

check-macro-input-slew: | $(OWN)
	test -f $(SIGNOFF_SPEF) || { echo "no $(SIGNOFF_SPEF)"; exit 1; }
	$(if $(SLEW_RULE_REQUIRED),test $$(grep -c '"$(SLEW_RULE_FILE)"' $(SIGNOFF)) -eq 2 || \
	    { echo "$(SIGNOFF) does not read $(SLEW_RULE_FILE) in both modes"; exit 1; })
	$(call macro_input_slew,$(SIGNOFF_SPEF),$(SLEW_RULE_SDC),$(OWN)/macro_input_slew.txt)

# Two faulty inputs: 300 fF planted at one SRAM input in sign-off's SS
# parasitics, and the rule written in nanoseconds, which must be read back
# under 1 ps.
check-macro-input-slew-bad: | $(OWN)
	test -f $(SIGNOFF_SPEF) || { echo "no $(SIGNOFF_SPEF)"; exit 1; }
	mkdir -p $(OWN)/macro_input_slew_bad
	python3 $(SLEW_BAD)/plant_load.py $(SIGNOFF_SPEF) $(OWN)/macro_input_slew_bad/SS.spef \
	    --pin 'u_pos1.u_macro/wd_in[5]' --load-ff 300
	@$(call expect_failure,( $(call macro_input_slew,$(OWN)/macro_input_slew_bad/SS.spef,$(SLEW_RULE_SDC),$\
	    $(OWN)/macro_input_slew_bad/load.txt) ) > /dev/null,$(OWN)/macro_input_slew_bad/load.txt,$\
	    $(SLEW_BAD)/expected.txt)
	@$(call expect_failure,( $(call macro_input_slew,$(SIGNOFF_SPEF),$(SLEW_RULE_BAD)/hbu_slew.sdc,$\
	    $(OWN)/macro_input_slew_bad/rule.txt) ) > /dev/null,$(OWN)/macro_input_slew_bad/rule.txt,$\
	    $(SLEW_RULE_BAD)/expected.txt)

# ------------------------------------------------------------------------------
# Listing of a miss
# ------------------------------------------------------------------------------
# Faulty inputs of the SRAM input slew check judged as own-checks judges it,
# against the level's row in tb/pending, or on a level without one against
# the case's row of the same form (the three we_in pins at most 255.8 ps).
# Each must fail: a 300 fF load planted at another SRAM input, no sign-off
# SS parasitics, and, on a level with its own row, 300 fF at a we_in pin,
# which takes the three pins past the row's figure.
LISTING_BAD := tests/cases/listed_miss_bad
LISTING_OUT  = $(OWN)/listed_miss_bad
LISTING_ROW  = $(shell grep -E '^$(OWN_LEVEL)/check-macro-input-slew[[:space:]]' $(OWN_PENDING))
LISTING_PENDING = $(if $(LISTING_ROW),$(OWN_PENDING),$(LISTING_OUT)/pending)
# $(1) case, $(2) SS parasitics
define listing_case
rm -f $(LISTING_OUT)/$(1)/macro_input_slew.txt; \
$(MAKE) --no-print-directory check-macro-input-slew SIGNOFF_SPEF=$(2) OWN=$(LISTING_OUT)/$(1) \
    > $(LISTING_OUT)/$(1).log 2>&1; status=$$?; \
$(LISTED_MISS) --check check-macro-input-slew --status $$status \
    --report $(LISTING_OUT)/$(1)/macro_input_slew.txt --pending $(LISTING_PENDING) \
    --verdict $(LISTING_OUT)/$(1).txt
endef

listed-miss-bad: | $(OWN)
	test -f $(SIGNOFF_SPEF) || { echo "no $(SIGNOFF_SPEF)"; exit 1; }
	mkdir -p $(LISTING_OUT)/load $(LISTING_OUT)/no_spef $(LISTING_OUT)/we_in
	sed 's|^LEVEL/|$(OWN_LEVEL)/|' $(LISTING_BAD)/pending > $(LISTING_OUT)/pending
	@echo "row: $(if $(LISTING_ROW),$(OWN_PENDING),$(LISTING_BAD)/pending) for $(OWN_LEVEL)"
	python3 $(SLEW_BAD)/plant_load.py $(SIGNOFF_SPEF) $(LISTING_OUT)/load/SS.spef \
	    --pin 'u_pos1.u_macro/wd_in[5]' --load-ff 300
	@$(call expect_failure,$(call listing_case,load,$(LISTING_OUT)/load/SS.spef),$\
	    $(LISTING_OUT)/load.txt,$(LISTING_BAD)/expected_load.txt)
	@$(call expect_failure,$(call listing_case,no_spef,$(LISTING_OUT)/no_spef/SS.spef),$\
	    $(LISTING_OUT)/no_spef.txt,$(LISTING_BAD)/expected_no_spef.txt)
ifneq ($(LISTING_ROW),)
	python3 $(SLEW_BAD)/plant_load.py $(SIGNOFF_SPEF) $(LISTING_OUT)/we_in/SS.spef \
	    --pin 'u_pos0.u_macro/we_in' --load-ff 300
	@$(call expect_failure,$(call listing_case,we_in,$(LISTING_OUT)/we_in/SS.spef),$\
	    $(LISTING_OUT)/we_in.txt,$(LISTING_BAD)/expected_we_in.txt)
else
	@echo "$(OWN_LEVEL) has no row in $(OWN_PENDING): the case of its listed pins past their figure is not run"
endif

# The listing itself on made-up reports and rows, without a layout: each case
# must give its outcome, and every changed row or report must fail.
.PHONY: listed-miss-cases
listed-miss-cases:
	python3 tests/listed_miss/run_cases.py

# ------------------------------------------------------------------------------
# Worst endpoints for the run record
# ------------------------------------------------------------------------------
WORST_PATHS = taskset -c $(OWN_CPUS) python3 scripts/worst_paths.py --netlist $(FINAL_NETLIST) \
    --sdc $(SDC_FUNC) --top $(TOP)

worst-paths: | $(OWN)
	$(WORST_PATHS) --corner SS --spef $(SIGNOFF_OUT)/parasitics/SS.spef $(TIMING_LIBS) --out $(OWN)/worst_setup_ss
	$(WORST_PATHS) --corner FF --spef $(SIGNOFF_FF_SPEF) $(FF_TIMING_LIBS) --out $(OWN)/worst_hold_ff
