# ==============================================================================
# eco2.mk : ECO 2, hold delay at the SRAM inputs of release 1.1
# ==============================================================================

ECO2_BUILD       := build/eco2
ECO2_SIGNOFF     := signoff/hbu_eco2.toml
ECO2_OWN         := build/own-eco2
ECO2_SIGNOFF_OUT := build/signoff/hbu_eco2
ECO2_STAMPS      := $(ECO2_BUILD)/inputs
ECO2_VIEWS       := build/views-eco2

# Pins under the bar, from the SRAM hold check on sign-off's extraction of
# release 1.1 (make eco2-pins after a sign-off run of hbu_eco1)
ECO2_PINS := eco/eco2_pins.txt

# The delay form of each net to fix, by the pin's name, from the free spare
# cells of the groups in the channels of the position copies. On the nets
# that also feed the table through a hold buffer, that buffer moves behind
# the delay too. Every touched path must keep the bar plus the largest gap
# between the flow's extraction and sign-off's (5.7 ps) on the flow's
# (runs/20-eco2.rst).
ECO2_FORMS      ?= wd_in_38 {INVx2 INVx2} wd_in_44 AO22x1 wd_in_36 {INVx2 INVx2} wd_in_62 {INVx2 INVx2}
ECO2_WHOLE_NETS ?= wd_in_36 wd_in_38 wd_in_62
ECO2_GROUPS     ?= 49 50 51 57
ECO2_FLOW_BAR   ?= 15.7

ECO2_KEEP := -o $(ECO2_BUILD)/6_final.odb -o $(ECO2_BUILD)/6_final.def -o $(ECO2_BUILD)/6_final.spef \
             -o $(ECO2_BUILD)/6_final.gds

.PHONY: eco2 eco2-gds eco2-picture eco2-equivalence eco2-own-checks eco2-signoff eco2-signoff-function \
        eco2-pins eco2-pins-check eco2-sram-hold eco2-leakage eco2-handoff

ifneq ($(BUILD),$(ECO2_BUILD))

$(ECO2_BUILD):
	mkdir -p $@

# ------------------------------------------------------------------------------
# ECO on the routed layout of ECO 1
# ------------------------------------------------------------------------------
eco2: $(ECO2_BUILD)/6_final.odb

$(ECO2_BUILD)/6_final.odb: $(ECO2_STAMPS)/eco2.sha256 | $(ECO2_BUILD)
	ECO2_PINS=$(ECO2_PINS) ECO2_FORMS="$(ECO2_FORMS)" ECO2_GROUPS="$(ECO2_GROUPS)" ECO2_FLOW_BAR=$(ECO2_FLOW_BAR) \
	    ECO2_WHOLE_NETS="$(ECO2_WHOLE_NETS)" $(call run_layout_script,eco/eco2.tcl,$(ECO2_BUILD),$(ECO_BUILD))
	cat $(ECO2_BUILD)/eco2_paths.txt

$(ECO2_STAMPS)/eco2.sha256: $(ECO_BUILD)/6_final.odb FORCE
	+$(call stamp,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef eco/eco2.tcl $(ECO2_PINS) flow/setup.tcl \
	    flow/reports.tcl constraints/hbu_func.sdc constraints/hbu_common.tcl $(SDC_HELPER) $(LAYOUT_KIT),$\
	    ECO2_FORMS ECO2_GROUPS ECO2_FLOW_BAR ECO2_WHOLE_NETS,run_layout_script)

eco2-gds: $(ECO2_BUILD)/6_final.gds

$(ECO2_BUILD)/6_final.gds: $(ECO2_STAMPS)/6_final.gds.sha256
	$(call merge_gds,$(ECO2_BUILD))

$(ECO2_STAMPS)/6_final.gds.sha256: $(ECO2_BUILD)/6_final.odb FORCE
	+$(call stamp,$(call gds_inputs,$(ECO2_BUILD)),,merge_gds)

# The second picture marks the used spare cells and the rerouted nets.
eco2-picture: $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/eco2_changes.png
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) $(ECO2_KEEP) $(ECO2_BUILD)/6_final.png

$(ECO2_BUILD)/eco2_changes.png: $(ECO2_STAMPS)/eco2_changes.png.sha256
	$(KLAYOUT_PYTHON) eco/eco1_picture.py --def $(ECO2_BUILD)/6_final.def --record $(ECO2_BUILD)/eco2_changes.txt \
	    $(foreach lef,$(LEFS),--lef $(lef)) --output $@

