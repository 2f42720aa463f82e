# ==============================================================================
# eco.mk : ECO 1 on the routed layout of release 1.0
# ==============================================================================

ECO_BUILD   := build/eco1
ECO_SOURCE  := $(ECO_BUILD)/src
# The patches of release 1.1; those after them belong to the derivatives.
ECO_PATCHES := eco/0001-late-write-flag.patch eco/0002-design-description.patch eco/0003-late-write-model.patch \
               eco/0004-late-write-testbench.patch eco/0005-late-write-run.patch
ECO_COPIED  := rtl tb model tests design.json
ECO_SIGNOFF := signoff/hbu_eco1.toml
ECO_OWN     := build/own-eco1
ECO_SIGNOFF_OUT := build/signoff/hbu_eco1
ECO_STAMPS  := $(ECO_BUILD)/inputs

# The RTL list is read when the copy exists, so it is taken in the shell.
ECO_RTL = $(ECO_SOURCE)/rtl/hbu_pkg.sv $$(LC_ALL=C ls $(ECO_SOURCE)/rtl/*.sv | grep -v '/hbu_pkg.sv$$' | tr '\n' ' ')

# The layout of 1.0 is never remade from inside an ECO step.
ECO_KEEP := -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.def -o $(ECO_BUILD)/6_final.spef \
            -o $(ECO_BUILD)/6_final.gds

.PHONY: eco-source eco-synth eco eco-gds eco-picture eco-equivalence eco-signoff-bench \
        eco-signoff eco-own-checks

# A step that runs make again on the ECO's folder (BUILD = $(ECO_BUILD)) takes
# the rules of the 1.0 flow for it, so the rules below are left out there.
ifneq ($(BUILD),$(ECO_BUILD))

$(ECO_BUILD):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# The frozen sources stay as released. Each patch in eco/ is applied in order
# to a copy, whose design.json names the copied files.
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/eco-source.sha256 | $(ECO_BUILD)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done

# Python's caches change with the dates of their sources, so they stay out.
ECO_INPUTS = $(ECO_PATCHES) $(shell find $(ECO_COPIED) -name __pycache__ -prune -o -type f -print | LC_ALL=C sort)

$(ECO_STAMPS)/eco-source.sha256: FORCE
	+$(call stamp,$(ECO_INPUTS))

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# Sign-off compares the layout after the ECO with this netlist. The run of
# make on the ECO's folder checks the stamp of the synthesis there.
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_SOURCE)/design.json FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" $@

# ------------------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------------------
eco: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/eco1.sha256 | $(ECO_BUILD)
	$(call run_layout_script,eco/eco1.tcl,$(ECO_BUILD))
	cat $(ECO_BUILD)/eco1_paths.txt

# The script reads the constraints of 1.0 and the layout cells of LVT and RVT.
$(ECO_STAMPS)/eco1.sha256: $(BUILD)/6_final.odb FORCE
	+$(call stamp,$(BUILD)/6_final.odb eco/eco1.tcl flow/setup.tcl flow/reports.tcl constraints/hbu_func.sdc \
	    constraints/hbu_common.tcl $(SDC_HELPER) $(LAYOUT_KIT),,run_layout_script)

eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/6_final.gds.sha256
	$(call merge_gds,$(ECO_BUILD))

$(ECO_STAMPS)/6_final.gds.sha256: $(ECO_BUILD)/6_final.odb FORCE
	+$(call stamp,$(call gds_inputs,$(ECO_BUILD)),,merge_gds)

# The second picture marks the used spare cells and the rerouted nets.
eco-picture: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/eco1_changes.png
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) $(ECO_KEEP) $(ECO_BUILD)/6_final.png

$(ECO_BUILD)/eco1_changes.png: $(ECO_STAMPS)/eco1_changes.png.sha256
	$(KLAYOUT_PYTHON) eco/eco1_picture.py --def $(ECO_BUILD)/6_final.def --record $(ECO_BUILD)/eco1_changes.txt \
	    $(foreach lef,$(LEFS),--lef $(lef)) --output $@

$(ECO_STAMPS)/eco1_changes.png.sha256: $(ECO_BUILD)/6_final.odb FORCE
	+$(call stamp,$(ECO_BUILD)/6_final.def $(ECO_BUILD)/eco1_changes.txt eco/eco1_picture.py flow/module_picture.py \
	    $(LEFS))

endif

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
eco-equivalence: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/1_synth.v
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" $(ECO_KEEP) eco-equivalence-run

.PHONY: eco-equivalence-run
eco-equivalence-run:
	$(call run_equivalence,$(BUILD)/6_final.v)

eco-signoff-bench: $(ECO_SOURCE)/design.json
	taskset -c $(TOOL_CPUS) signoff run $(ECO_SIGNOFF) --only lock,design,bench --out $(ECO_SIGNOFF_OUT)-function

eco-own-checks:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) OWN=$(ECO_OWN) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) own-checks own-checks-bad

.PHONY: eco-leakage
eco-leakage:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) $(ECO_KEEP) leakage

# The hand-off views of release 1.1 come from the ECO's layout.
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) $(ECO_KEEP) handoff check-views check-views-bad

# Sign-off of the ECO, after that of 1.0 in the same build folder.
eco-signoff:
	$(MAKE) --no-print-directory eco-gds eco-synth eco-picture eco-equivalence
	taskset -c $(TOOL_CPUS) signoff run $(ECO_SIGNOFF) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-own-checks
