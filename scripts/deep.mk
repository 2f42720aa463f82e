# ==============================================================================
# deep.mk : deep-list derivative with eight parity-checked topology banks
# ==============================================================================

DEEP_BUILD       := build/deep
DEEP_SOURCE      := $(DEEP_BUILD)/src
DEEP_SIGNOFF     := signoff/hbu_deep.toml
DEEP_LIMITS      := signoff/hbu_deep.limits.toml
DEEP_OWN         := build/own-deep
DEEP_SIGNOFF_OUT := build/signoff/hbu_deep
DEEP_STAMPS      := $(DEEP_BUILD)/inputs

# The patches of release 1.5 are applied after those of release 1.4, to a copy
# of the low-power derivative's sources, for this level alone.
DEEP_PATCHES := eco/0009-deep-list.patch eco/0010-deep-design-description.patch eco/0011-deep-model.patch \
                eco/0012-deep-testbench.patch eco/0013-deep-run.patch

# The topology banks are 256 by 34 macros, which hold the parity bits.
DEEP_MACROS := fakeram7_256x34 fakeram_256x64 fakeram_256x128

DEEP_RTL = $(DEEP_SOURCE)/rtl/hbu_pkg.sv $$(LC_ALL=C ls $(DEEP_SOURCE)/rtl/*.sv | grep -v '/hbu_pkg.sv$$' | tr '\n' ' ')

# Outline and pins of release 1.0, with the macros in stacks of two along the
# north edge, beside which the link pins reach up to y = 59.7 um. The channel
# at the west edge and the setback at the east keep every keep-out 10 um or
# more from the pins. Of the two arrangements tried, the one with a channel
# for each position stack placed with 41 ps and clock-tree timing with 45 ps
# less negative slack, and 2% fewer cells (runs/18-deep.rst, Section 2).
DEEP_ARRANGEMENT ?= deep_spread
DEEP_END_SETBACK ?= 12
DEEP_STACKED     := u_topo1 u_topo3 u_topo5 u_topo7 u_pos1 u_table
DEEP_ORDER       := u_topo0 u_topo1 u_topo2 u_topo3 u_topo4 u_topo5 u_topo6 u_topo7 \
                    u_pos0 u_pos1 u_pos2 u_table u_acc0 u_acc1 u_acc2
DEEP_FLOORPLAN_CHECK := --utilization-max 66 --stacked $(DEEP_STACKED) --macro-order $(DEEP_ORDER) \
                        --link-clearance 10

# Feed points of the IR analysis: the offset of the chip's bump array with
# the highest drop of all that the copies see. On the layout of release 1.7
# that is copy 4 of row 3, 1.047% on VDD of 48 offsets (make ir-offsets
# IR_LEVEL=hbu_deep, doc/integration.rst, Section 15.4); on that of release
# 1.5 it was copy 9 of row 2 (Section 13.4).
DEEP_POWER_SOURCES := signoff/hbu_deep.power.toml
DEEP_BUMP_FLAGS    := --level hbu_deep --copy 4 --row 3 --worst

# Tree, repair, synthesis and equivalence settings of the low-power derivative
DEEP_PORT_DUMP := $(DEEP_BUILD)/workload_ports.vcd

# Release 1.7 lays the derivative out again under the slew rule of every pin,
# SRAM inputs included (constraints/hbu_slew.sdc), which its layout stages read
# after the functional constraints; its synthesis is that of release 1.5.
DEEP_SDC_RULES := constraints/hbu_slew.sdc

DEEP_MAKE = $(MAKE) --no-print-directory BUILD=$(DEEP_BUILD) RTL="$(DEEP_RTL)" MACROS="$(DEEP_MACROS)" \
            SDC_RULES=$(DEEP_SDC_RULES) \
            ARRANGEMENT=$(DEEP_ARRANGEMENT) END_SETBACK=$(DEEP_END_SETBACK) \
            MACRO_HOLD=$(COMPACT_MACRO_HOLD) MACRO_HOLD_CHECK=1 CTS_MAX_SLEW=$(LP_CTS_MAX_SLEW) \
            CTS_MAX_SKEW=$(LP_CTS_MAX_SKEW) OPT_CONFIG="$(LP_OPT_CONFIG)" EQUIV_THREADS=$(LP_EQUIV_THREADS) \
            SYNTH_POWER=$(LP_SYNTH_POWER) SYNTH_ACTIVITY=$(DEEP_PORT_DUMP) SYNTH_ACTIVITY_SCOPE=hbu_port_dump/tb \
            SIGNOFF=$(DEEP_SIGNOFF) OWN=$(DEEP_OWN) SIGNOFF_OUT=$(DEEP_SIGNOFF_OUT) LIMITS=$(DEEP_LIMITS) \
            FLOORPLAN_CHECK_FLAGS="$(DEEP_FLOORPLAN_CHECK)" BAD_FLOORPLAN=tests/cases/floorplan_deep_bad \
            POWER_SOURCES=$(DEEP_POWER_SOURCES) BUMP_FLAGS="$(DEEP_BUMP_FLAGS)"

.PHONY: deep-source deep-design deep-signoff-function deep-signoff-bench deep-check-pins deep-handoff \
        deep-signoff deep-power-table deep-power-deep-run deep-frozen-start

ifneq ($(BUILD),$(DEEP_BUILD))

$(DEEP_BUILD):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# The case of the deep-list run is written by the patched model into the copy.
deep-source: $(DEEP_SOURCE)/design.json

$(DEEP_SOURCE)/design.json: $(DEEP_STAMPS)/deep-source.sha256 | $(DEEP_BUILD)
	rm -rf $(DEEP_SOURCE) && mkdir -p $(DEEP_SOURCE)
	cp -r $(addprefix $(LP_SOURCE)/,$(ECO_COPIED)) $(DEEP_SOURCE)/
	for patch in $(DEEP_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(DEEP_SOURCE) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cd $(DEEP_SOURCE) && python3 model/gen_deep_case.py --output tests/cases

$(DEEP_STAMPS)/deep-source.sha256: $(LP_SOURCE)/design.json FORCE
	+$(call stamp,$(ECO_INPUTS) $(LP_PATCHES) $(DEEP_PATCHES))

# ------------------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------------------
deep-design: $(DEEP_BUILD)/design.json

$(DEEP_BUILD)/design.json: $(DEEP_STAMPS)/design.json.sha256 | $(DEEP_BUILD)
	python3 scripts/grade_design.py --source $(DEEP_SOURCE)/design.json --period-ns $(COMPACT_PERIOD) \
	    --sdc constraints/hbu_func.sdc --relocate $(ECO_SOURCE)/ $(DEEP_SOURCE)/ --output $@

$(DEEP_STAMPS)/design.json.sha256: $(DEEP_SOURCE)/design.json FORCE
	+$(call stamp,$(DEEP_SOURCE)/design.json scripts/grade_design.py,COMPACT_PERIOD)

# ------------------------------------------------------------------------------
# Ports on the workload run
# ------------------------------------------------------------------------------
# Release 1.1's workload run on the derivative's RTL, as for the low-power
# derivative; the run must pass.
DEEP_DUMP_DIR := $(DEEP_BUILD)/port_dump
DEEP_DUMP_FILES = $(DEEP_SOURCE)/rtl/hbu_pkg.sv $(filter-out %/hbu_pkg.sv,$(sort $(wildcard $(DEEP_SOURCE)/rtl/*.sv))) \
                  $(DEEP_SOURCE)/tb/hbu_sram_access.sv $(DEEP_SOURCE)/tb/hbu_tb.sv tests/power/hbu_port_dump.sv \
                  $(foreach macro,$(DEEP_MACROS),sim/$(macro).v) \
                  $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(DEEP_PORT_DUMP): $(DEEP_STAMPS)/workload_ports.vcd.sha256
	rm -rf $(DEEP_DUMP_DIR) && mkdir -p $(DEEP_DUMP_DIR)
	{ echo "+define+HBU_SRAM_ACCESS"; for file in $(abspath $(DEEP_DUMP_FILES)); do echo "$$file"; done; } \
	    > $(DEEP_DUMP_DIR)/files.f
	$(call run_port_dump,$(DEEP_DUMP_DIR),$@.new)
	mv $@.new $@

$(DEEP_STAMPS)/workload_ports.vcd.sha256: $(DEEP_SOURCE)/design.json FORCE
	+$(call stamp,$(DEEP_DUMP_FILES) $(wildcard $(PORT_DUMP_CASES)/workload.*.hex),PORT_DUMP_PERIOD,run_port_dump)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# A copy drops into the slot of release 1.0, so the pin script must place
# every pin where it places those of hbu.
deep-check-pins: $(DEEP_BUILD)/design.json $(DEEP_PORT_DUMP)
	+$(MAKE) --no-print-directory $(BUILD)/pins.tcl
	+$(DEEP_MAKE) $(DEEP_BUILD)/pins.tcl
	diff -u $(BUILD)/pins.tcl $(DEEP_BUILD)/pins.tcl
	@echo "pins of hbu_deep equal to those of hbu"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The abstract's pins are compared with those of release 1.0's abstract, made
# beside the views as for the speed grade.
DEEP_VIEWS := build/views-deep
DEEP_KEEP  := -o $(DEEP_BUILD)/6_final.odb -o $(DEEP_BUILD)/6_final.def \
              -o $(DEEP_BUILD)/6_final.spef -o $(DEEP_BUILD)/6_final.gds

deep-handoff: $(DEEP_BUILD)/design.json
	rm -rf $(DEEP_VIEWS)
	$(MAKE) --no-print-directory VIEWS=$(G1200_REFERENCE) -o $(BUILD)/6_final.odb -o $(BUILD)/6_final.spef \
	    $(G1200_REFERENCE)/hbu.lef
	+$(DEEP_MAKE) $(DEEP_KEEP) VIEWS=$(DEEP_VIEWS) VIEW_CHECKS=$(DEEP_VIEWS)/checks \
	    REFERENCE_LEF=$(G1200_REFERENCE)/hbu.lef handoff check-views check-views-bad
	$(MAKE) --no-print-directory deep-abstract deep-abstract-bad

# Since release 1.7 the abstract must equal release 1.0's byte for byte, as
# the relayout keeps the outline, pins and blockages.
.PHONY: deep-abstract deep-abstract-bad
deep-abstract:
	cmp $(DEEP_VIEWS)/hbu.lef $(G1200_REFERENCE)/hbu.lef
	@echo "abstract equal to release 1.0's: $$(sha256sum < $(DEEP_VIEWS)/hbu.lef | cut -c1-16)"

deep-abstract-bad:
	! cmp -s $(BAD_VIEWS)/reference/hbu.lef $(G1200_REFERENCE)/hbu.lef
	@echo "faulty abstract caught: $(BAD_VIEWS)/reference/hbu.lef differs from release 1.0's"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The frozen check compares ports, pins and outline with the routed 1.0
# layout, so the derivative is signed off after 1.0 in the same build folder.
deep-signoff: $(DEEP_BUILD)/design.json $(DEEP_PORT_DUMP)
	+$(DEEP_MAKE) gds final-picture module-picture check-floorplan check-power-sources
	$(MAKE) --no-print-directory deep-frozen-start
	taskset -c $(TOOL_CPUS) signoff run $(DEEP_SIGNOFF) $(SIGNOFF_FLAGS)
	+$(DEEP_MAKE) own-checks own-checks-bad macro-clock-slew
	+$(MAKE) --no-print-directory deep-power-table

# Start of the frozen check: release 1.0's final DEF without its 256x32
# topology banks, which this level's macro views cannot read
deep-frozen-start: $(BUILD)/6_final.odb | $(DEEP_BUILD)
	python3 scripts/frozen_start.py --def $(BUILD)/6_final.def --drop-master fakeram7_256x32 \
	    --output $(DEEP_BUILD)/frozen_start.def

# Power by group, by unit and by clock gate, from sign-off's power run
deep-power-table:
	python3 scripts/power_table.py --run $(DEEP_SIGNOFF_OUT) --netlist $(DEEP_BUILD)/6_final.v \
	    --label hbu_deep --json $(DEEP_BUILD)/power_table.json > $(DEEP_BUILD)/power_table.txt
	cat $(DEEP_BUILD)/power_table.txt

# Power at TT on the deep-list run (+test=deep, 2,048 triplets among other
# steps), beside that of the workload run that sign-off holds to the goals:
# the configuration with its power workload changed, sign-off's power check
# alone.
DEEP_RUN_OUT := $(DEEP_SIGNOFF_OUT)-deep-run

deep-power-deep-run: $(DEEP_BUILD)/design.json
	sed 's/^workload = "+test=workload"$$/workload = "+test=deep +seed=11"/' $(DEEP_POWER_SOURCES) \
	    > $(DEEP_BUILD)/deep_run.power.toml
	grep -q '^workload = "+test=deep' $(DEEP_BUILD)/deep_run.power.toml
	sed 's|"$(DEEP_POWER_SOURCES)"|"$(DEEP_BUILD)/deep_run.power.toml"|' $(DEEP_SIGNOFF) > $(DEEP_BUILD)/hbu_deep.toml
	taskset -c $(TOOL_CPUS) signoff run $(DEEP_BUILD)/hbu_deep.toml --only power --out $(DEEP_RUN_OUT)
	python3 scripts/power_table.py --run $(DEEP_RUN_OUT) --netlist $(DEEP_BUILD)/6_final.v \
	    --label hbu_deep --workload "the deep-list run (+test=deep)" > $(DEEP_BUILD)/power_table_deep_run.txt
	cat $(DEEP_BUILD)/power_table_deep_run.txt

deep-signoff-function: $(DEEP_BUILD)/design.json
	taskset -c $(TOOL_CPUS) signoff run $(DEEP_SIGNOFF) --only lock,design --out $(DEEP_SIGNOFF_OUT)-function

deep-signoff-bench: $(DEEP_BUILD)/design.json
	taskset -c $(TOOL_CPUS) signoff run $(DEEP_SIGNOFF) --only lock,design,bench --out $(DEEP_SIGNOFF_OUT)-bench

# deep-STEP runs any other STEP of the flow or the checks on the derivative's folder.
deep-%: $(DEEP_BUILD)/design.json $(DEEP_PORT_DUMP)
	+$(DEEP_MAKE) $*

endif
