# ==============================================================================
# eco3.mk : ECO 3, SRAM input slew within the macros' range, on ECO 2
# ==============================================================================

ECO3_BUILD       := build/eco3
ECO3_SIGNOFF     := signoff/hbu_eco3.toml
ECO3_OWN         := build/own-eco3
ECO3_SIGNOFF_OUT := build/signoff/hbu_eco3
ECO3_STAMPS      := $(ECO3_BUILD)/inputs
ECO3_VIEWS       := build/views-eco3
ECO3_RULES       := constraints/hbu_slew.sdc

# The SRAM input pins over 227 ps at SS on sign-off's extraction of ECO 2
# (make eco3-pins-check compares them with the slew check's report of ECO 2).
ECO3_PINS ?= u_pos0.u_macro/we_in u_pos1.u_macro/we_in u_pos2.u_macro/we_in

# One stage for each copy. The copies u_pos1 and u_pos2 face the driver's
# channel, where AO22x1 cells with A1 and A2 joined stand beside each pin.
# The we_in pin of u_pos0 lies 41.5 um west, so its stage, an INVx2 pair,
# stands beside the driver and carries that wire itself; the driver then
# sees four stage inputs on a net of a few microns (runs/22-eco3.rst).
ECO3_FORMS   ?= u_pos0 {INVx2 INVx2} u_pos1 AO22x1 u_pos2 AO22x1
ECO3_ANCHORS ?= u_pos0 driver u_pos1 pin u_pos2 pin

# Limit of every touched pin at SS on the flow's extraction: 227 ps less the
# largest excess of sign-off's slew over the flow's at the touched pins, and
# never above 227 ps. make eco3-pin-table measures the excess on sign-off's
# extraction of the layout and fails if the bar is higher than it allows.
ECO3_SLEW_BAR ?= 227

ECO3_KEEP := -o $(ECO3_BUILD)/6_final.odb -o $(ECO3_BUILD)/6_final.def -o $(ECO3_BUILD)/6_final.spef \
             -o $(ECO3_BUILD)/6_final.gds

.PHONY: eco3 eco3-gds eco3-picture eco3-bad eco3-equivalence eco3-own-checks eco3-signoff \
        eco3-signoff-function eco3-pins-check eco3-sram-hold eco3-pin-table eco3-leakage eco3-handoff \
        eco3-change-drc eco3-change-drc-bad eco3-abstract eco3-abstract-bad

ECO3_SETTINGS = ECO3_PINS="$(ECO3_PINS)" ECO3_FORMS="$(ECO3_FORMS)" ECO3_ANCHORS="$(ECO3_ANCHORS)" \
                ECO3_SLEW_BAR=$(ECO3_SLEW_BAR)

ifneq ($(BUILD),$(ECO3_BUILD))

$(ECO3_BUILD):
	mkdir -p $@

# ------------------------------------------------------------------------------
# ECO on the routed layout of ECO 2
# ------------------------------------------------------------------------------
eco3: $(ECO3_BUILD)/6_final.odb

$(ECO3_BUILD)/6_final.odb: $(ECO3_STAMPS)/eco3.sha256 | $(ECO3_BUILD)
	$(ECO3_SETTINGS) $(call run_layout_script,eco/eco3.tcl,$(ECO3_BUILD),$(ECO2_BUILD))
	cat $(ECO3_BUILD)/eco3_paths.txt