$(ECO2_STAMPS)/eco2_changes.png.sha256: $(ECO2_BUILD)/6_final.odb FORCE
	+$(call stamp,$(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/eco2_changes.txt eco/eco1_picture.py \
	    flow/module_picture.py $(LEFS))

# Each faulty setting of tests/cases/eco2_bad must stop the stage with its
# line: a stage that is no buffer, a slew over the macros' limit, and a
# table branch left on the driver.
ECO2_BAD := tests/cases/eco2_bad

.PHONY: eco2-bad
eco2-bad: $(ECO_BUILD)/6_final.odb
	@caught=0; missed=0; \
	while IFS='|' read -r name forms whole expected; do \
	    name=$$(echo $$name); \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    folder=$(ECO2_BUILD)-bad/$$name; rm -rf $$folder && mkdir -p $$folder; \
	    if ( ECO2_PINS=$(ECO2_PINS) ECO2_FORMS="$$forms" ECO2_GROUPS="$(ECO2_GROUPS)" ECO2_FLOW_BAR=$(ECO2_FLOW_BAR) \
	        ECO2_WHOLE_NETS="$$whole" $(call run_layout_script,eco/eco2.tcl,$$folder,$(ECO_BUILD)) ) > /dev/null; then \
	        echo "not caught: $$name, the stage passed"; missed=$$((missed + 1)); \
	    elif grep -Eq "eco2: $$(echo $$expected)" $$folder/eco2.log; then \
	        echo "caught: $$name"; caught=$$((caught + 1)); \
	    else \
	        echo "not caught: $$name, no line matches '$$(echo $$expected)'"; missed=$$((missed + 1)); \
	    fi; \
	done < $(ECO2_BAD)/cases.txt; \
	echo "faulty ECO 2 settings: $$caught caught, $$missed missed"; \
	test $$missed -eq 0 -a $$caught -gt 0

endif

# ------------------------------------------------------------------------------
# Pins to fix
# ------------------------------------------------------------------------------
# Both read the SRAM hold check of ECO 1 on sign-off's extraction, which the
# sign-off run of hbu_eco1 leaves in its folder.
ECO2_BASE_OWN := build/own-eco1-hold
ECO2_PINS_SOURCE := release 1.1's final layout with sign-off's extraction

# The check fails on release 1.1, whose pins it lists, so only its table is
# required of it.
.PHONY: eco2-base-hold
eco2-base-hold:
	test -f $(ECO_SIGNOFF_OUT)/parasitics/FF.spef || { echo "no $(ECO_SIGNOFF_OUT)/parasitics/FF.spef"; exit 1; }
	rm -rf $(ECO2_BASE_OWN)
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) OWN=$(ECO2_BASE_OWN) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	    check-macro-hold || test -f $(ECO2_BASE_OWN)/macro_hold/pins.tsv

eco2-pins: eco2-base-hold
	python3 scripts/eco2_pins.py --table $(ECO2_BASE_OWN)/macro_hold/pins.tsv --source "$(ECO2_PINS_SOURCE)" \
	    --output $(ECO2_PINS)

eco2-pins-check: eco2-base-hold
	python3 scripts/eco2_pins.py --table $(ECO2_BASE_OWN)/macro_hold/pins.tsv --source "$(ECO2_PINS_SOURCE)" \
	    --output $(ECO2_BASE_OWN)/$(notdir $(ECO2_PINS))
	diff -u $(ECO2_PINS) $(ECO2_BASE_OWN)/$(notdir $(ECO2_PINS))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# An attempt is judged by the SRAM hold check on sign-off's extraction of its
# layout, over every SRAM input.
ECO2_TRIAL_OUT := build/signoff/hbu_eco2-parasitics

eco2-sram-hold: $(ECO2_BUILD)/6_final.odb
	taskset -c $(TOOL_CPUS) signoff run $(ECO2_SIGNOFF) --only parasitics --out $(ECO2_TRIAL_OUT)
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) OWN=$(ECO2_OWN)-trial SIGNOFF_OUT=$(ECO2_TRIAL_OUT) \
	    HOLD_LEVEL=hbu_eco2 check-macro-hold

eco2-equivalence: $(ECO2_BUILD)/6_final.odb $(ECO_BUILD)/1_synth.v
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) RTL="$(ECO_RTL)" $(ECO2_KEEP) eco2-equivalence-run

# The checker compares with the synthesis of release 1.1, whose stages it
# takes from ECO 1's folder.
.PHONY: eco2-equivalence-run
eco2-equivalence-run:
	rm -rf $(BUILD)/synth_stages && cp -r $(ECO_BUILD)/synth_stages $(BUILD)/synth_stages
	$(call run_equivalence,$(BUILD)/6_final.v)

