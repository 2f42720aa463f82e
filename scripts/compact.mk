# ==============================================================================
# compact.mk : compact derivative of hbu
# ==============================================================================

COMPACT_BUILD       := build/compact
COMPACT_SIGNOFF     := signoff/hbu_compact.toml
COMPACT_LIMITS      := signoff/hbu_compact.limits.toml
COMPACT_OWN         := build/own-compact
COMPACT_SIGNOFF_OUT := build/signoff/hbu_compact

# 442 abutment pitches give a die of 190.944 x 127.296 um, the widest under
# the die area of 24,400 um2 (doc/specification.rst, Section 19).
COMPACT_DIE_WIDTH   := 190.944
COMPACT_UTILIZATION := 0.65
COMPACT_ARRANGEMENT := compact

# The link pins end at 30% of the die height (35.0 um), below the keep-outs
# of u_topo1 and the accumulator banks.
COMPACT_LINK_BAND_SHARE := 0.30

# Feed points of the IR analysis: the offset of the chip's bump array with
# the highest drop of all that the copies see (doc/integration.rst,
# Section 11.3)
COMPACT_POWER_SOURCES := signoff/hbu_compact.power.toml
COMPACT_BUMP_FLAGS    := --level hbu_compact --copy 8 --row 3 --worst

# Hold slack kept at the SRAM inputs by the flow, in ps, as for the grade
COMPACT_MACRO_HOLD := 20

# Utilization is a floor here, with the die area of the limits as a cap.
COMPACT_FLOORPLAN_CHECK := --utilization-min 65 --stacked u_topo1 --link-band-below-macros

# The derivative is built from the patched copy of ECO 1 by the stage rules
# of 1.0, run again on its own folder with its outline and pin band.
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) RTL="$(ECO_RTL)" \
               DIE_WIDTH=$(COMPACT_DIE_WIDTH) UTILIZATION=$(COMPACT_UTILIZATION) \
               ARRANGEMENT=$(COMPACT_ARRANGEMENT) LINK_BAND_SHARE=$(COMPACT_LINK_BAND_SHARE) \
               MACRO_HOLD=$(COMPACT_MACRO_HOLD) MACRO_HOLD_CHECK=1 \
               SIGNOFF=$(COMPACT_SIGNOFF) OWN=$(COMPACT_OWN) SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) \
               LIMITS=$(COMPACT_LIMITS) FLOORPLAN_CHECK_FLAGS="$(COMPACT_FLOORPLAN_CHECK)" \
               BAD_FLOORPLAN=tests/cases/floorplan_compact_bad \
               POWER_SOURCES=$(COMPACT_POWER_SOURCES) BUMP_FLAGS="$(COMPACT_BUMP_FLAGS)"

.PHONY: compact-design

ifneq ($(BUILD),$(COMPACT_BUILD))

$(COMPACT_BUILD):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------------------
# The period is read from the functional constraints of hbu, which the
# derivative shares.
COMPACT_PERIOD := $(shell tclsh flow/views_period.tcl constraints/hbu_func.sdc | awk '{ printf "%g", $$1 / 1000 }')

compact-design: $(COMPACT_BUILD)/design.json

$(COMPACT_BUILD)/design.json: $(COMPACT_BUILD)/inputs/design.json.sha256 | $(COMPACT_BUILD)
	python3 scripts/grade_design.py --source $(ECO_SOURCE)/design.json --period-ns $(COMPACT_PERIOD) \
	    --sdc constraints/hbu_func.sdc --output $@

$(COMPACT_BUILD)/inputs/design.json.sha256: $(ECO_SOURCE)/design.json FORCE
	+$(call stamp,$(ECO_SOURCE)/design.json scripts/grade_design.py,COMPACT_PERIOD)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
COMPACT_VIEWS := build/views-compact
COMPACT_KEEP  := -o $(COMPACT_BUILD)/6_final.odb -o $(COMPACT_BUILD)/6_final.def \
                 -o $(COMPACT_BUILD)/6_final.spef -o $(COMPACT_BUILD)/6_final.gds

# Two abutted copies of the abstract are routed pin to pin, and again with
# the east copy off the abutment pitch, which must fail.
.PHONY: compact-handoff compact-pair-route
compact-handoff: $(COMPACT_BUILD)/design.json
	rm -rf $(COMPACT_VIEWS)
	+$(COMPACT_MAKE) $(COMPACT_KEEP) VIEWS=$(COMPACT_VIEWS) VIEW_CHECKS=$(COMPACT_VIEWS)/checks \
	    handoff check-views check-views-bad
	+$(MAKE) --no-print-directory compact-pair-route

compact-pair-route:
	+$(MAKE) --no-print-directory VIEWS=$(COMPACT_VIEWS) PAIR_BUILD=build/pair-route/compact \
	    pair-route pair-route-bad

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The frozen check compares ports and pin order with the routed 1.0 layout,
# so the derivative is signed off after 1.0 in the same build folder.
.PHONY: compact-signoff compact-signoff-function
compact-signoff: $(COMPACT_BUILD)/design.json
	+$(COMPACT_MAKE) gds final-picture module-picture check-floorplan check-power-sources
	taskset -c $(TOOL_CPUS) signoff run $(COMPACT_SIGNOFF) $(SIGNOFF_FLAGS)
	+$(COMPACT_MAKE) own-checks own-checks-bad

compact-signoff-function: $(COMPACT_BUILD)/design.json
	taskset -c $(TOOL_CPUS) signoff run $(COMPACT_SIGNOFF) --only lock,design --out $(COMPACT_SIGNOFF_OUT)-function

# compact-STEP runs any other STEP of the flow or the checks on the derivative's folder.
compact-%: $(COMPACT_BUILD)/design.json
	+$(COMPACT_MAKE) $*

endif