$(ECO3_STAMPS)/eco3.sha256: $(ECO2_BUILD)/6_final.odb FORCE
	+$(call stamp,$(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.spef eco/eco3.tcl flow/setup.tcl \
	    flow/reports.tcl constraints/hbu_func.sdc constraints/hbu_common.tcl $(ECO3_RULES) $(SDC_HELPER) \
	    $(LAYOUT_KIT),ECO3_PINS ECO3_FORMS ECO3_ANCHORS ECO3_SLEW_BAR,run_layout_script)

eco3-gds: $(ECO3_BUILD)/6_final.gds

$(ECO3_BUILD)/6_final.gds: $(ECO3_STAMPS)/6_final.gds.sha256
	$(call merge_gds,$(ECO3_BUILD))

$(ECO3_STAMPS)/6_final.gds.sha256: $(ECO3_BUILD)/6_final.odb FORCE
	+$(call stamp,$(call gds_inputs,$(ECO3_BUILD)),,merge_gds)

# The second picture marks the used spare cells and the rerouted nets.
eco3-picture: $(ECO3_BUILD)/6_final.odb $(ECO3_BUILD)/eco3_changes.png
	$(MAKE) --no-print-directory BUILD=$(ECO3_BUILD) $(ECO3_KEEP) $(ECO3_BUILD)/6_final.png

$(ECO3_BUILD)/eco3_changes.png: $(ECO3_STAMPS)/eco3_changes.png.sha256
	$(KLAYOUT_PYTHON) eco/eco1_picture.py --def $(ECO3_BUILD)/6_final.def --record $(ECO3_BUILD)/eco3_changes.txt \
	    $(foreach lef,$(LEFS),--lef $(lef)) --output $@

$(ECO3_STAMPS)/eco3_changes.png.sha256: $(ECO3_BUILD)/6_final.odb FORCE
	+$(call stamp,$(ECO3_BUILD)/6_final.def $(ECO3_BUILD)/eco3_changes.txt eco/eco1_picture.py \
	    flow/module_picture.py $(LEFS))

# Each faulty setting of tests/cases/eco3_bad must stop the stage with its
# line: a stage that is no buffer, an inverting form, a bar over the rule and
# a slew over the bar.
ECO3_BAD := tests/cases/eco3_bad

eco3-bad: $(ECO2_BUILD)/6_final.odb
	@caught=0; missed=0; \
	while IFS='|' read -r name forms anchors bar expected; do \
	    name=$$(echo $$name); bar=$$(echo $$bar); \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    folder=$(ECO3_BUILD)-bad/$$name; rm -rf $$folder && mkdir -p $$folder; \
	    if ( ECO3_PINS="$(ECO3_PINS)" ECO3_FORMS="$$forms" ECO3_ANCHORS="$$anchors" ECO3_SLEW_BAR=$$bar \
	        $(call run_layout_script,eco/eco3.tcl,$$folder,$(ECO2_BUILD)) ) > /dev/null; then \
	        echo "not caught: $$name, the stage passed"; missed=$$((missed + 1)); \
	    elif grep -Eq "eco3: $$(echo $$expected)" $$folder/eco3.log; then \
	        echo "caught: $$name"; caught=$$((caught + 1)); \
	    else \
	        echo "not caught: $$name, no line matches '$$(echo $$expected)'"; missed=$$((missed + 1)); \
	    fi; \
	done < $(ECO3_BAD)/cases.txt; \
	echo "faulty ECO 3 settings: $$caught caught, $$missed missed"; \
	test $$missed -eq 0 -a $$caught -gt 0

endif

# ------------------------------------------------------------------------------
# Pins to fix
# ------------------------------------------------------------------------------
# The SRAM input slew check of ECO 2, on sign-off's SS extraction, lists the
# pins over the range; they must be ECO3_PINS.
ECO2_SLEW_REPORT := $(ECO2_OWN)/macro_input_slew.txt

eco3-pins-check:
	test -f $(ECO2_SLEW_REPORT) || { echo "no $(ECO2_SLEW_REPORT): run make eco2-own-checks"; exit 1; }
	grep -q ' SRAM input pins over 227.0 ps at SS$$' $(ECO2_SLEW_REPORT) || { echo "$(ECO2_SLEW_REPORT) is incomplete"; exit 1; }
	awk 'NR > 1 && NF == 3 && $$3 > 227.0 {print $$1}' $(ECO2_SLEW_REPORT) | sort > $(ECO2_OWN)/eco3_pins.txt
	printf '%s\n' $(ECO3_PINS) | sort | diff -u - $(ECO2_OWN)/eco3_pins.txt
	@echo "ECO3_PINS are the $$(wc -l < $(ECO2_OWN)/eco3_pins.txt) SRAM input pins of ECO 2 over 227 ps"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# An attempt is judged on sign-off's extraction of its layout: the SRAM slew
# check with the rule, the SRAM hold check over every SRAM input, and the
# table of the touched pins.
ECO3_TRIAL_OUT := build/signoff/hbu_eco3-parasitics

eco3-sram-hold: $(ECO3_BUILD)/6_final.odb
	taskset -c $(TOOL_CPUS) signoff run $(ECO3_SIGNOFF) --only parasitics --out $(ECO3_TRIAL_OUT)
	$(MAKE) --no-print-directory BUILD=$(ECO3_BUILD) OWN=$(ECO3_OWN)-trial SIGNOFF_OUT=$(ECO3_TRIAL_OUT) \
	    SIGNOFF=$(ECO3_SIGNOFF) OWN_LEVEL=hbu_eco3 HOLD_LEVEL=hbu_eco3 $(ECO3_KEEP) check-macro-hold \
	    check-macro-input-slew
	$(MAKE) --no-print-directory eco3-pin-table ECO3_TABLE_OUT=$(ECO3_TRIAL_OUT)

# Every touched pin before and after on sign-off's extraction, slew and setup
# at SS and hold at FF, one corner a session, beside the stage's table of the
# flow's extraction. Before is ECO 2's layout with its sign-off parasitics.
ECO3_TABLE_OUT ?= $(ECO3_SIGNOFF_OUT)
ECO3_TABLE     := $(ECO3_BUILD)/eco3_table

# $(1) layout folder, $(2) sign-off folder, $(3) corner, $(4) output
define eco3_pin_figures
test -f $(2)/parasitics/$(3).spef || { echo "no $(2)/parasitics/$(3).spef"; exit 1; }
FIGURES_PINS=$(ECO3_TABLE)/pins.txt FIGURES_CORNER=$(3) FIGURES_SPEF=$(2)/parasitics/$(3).spef \
    FIGURES_RULES="$(ECO3_RULES)" FIGURES_OUTPUT=$(4) \
    $(MAKE) --no-print-directory BUILD=$(1) run-pin-figures
endef

eco3-pin-table: $(ECO3_BUILD)/6_final.odb
	rm -rf $(ECO3_TABLE) && mkdir -p $(ECO3_TABLE)
	awk 'NR > 1 && $$1 != "worst" {print $$1}' $(ECO3_BUILD)/eco3_paths.txt > $(ECO3_TABLE)/pins.txt
	$(call eco3_pin_figures,$(ECO2_BUILD),$(ECO2_SIGNOFF_OUT),SS,$(ECO3_TABLE)/before_SS.tsv)
	$(call eco3_pin_figures,$(ECO2_BUILD),$(ECO2_SIGNOFF_OUT),FF,$(ECO3_TABLE)/before_FF.tsv)
	$(call eco3_pin_figures,$(ECO3_BUILD),$(ECO3_TABLE_OUT),SS,$(ECO3_TABLE)/after_SS.tsv)
	$(call eco3_pin_figures,$(ECO3_BUILD),$(ECO3_TABLE_OUT),FF,$(ECO3_TABLE)/after_FF.tsv)
	python3 scripts/eco3_table.py --flow $(ECO3_BUILD)/eco3_paths.txt --folder $(ECO3_TABLE) \
	    --bar $(ECO3_SLEW_BAR) --limit 227 --output $(ECO3_BUILD)/eco3_table.txt
	cat $(ECO3_BUILD)/eco3_table.txt

.PHONY: run-pin-figures
run-pin-figures:
	$(call run_report,flow/pin_figures.tcl,$(basename $(FIGURES_OUTPUT)).log)

eco3-equivalence: $(ECO3_BUILD)/6_final.odb $(ECO_BUILD)/1_synth.v
	$(MAKE) --no-print-directory BUILD=$(ECO3_BUILD) RTL="$(ECO_RTL)" $(ECO3_KEEP) eco2-equivalence-run

# ------------------------------------------------------------------------------
# DRC of the change
# ------------------------------------------------------------------------------
# As for ECO 2: the kit's deck of the flow on clips of 9 um areas around every
# rerouted net and used cell, cut from ECO 2's layout and ECO 3's, and no rule
# that ECO 2 keeps there may gain a marker.
ECO3_DRC := build/eco3-drc
ECO3_DRC_CHECK = python3 scripts/check_change_drc.py --level hbu_eco3 --windows $(ECO3_DRC)/windows.tsv

eco3-change-drc: $(ECO2_BUILD)/6_final.gds $(ECO3_BUILD)/6_final.gds
	rm -rf $(ECO3_DRC)
	$(KLAYOUT_PYTHON) scripts/change_drc_windows.py --record $(ECO3_BUILD)/eco3_changes.txt \
	    --def $(ECO3_BUILD)/6_final.def --start-gds $(ECO2_BUILD)/6_final.gds --final-gds $(ECO3_BUILD)/6_final.gds \
	    --out $(ECO3_DRC)
	cd $(ECO3_DRC) && ls start_*.gds final_*.gds | sed 's/\.gds$$//' | taskset -c $(TOOL_CPUS) xargs -P $(ECO2_DRC_JOBS) \
	    -I{} sh -c 'klayout -b -r $(ECO2_DRC_DECK) -rd in_gds={}.gds -rd report_file={}.lyrdb > {}.log 2>&1' || true
	$(ECO3_DRC_CHECK) --folder $(ECO3_DRC) --report $(ECO3_DRC)/change_drc.txt

# One window's final report gets a marker of a rule that ECO 2 keeps.
eco3-change-drc-bad:
	rm -rf $(ECO3_DRC)/bad
	python3 $(ECO2_DRC_BAD)/plant_marker.py --windows $(ECO3_DRC)/windows.tsv --folder $(ECO3_DRC) --out $(ECO3_DRC)/bad
	@$(call expect_failure,$(ECO3_DRC_CHECK) --folder $(ECO3_DRC)/bad --report $(ECO3_DRC)/bad/change_drc.txt \
	    > /dev/null,$(ECO3_DRC)/bad/change_drc.txt,$(ECO2_DRC_BAD)/expected.txt)

eco3-signoff-function: $(ECO_SOURCE)/design.json
	taskset -c $(TOOL_CPUS) signoff run $(ECO3_SIGNOFF) --only lock,design --out $(ECO3_SIGNOFF_OUT)-function

eco3-own-checks:
	$(MAKE) --no-print-directory BUILD=$(ECO3_BUILD) OWN=$(ECO3_OWN) SIGNOFF_OUT=$(ECO3_SIGNOFF_OUT) \
	    SIGNOFF=$(ECO3_SIGNOFF) MACRO_HOLD_CHECK=1 $(ECO3_KEEP) own-checks own-checks-bad

eco3-leakage:
	$(MAKE) --no-print-directory BUILD=$(ECO3_BUILD) $(ECO3_KEEP) leakage

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The hand-off views of release 1.7 for a slot of release 1.0 or 1.1 come from
# ECO 3's layout. Its abstract must equal release 1.1's byte for byte, made
# beside it from ECO 1's layout, and its pins are compared with that one's.
ECO3_REFERENCE := $(ECO3_VIEWS)/release-1.1

eco3-handoff:
	rm -rf $(ECO3_VIEWS)
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) VIEWS=$(ECO3_REFERENCE) $(ECO_KEEP) $(ECO3_REFERENCE)/hbu.lef
	$(MAKE) --no-print-directory BUILD=$(ECO3_BUILD) VIEWS=$(ECO3_VIEWS) VIEW_CHECKS=$(ECO3_VIEWS)/checks \
	    REFERENCE_LEF=$(ECO3_REFERENCE)/hbu.lef $(ECO3_KEEP) handoff check-views check-views-bad
	$(MAKE) --no-print-directory eco3-abstract eco3-abstract-bad

eco3-abstract:
	cmp $(ECO3_VIEWS)/hbu.lef $(ECO3_REFERENCE)/hbu.lef
	@echo "abstract equal to release 1.1's: $$(sha256sum < $(ECO3_VIEWS)/hbu.lef | cut -c1-16)"

eco3-abstract-bad:
	! cmp -s $(BAD_VIEWS)/reference/hbu.lef $(ECO3_REFERENCE)/hbu.lef
	@echo "faulty abstract caught: $(BAD_VIEWS)/reference/hbu.lef differs from release 1.1's"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Sign-off of ECO 3, after that of ECO 2 in the same build folder, whose slew
# check gives the pins.
eco3-signoff:
	$(MAKE) --no-print-directory eco3-pins-check
	$(MAKE) --no-print-directory eco3-gds eco3-picture eco3-equivalence eco3-bad eco3-change-drc \
	    eco3-change-drc-bad
	taskset -c $(TOOL_CPUS) signoff run $(ECO3_SIGNOFF) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco3-own-checks
	$(MAKE) --no-print-directory eco3-pin-table