# ------------------------------------------------------------------------------
# DRC of the change
# ------------------------------------------------------------------------------
# Sign-off's deck runs on windows that it draws, which hold little of the
# change. The kit's deck of the flow therefore runs on clips of 9 um areas
# around every rerouted net and used cell, cut from both layouts, and no
# rule that release 1.1 keeps there may gain a marker.
ECO2_DRC      := build/eco2-drc
ECO2_DRC_DECK := $(PLATFORM)/drc/asap7.lydrc
ECO2_DRC_JOBS ?= 8
ECO2_DRC_BAD  := tests/cases/change_drc_bad
ECO2_DRC_CHECK = python3 scripts/check_change_drc.py --level hbu_eco2 --windows $(ECO2_DRC)/windows.tsv

.PHONY: eco2-change-drc eco2-change-drc-bad
eco2-change-drc: $(ECO_BUILD)/6_final.gds $(ECO2_BUILD)/6_final.gds
	rm -rf $(ECO2_DRC)
	$(KLAYOUT_PYTHON) scripts/change_drc_windows.py --record $(ECO2_BUILD)/eco2_changes.txt \
	    --def $(ECO2_BUILD)/6_final.def --start-gds $(ECO_BUILD)/6_final.gds --final-gds $(ECO2_BUILD)/6_final.gds \
	    --out $(ECO2_DRC)
	cd $(ECO2_DRC) && ls start_*.gds final_*.gds | sed 's/\.gds$$//' | taskset -c $(TOOL_CPUS) xargs -P $(ECO2_DRC_JOBS) \
	    -I{} sh -c 'klayout -b -r $(ECO2_DRC_DECK) -rd in_gds={}.gds -rd report_file={}.lyrdb > {}.log 2>&1' || true
	$(ECO2_DRC_CHECK) --folder $(ECO2_DRC) --report $(ECO2_DRC)/change_drc.txt

# One window's final report gets a marker of a rule that release 1.1 keeps.
eco2-change-drc-bad:
	rm -rf $(ECO2_DRC)/bad
	python3 $(ECO2_DRC_BAD)/plant_marker.py --windows $(ECO2_DRC)/windows.tsv --folder $(ECO2_DRC) --out $(ECO2_DRC)/bad
	@$(call expect_failure,$(ECO2_DRC_CHECK) --folder $(ECO2_DRC)/bad --report $(ECO2_DRC)/bad/change_drc.txt \
	    > /dev/null,$(ECO2_DRC)/bad/change_drc.txt,$(ECO2_DRC_BAD)/expected.txt)

# The lock item alone judges nothing where the lock is absent, so the
# description of release 1.1's patched copy is checked with it.
eco2-signoff-function: $(ECO_SOURCE)/design.json
	taskset -c $(TOOL_CPUS) signoff run $(ECO2_SIGNOFF) --only lock,design --out $(ECO2_SIGNOFF_OUT)-function

eco2-own-checks:
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) OWN=$(ECO2_OWN) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
	    MACRO_HOLD_CHECK=1 own-checks own-checks-bad

eco2-leakage:
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) $(ECO2_KEEP) leakage

# The hand-off views of release 1.6 come from ECO 2's layout. Its abstract
# must equal release 1.1's byte for byte, which is made beside it from ECO
# 1's layout, and its pins are compared with that one's as for the grade.
ECO2_REFERENCE := $(ECO2_VIEWS)/release-1.1

.PHONY: eco2-abstract eco2-abstract-bad
eco2-handoff:
	rm -rf $(ECO2_VIEWS)
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) VIEWS=$(ECO2_REFERENCE) $(ECO_KEEP) $(ECO2_REFERENCE)/hbu.lef
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) VIEWS=$(ECO2_VIEWS) VIEW_CHECKS=$(ECO2_VIEWS)/checks \
	    REFERENCE_LEF=$(ECO2_REFERENCE)/hbu.lef $(ECO2_KEEP) handoff check-views check-views-bad
	$(MAKE) --no-print-directory eco2-abstract eco2-abstract-bad

eco2-abstract:
	cmp $(ECO2_VIEWS)/hbu.lef $(ECO2_REFERENCE)/hbu.lef
	@echo "abstract equal to release 1.1's: $$(sha256sum < $(ECO2_VIEWS)/hbu.lef | cut -c1-16)"

# The faulty abstract of the view checks must differ.
eco2-abstract-bad:
	! cmp -s $(BAD_VIEWS)/reference/hbu.lef $(ECO2_REFERENCE)/hbu.lef
	@echo "faulty abstract caught: $(BAD_VIEWS)/reference/hbu.lef differs from release 1.1's"

# Sign-off of ECO 2, after that of ECO 1 in the same build folder.
eco2-signoff:
	$(MAKE) --no-print-directory eco2-pins-check
	$(MAKE) --no-print-directory eco2-gds eco2-picture eco2-equivalence eco2-bad eco2-change-drc \
	    eco2-change-drc-bad
	taskset -c $(TOOL_CPUS) signoff run $(ECO2_SIGNOFF) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco2-own-checks
