# ==============================================================================
# compact_lp.mk : low-power derivative of the compact unit
# ==============================================================================

LP_BUILD       := build/compact_lp
LP_SOURCE      := $(LP_BUILD)/src
LP_SIGNOFF     := signoff/hbu_compact_lp.toml
LP_LIMITS      := signoff/hbu_compact_lp.limits.toml
LP_OWN         := build/own-compact-lp
LP_SIGNOFF_OUT := build/signoff/hbu_compact_lp
LP_STAMPS      := $(LP_BUILD)/inputs

# The patches of release 1.4 are the derivative's: they are applied to a copy
# of the patched sources of ECO 1, for this level alone.
LP_PATCHES := eco/0006-macro-clock-gates.patch eco/0007-ingress-flit-gate.patch eco/0008-shared-stage-gates.patch

# The RTL list is read when the copy exists, so it is taken in the shell.
LP_RTL = $(LP_SOURCE)/rtl/hbu_pkg.sv $$(LC_ALL=C ls $(LP_SOURCE)/rtl/*.sv | grep -v '/hbu_pkg.sv$$' | tr '\n' ' ')

# Feed points of the IR analysis: the offset of the chip's bump array with
# the highest drop of all that the copies see (doc/integration.rst,
# Section 12)
LP_POWER_SOURCES := signoff/hbu_compact_lp.power.toml
LP_BUMP_FLAGS    := --level hbu_compact_lp --copy 1 --row 3 --worst

# The clock tree aims at 80 ps of slew on register clock pins at SS, in
# place of 60: the first attempt, with the tree of hbu_compact, clocked the
# gates and registers with 952 buffers at 2.65 mW, the second at 80 ps with
# 556 buffers at 2.31 mW (runs/16-compact-lp.rst, Section 2). Sign-off's
# clock slew bar of 60 ps at TT holds (macro clock pins and registers).
LP_CTS_MAX_SLEW := 80

# The limit on skew of the tree is 35 ps in place of 25: at 25 ps the tree
# builder padded the gated branches with delay in the third attempt (929
# buffers, 2.51 mW), and at 35 ps it built 512 buffers on the same placement
# (fourth attempt, 2.11 mW). Sign-off holds the port registers to 30 ps of
# the mean arrival all the same.
LP_CTS_MAX_SKEW := 35

# Layout repair gives slack beyond its target for area and power, at high
# effort: the repair and logic cells drew 4.85 mW of the 11.09 mW of cells in
# the fourth attempt, with a setup slack of +24.9 ps after routing (fifth
# attempt: 11.03 mW).
LP_OPT_CONFIG := -spend_slack 1 -effort high

# Synthesis prices power at 1% of area for 1% of power, judged on the ports
# of the workload run (the standard cells drew 11.8 mW of the 39.5 mW in the
# first attempt, 4.2 mW of it in logic; the third attempt 0.17 mW less in
# combinational cells).
LP_SYNTH_POWER := 1
LP_PORT_DUMP   := $(LP_BUILD)/workload_ports.vcd

# The equivalence check searches with one thread: on the placed netlist of
# attempt 6 its search with eight threads on eight CPUs ended undecided after
# 15 minutes, twice, while one or three threads proved it in 1.5 to 2.5
# minutes (runs/16-compact-lp.rst, Section 8).
LP_EQUIV_THREADS := 1

# The outline, floorplan, macro placement, pins, grid, hold target and checks
# are those of the compact derivative, through its variables.
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL="$(LP_RTL)" \
          DIE_WIDTH=$(COMPACT_DIE_WIDTH) UTILIZATION=$(COMPACT_UTILIZATION) \
          ARRANGEMENT=$(COMPACT_ARRANGEMENT) LINK_BAND_SHARE=$(COMPACT_LINK_BAND_SHARE) \
          MACRO_HOLD=$(COMPACT_MACRO_HOLD) MACRO_HOLD_CHECK=1 CTS_MAX_SLEW=$(LP_CTS_MAX_SLEW) CTS_MAX_SKEW=$(LP_CTS_MAX_SKEW) \
          OPT_CONFIG="$(LP_OPT_CONFIG)" EQUIV_THREADS=$(LP_EQUIV_THREADS) \
          SYNTH_POWER=$(LP_SYNTH_POWER) SYNTH_ACTIVITY=$(LP_PORT_DUMP) SYNTH_ACTIVITY_SCOPE=hbu_port_dump/tb \
          SIGNOFF=$(LP_SIGNOFF) OWN=$(LP_OWN) SIGNOFF_OUT=$(LP_SIGNOFF_OUT) \
          LIMITS=$(LP_LIMITS) FLOORPLAN_CHECK_FLAGS="$(COMPACT_FLOORPLAN_CHECK)" \
          BAD_FLOORPLAN=tests/cases/floorplan_compact_bad \
          POWER_SOURCES=$(LP_POWER_SOURCES) BUMP_FLAGS="$(LP_BUMP_FLAGS)"

.PHONY: lp-source lp-design lp-handoff lp-signoff lp-signoff-function lp-check-pins

ifneq ($(BUILD),$(LP_BUILD))

$(LP_BUILD):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
lp-source: $(LP_SOURCE)/design.json

$(LP_SOURCE)/design.json: $(LP_STAMPS)/lp-source.sha256 | $(LP_BUILD)
	rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $(LP_SOURCE)/
	for patch in $(LP_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(LP_SOURCE) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done

$(LP_STAMPS)/lp-source.sha256: $(ECO_SOURCE)/design.json FORCE
	+$(call stamp,$(ECO_INPUTS) $(LP_PATCHES))

# ------------------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------------------
# The copy's description names the files of ECO 1's copy; the derivative's
# names its own, with the period of the functional constraints of hbu.
lp-design: $(LP_BUILD)/design.json

$(LP_BUILD)/design.json: $(LP_STAMPS)/design.json.sha256 | $(LP_BUILD)
	python3 scripts/grade_design.py --source $(LP_SOURCE)/design.json --period-ns $(COMPACT_PERIOD) \
	    --sdc constraints/hbu_func.sdc --relocate $(ECO_SOURCE)/ $(LP_SOURCE)/ --output $@

$(LP_STAMPS)/design.json.sha256: $(LP_SOURCE)/design.json FORCE
	+$(call stamp,$(LP_SOURCE)/design.json scripts/grade_design.py,COMPACT_PERIOD)

# ------------------------------------------------------------------------------
# Ports on the workload run
# ------------------------------------------------------------------------------
# The testbench of release 1.1 runs the workload on the derivative's RTL below
# tests/power/hbu_port_dump.sv, which dumps the ports; the run must pass.
LP_DUMP_DIR := $(LP_BUILD)/port_dump
LP_DUMP_MODELS = $(foreach macro,$(MACROS),sim/$(macro).v) $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LP_DUMP_FILES = $(LP_SOURCE)/rtl/hbu_pkg.sv $(filter-out %/hbu_pkg.sv,$(sort $(wildcard $(LP_SOURCE)/rtl/*.sv))) \
                $(LP_SOURCE)/tb/hbu_sram_access.sv $(LP_SOURCE)/tb/hbu_tb.sv tests/power/hbu_port_dump.sv \
                $(LP_DUMP_MODELS)
PORT_DUMP_PERIOD := $(COMPACT_PERIOD)
PORT_DUMP_CASES  := tests/cases

$(LP_PORT_DUMP): $(LP_STAMPS)/workload_ports.vcd.sha256
	rm -rf $(LP_DUMP_DIR) && mkdir -p $(LP_DUMP_DIR)
	{ echo "+define+HBU_SRAM_ACCESS"; for file in $(abspath $(LP_DUMP_FILES)); do echo "$$file"; done; } \
	    > $(LP_DUMP_DIR)/files.f
	$(call run_port_dump,$(LP_DUMP_DIR),$@.new)
	mv $@.new $@

$(LP_STAMPS)/workload_ports.vcd.sha256: $(LP_SOURCE)/design.json FORCE
	+$(call stamp,$(LP_DUMP_FILES) $(wildcard $(PORT_DUMP_CASES)/workload.*.hex),PORT_DUMP_PERIOD,run_port_dump)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# A copy drops into the slot of the compact derivative, so the pin script
# must place every pin where it places those of hbu_compact.
lp-check-pins: $(LP_BUILD)/design.json $(LP_PORT_DUMP)
	+$(COMPACT_MAKE) $(COMPACT_BUILD)/pins.tcl
	+$(LP_MAKE) $(LP_BUILD)/pins.tcl
	diff -u $(COMPACT_BUILD)/pins.tcl $(LP_BUILD)/pins.tcl
	@echo "pins of hbu_compact_lp equal to those of hbu_compact"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
LP_VIEWS := build/views-compact-lp
LP_KEEP  := -o $(LP_BUILD)/6_final.odb -o $(LP_BUILD)/6_final.def \
            -o $(LP_BUILD)/6_final.spef -o $(LP_BUILD)/6_final.gds

# The abstract's pins are compared with those of the compact abstract.
lp-handoff: $(LP_BUILD)/design.json
	rm -rf $(LP_VIEWS)
	+$(LP_MAKE) $(LP_KEEP) VIEWS=$(LP_VIEWS) VIEW_CHECKS=$(LP_VIEWS)/checks \
	    REFERENCE_LEF=$(COMPACT_VIEWS)/hbu.lef handoff check-views check-views-bad

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The frozen check compares ports and pin order with the routed 1.0 layout,
# so the derivative is signed off after 1.0 in the same build folder.
# The slew table of the macro clock pins reads sign-off's parasitics of TT and
# SS, and the power tables its power run.
lp-signoff: $(LP_BUILD)/design.json $(LP_PORT_DUMP)
	+$(LP_MAKE) gds final-picture module-picture check-floorplan check-power-sources
	taskset -c $(TOOL_CPUS) signoff run $(LP_SIGNOFF) $(SIGNOFF_FLAGS)
	+$(LP_MAKE) own-checks own-checks-bad macro-clock-slew
	+$(MAKE) --no-print-directory lp-power-table

# Power by group, by unit and by clock gate, from sign-off's power run
.PHONY: lp-power-table
lp-power-table:
	python3 scripts/power_table.py --run $(LP_SIGNOFF_OUT) --netlist $(LP_BUILD)/6_final.v \
	    --label hbu_compact_lp --json $(LP_BUILD)/power_table.json > $(LP_BUILD)/power_table.txt
	cat $(LP_BUILD)/power_table.txt

lp-signoff-function: $(LP_BUILD)/design.json
	taskset -c $(TOOL_CPUS) signoff run $(LP_SIGNOFF) --only lock,design --out $(LP_SIGNOFF_OUT)-function

# lp-STEP runs any other STEP of the flow or the checks on the derivative's folder.
lp-%: $(LP_BUILD)/design.json $(LP_PORT_DUMP)
	+$(LP_MAKE) $*

endif
