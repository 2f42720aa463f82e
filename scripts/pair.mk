# ==============================================================================
# pair.mk : trial route of two abutted copies
# ==============================================================================

PAIR_BUILD ?= build/pair-route
PAIR_BAD   := tests/cases/pair_route_bad

# The faulty case moves the east copy by 0.135 um, the amount by which the die
# of run 5 (211.815 um) missed the abutment pitch.
PAIR_BAD_OFFSET := 0.135

.PHONY: pair-route pair-route-bad

$(PAIR_BUILD) $(PAIR_BUILD)/bad:
	mkdir -p $@

# The abstract and the two-copy netlist are read from $(VIEWS) as they are,
# and are not made here.
pair-route: | $(PAIR_BUILD)
	rm -f $(PAIR_BUILD)/pair_route.rpt
	PAIR_VIEWS=$(VIEWS) PAIR_OFFSET=0 $(call run_layout_script,flow/pair_route.tcl,$(PAIR_BUILD))
	cat $(PAIR_BUILD)/pair_route.rpt

pair-route-bad: | $(PAIR_BUILD)/bad
	rm -f $(PAIR_BUILD)/bad/pair_route.rpt
	@$(call expect_failure,( PAIR_VIEWS=$(VIEWS) PAIR_OFFSET=$(PAIR_BAD_OFFSET) \
	    $(call run_layout_script,flow/pair_route.tcl,$(PAIR_BUILD)/bad) ),$\
	    $(PAIR_BUILD)/bad/pair_route.rpt,$(PAIR_BAD)/expected.txt)
