# ==============================================================================
# grade.mk : speed grade 1200 of hbu
# ==============================================================================

G1200_BUILD       := build/g1200
G1200_SDC         := constraints/hbu_1200_func.sdc
G1200_VTS         := LVT RVT SLVT
G1200_SYNTH_VTS   := LVT RVT
G1200_DONT_USE    := FAx1_*
G1200_SIGNOFF     := signoff/hbu_1200.toml
G1200_LIMITS      := signoff/hbu_1200.limits.toml
G1200_OWN         := build/own-g1200
G1200_SIGNOFF_OUT := build/signoff/hbu_1200

# The period of the design description is read from the grade's constraints.
G1200_PERIOD := $(shell tclsh flow/views_period.tcl $(G1200_SDC) | awk '{ printf "%g", $$1 / 1000 }')

# Hold slack kept at the SRAM inputs by the flow, in ps: twice the bar of
# +10 ps, because sign-off's parasitics read 2 to 3 ps less there than the
# flow's, and a top that times the block flat loses 4 to 6 ps more.
G1200_MACRO_HOLD := 20

# The outline is that of 1.0, so the placed utilization is a result, bounded
# to leave the clock tree and repair room.
G1200_UTILIZATION_MAX := 65

# The grade is built from the patched copy of ECO 1 by the stage rules of 1.0,
# run again on its own folder with its constraints and threshold voltages.
G1200_MAKE = $(MAKE) --no-print-directory BUILD=$(G1200_BUILD) RTL="$(ECO_RTL)" SDC_FUNC=$(G1200_SDC) \
             VTS="$(G1200_VTS)" SYNTH_VTS="$(G1200_SYNTH_VTS)" DONT_USE="$(G1200_DONT_USE)" \
             MACRO_HOLD=$(G1200_MACRO_HOLD) \
             SIGNOFF=$(G1200_SIGNOFF) OWN=$(G1200_OWN) SIGNOFF_OUT=$(G1200_SIGNOFF_OUT) MACRO_HOLD_CHECK=1 \
             LIMITS=$(G1200_LIMITS) UTILIZATION_MAX=$(G1200_UTILIZATION_MAX)

.PHONY: g1200-design

ifneq ($(BUILD),$(G1200_BUILD))

$(G1200_BUILD):
	mkdir -p $@

g1200-design: $(G1200_BUILD)/design.json

$(G1200_BUILD)/design.json: $(G1200_BUILD)/inputs/design.json.sha256 | $(G1200_BUILD)
	python3 scripts/grade_design.py --source $(ECO_SOURCE)/design.json --period-ns $(G1200_PERIOD) \
	    --sdc $(G1200_SDC) --output $@

$(G1200_BUILD)/inputs/design.json.sha256: $(ECO_SOURCE)/design.json FORCE
	+$(call stamp,$(ECO_SOURCE)/design.json scripts/grade_design.py,G1200_PERIOD G1200_SDC)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The abstract of 1.0 is made beside the grade's views, whose pins must equal
# it. Neither layout is remade by a hand-off, so the views are made anew each
# time rather than judged by the dates of layouts held with -o.
G1200_VIEWS     := build/views-g1200
G1200_REFERENCE := build/views-hbu
G1200_KEEP      := -o $(G1200_BUILD)/6_final.odb -o $(G1200_BUILD)/6_final.def -o $(G1200_BUILD)/6_final.spef \
                   -o $(G1200_BUILD)/6_final.gds

.PHONY: g1200-handoff
g1200-handoff: $(G1200_BUILD)/design.json
	rm -rf $(G1200_VIEWS)
	$(MAKE) --no-print-directory VIEWS=$(G1200_REFERENCE) -o $(BUILD)/6_final.odb -o $(BUILD)/6_final.spef \
	    $(G1200_REFERENCE)/hbu.lef
	+$(G1200_MAKE) $(G1200_KEEP) VIEWS=$(G1200_VIEWS) VIEW_CHECKS=$(G1200_VIEWS)/checks \
	    REFERENCE_LEF=$(G1200_REFERENCE)/hbu.lef handoff check-views check-views-bad

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The grade is signed off after 1.0 and ECO 1, in the same build folder, since
# its frozen check compares pins and outline with the routed 1.0 layout.
.PHONY: g1200-signoff g1200-signoff-function
g1200-signoff: $(G1200_BUILD)/design.json
	+$(G1200_MAKE) gds final-picture module-picture check-floorplan check-power-sources
	taskset -c $(TOOL_CPUS) signoff run $(G1200_SIGNOFF) $(SIGNOFF_FLAGS)
	+$(G1200_MAKE) own-checks own-checks-bad

g1200-signoff-function: $(G1200_BUILD)/design.json
	taskset -c $(TOOL_CPUS) signoff run $(G1200_SIGNOFF) --only lock,design --out $(G1200_SIGNOFF_OUT)-function

# g1200-STEP runs any other STEP of the flow or the checks on the grade's folder.
g1200-%: $(G1200_BUILD)/design.json
	+$(G1200_MAKE) $*

endif

# ------------------------------------------------------------------------------
# Slack histograms for the Vt plan
# ------------------------------------------------------------------------------
# Setup slack of every register endpoint after placement, clock tree and
# routing: make g1200-slack-histograms.
HISTOGRAM_STAGES := 3_place 4_cts 6_final

.PHONY: slack-histograms
slack-histograms:
	for stage in $(HISTOGRAM_STAGES); do \
	    export HISTOGRAM_STAGE=$$stage; \
	    $(call run_report,flow/slack_histogram.tcl,$(BUILD)/$${stage}_slack_histogram.log); \
	done
	head -2 $(BUILD)/*_slack_histogram.txt
