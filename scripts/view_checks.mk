# ==============================================================================
# view_checks.mk : hand-off views against the layout they came from
# ==============================================================================

VIEW_CHECKS ?= build/view_checks
BAD_VIEWS   := tests/cases/views_bad

include tools/view_checks.mk

# A level that must fit the slot of a released one names that one's abstract,
# whose pins its own must keep.
REFERENCE_LEF ?=

VIEW_CHECK_LIST := check-view-lef check-view-liberty check-view-ports
ifneq ($(REFERENCE_LEF),)
VIEW_CHECK_LIST += check-view-reference
endif

.PHONY: check-views check-views-bad check-view-reference check-view-reference-bad $(VIEW_CHECK_LIST) \
        $(addsuffix -bad,$(VIEW_CHECK_LIST))

$(VIEW_CHECKS):
	mkdir -p $@

# Every check runs, also after a failure, so one run shows all that fails.
check-views:
	@passed=0; failed=0; \
	for check in $(VIEW_CHECK_LIST); do \
	    echo "==== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	done; \
	echo "view checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each check must fail on its faulty input, with every line that the case's
# expected.txt names.
check-views-bad:
	@caught=0; missed=0; \
	for check in $(VIEW_CHECK_LIST); do \
	    echo "==== $$check-bad"; \
	    if $(MAKE) --no-print-directory $$check-bad; then caught=$$((caught + 1)); \
	    else missed=$$((missed + 1)); fi; \
	done; \
	echo "faulty views: $$caught caught, $$missed missed"; \
	test $$missed -eq 0

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
LEF_CHECK = python3 scripts/check_view_lef.py

check-view-lef: | $(VIEW_CHECKS)
	$(LEF_CHECK) --lef $(VIEWS)/hbu.lef --def $(BUILD)/6_final.def > $(VIEW_CHECKS)/lef.txt; \
	status=$$?; cat $(VIEW_CHECKS)/lef.txt; exit $$status

check-view-lef-bad: | $(VIEW_CHECKS)
	@$(call expect_failure,$(LEF_CHECK) --lef $(BAD_VIEWS)/lef/hbu.lef --def $(BAD_VIEWS)/lef/hbu.def \
	    > $(VIEW_CHECKS)/lef_bad.txt,$(VIEW_CHECKS)/lef_bad.txt,$(BAD_VIEWS)/lef/expected.txt)

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------
# The models of SS, TT and FF are compared, each in a session of its own
# corner. $(1) is the folder of the models and $(2) the work folder.
LIBERTY_CHECK = python3 scripts/check_view_liberty.py --model ss=$(1)/hbu_ss.lib --model tt=$(1)/hbu_tt.lib \
                --model ff=$(1)/hbu_ff.lib --work $(2)

define flat_liberty_timing
rm -rf $(2) && mkdir -p $(2)
$(call LIBERTY_CHECK,$(1),$(2)) prepare
$(call run_view_check,scripts/check_view_liberty.tcl,$(2),ss)
$(call run_view_check,scripts/check_view_liberty.tcl,$(2),tt)
$(call run_view_check,scripts/check_view_liberty.tcl,$(2),ff)
endef

check-view-liberty: | $(VIEW_CHECKS)
	$(call flat_liberty_timing,$(VIEWS),$(VIEW_CHECKS)/liberty)
	$(call LIBERTY_CHECK,$(VIEWS),$(VIEW_CHECKS)/liberty) judge --sdc constraints/hbu_views.sdc \
	    --report $(VIEW_CHECKS)/liberty.txt

check-view-liberty-bad: | $(VIEW_CHECKS)
	rm -rf $(VIEW_CHECKS)/liberty_bad_models && mkdir -p $(VIEW_CHECKS)/liberty_bad_models
	python3 $(BAD_VIEWS)/liberty/skew_models.py --views $(VIEWS) --out $(VIEW_CHECKS)/liberty_bad_models
	$(call flat_liberty_timing,$(VIEW_CHECKS)/liberty_bad_models,$(VIEW_CHECKS)/liberty_bad)
	@$(call expect_failure,$(call LIBERTY_CHECK,$(VIEW_CHECKS)/liberty_bad_models,$(VIEW_CHECKS)/liberty_bad) \
	    judge --sdc constraints/hbu_views.sdc --report $(VIEW_CHECKS)/liberty_bad.txt > /dev/null,$\
	    $(VIEW_CHECKS)/liberty_bad.txt,$(BAD_VIEWS)/liberty/expected.txt)

# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------
PORTS_CHECK = python3 scripts/check_view_ports.py --rtl rtl/hbu.sv --package rtl/hbu_pkg.sv --top $(TOP)

check-view-ports: | $(VIEW_CHECKS)
	$(PORTS_CHECK) --netlist $(VIEWS)/hbu.v --supply-netlist $(VIEWS)/hbu_pg.v > $(VIEW_CHECKS)/ports.txt; \
	status=$$?; cat $(VIEW_CHECKS)/ports.txt; exit $$status

check-view-ports-bad: | $(VIEW_CHECKS)
	@$(call expect_failure,$(PORTS_CHECK) --netlist $(BAD_VIEWS)/ports/hbu.v \
	    --supply-netlist $(BAD_VIEWS)/ports/hbu_pg.v > $(VIEW_CHECKS)/ports_bad.txt,$\
	    $(VIEW_CHECKS)/ports_bad.txt,$(BAD_VIEWS)/ports/expected.txt)

# ------------------------------------------------------------------------------
# Pins of the released abstract
# ------------------------------------------------------------------------------
REFERENCE_CHECK = python3 scripts/check_view_reference.py

check-view-reference: | $(VIEW_CHECKS)
	$(REFERENCE_CHECK) --lef $(VIEWS)/hbu.lef --reference $(REFERENCE_LEF) > $(VIEW_CHECKS)/reference.txt; \
	status=$$?; cat $(VIEW_CHECKS)/reference.txt; exit $$status

check-view-reference-bad: | $(VIEW_CHECKS)
	@$(call expect_failure,$(REFERENCE_CHECK) --lef $(BAD_VIEWS)/reference/hbu.lef \
	    --reference $(BAD_VIEWS)/reference/reference.lef > $(VIEW_CHECKS)/reference_bad.txt,$\
	    $(VIEW_CHECKS)/reference_bad.txt,$(BAD_VIEWS)/reference/expected.txt)
