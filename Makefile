# ==============================================================================
# Makefile : build, layout and checks of hbu
# ==============================================================================

SHELL    := /bin/bash
TOP      := hbu
BUILD    ?= build/hbu
RTL      ?= rtl/hbu_pkg.sv $(filter-out rtl/hbu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC ?= constraints/hbu_func.sdc
SDC_ALL  := $(sort $(SDC_FUNC) constraints/hbu_func.sdc constraints/hbu_shift.sdc constraints/hbu_common.tcl)
# Constraint files that the layout stages read after SDC_FUNC: the slew rule
# (constraints/hbu_slew.sdc) for a level laid out under it, else none.
# Synthesis does not read them.
SDC_RULES ?=
LAYOUT_SDC := $(SDC_ALL) $(SDC_RULES)
SIGNOFF  ?= signoff/hbu.toml
# --record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

PLATFORM := $(FLOW_HOME)/platforms/asap7
LEF_DIR  := $(PLATFORM)/lef
LIB_DIR  := $(PLATFORM)/lib/NLDM
MACROS   := fakeram7_256x32 fakeram_256x64 fakeram_256x128
# A speed grade may add SLVT cells, to layout repair alone or to synthesis too.
VTS      ?= LVT RVT
SYNTH_VTS ?= $(VTS)
# Cells that a speed grade bars beside those of the synthesis script and flow
DONT_USE ?=
# Hold slack that the clock tree stage keeps at every SRAM input, in ps (empty: none beyond repair)
MACRO_HOLD ?=
# Slew that the clock tree aims at on register clock pins at SS and its limit on
# skew, in ps (empty: 60 and 25), and options of set_opt_config for every layout
# stage (empty: none)
CTS_MAX_SLEW ?=
CTS_MAX_SKEW ?=
OPT_CONFIG ?=
# Price of power in synthesis (percent of area that 1% of power is worth), and
# the dump of the ports on the workload by which it is judged (empty: none)
SYNTH_POWER ?=
SYNTH_ACTIVITY ?=
SYNTH_ACTIVITY_SCOPE ?=
LEFS     := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(if $(filter SLVT,$(VTS)),$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef) \
            $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
LIBERTY  := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBERTY := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# The outline is fixed at RTL freeze: 490 abutment pitches of 0.432 um give a
# core of 514 rows, 53% of which the placed cells, taps and macros fill
# (runs/06-abutment.rst). Left empty, the floorplan is sized from the netlist.
DIE_WIDTH ?= 211.68
UTILIZATION ?= 0.53
# Macro arrangement of flow/floorplan.py, the width of its setbacks from the
# east and west edges where it has any, and the top of the link pin band as a
# share of the die height
ARRANGEMENT ?= row
END_SETBACK ?=
LINK_BAND_SHARE ?= 0.45

# The layout scripts and synthesis read the masters of the level's macros.
export FLOW_MACROS = $(MACROS)

include tools/tools.mk
include scripts/own_checks.mk
include scripts/pair.mk

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------
# A stage is keyed on the content of its inputs, not on their dates, so that a
# build folder stays valid in a fresh checkout. Its stamp holds the SHA-256 of
# every file that the stage reads and the settings that change its result, and
# is rewritten only when these change. The stage depends on its stamp alone.
# The product of the stage before is hashed like any other input, so a stage
# that is redone with the same result stops there. The recipes of this file
# are not hashed: after changing one, delete the stamp of its stage.
STAMPS := $(BUILD)/inputs

# Kit files and the helper that the constraints source
TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
SDC_HELPER := /opt/signoff/sdc.tcl
cell_liberty = $(foreach vt,$(1),$(foreach corner,$(2),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz))
SYNTH_KIT  := $(TECH_LEF) $(LEFS) $(call cell_liberty,$(SYNTH_VTS),SS) $(MACRO_LIBERTY)
LAYOUT_KIT := $(TECH_LEF) $(LEFS) $(call cell_liberty,$(VTS),SS FF) $(MACRO_LIBERTY) $(PLATFORM)/setRC.tcl \
              $(PLATFORM)/openRoad/make_tracks.tcl $(PLATFORM)/rcx_patterns.rules

define newline


endef
quote = '$(subst ','\'',$(1))'

# Variables that a command macro names, but for the folder, CPUs and threads
open  := (
close := )
reference := $$$(open)%$(close)
command_variables = $(sort $(filter-out BUILD TOOL_CPUS SYNTH_THREADS LAYOUT_THREADS 1 2 3,$(patsubst $(reference),%, \
                    $(filter $(reference),$(subst $$$(open), $$$(open),$(subst $(close),$(close) ,$(value $(1))))))))

# $(1) input files, $(2) make variables, $(3) command macros. A command is
# taken as written, with the values of the variables that it names, so thread
# counts and CPU lists stay out, as they do not change the products.
#
# A stamp line starts with +, so that it runs also under -n and -t. A dry run
# then lists the stages whose own inputs changed, and those after them once
# their products change. make -t takes over a folder built without stamps,
# when its products are current.
dry_run = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)
stamp = @bash scripts/stamp.sh $(dry_run) $@ $(1) -- \
        $(foreach name,$(2) $(foreach command,$(3),$(call command_variables,$(command))),$(call quote,$(name) = $($(name)))) \
        $(foreach name,$(3),$(call quote,$(name) = $(subst $(newline), ,$(value $(name)))))

.PHONY: FORCE
FORCE:

.PHONY: all synth floorplan place cts route final gds picture final-picture module-picture \
        power-sources check-power-sources equivalence early signoff signoff-bench check-floorplan \
        check-floorplan-bad ci clean release
.DELETE_ON_ERROR:

all: place picture

$(BUILD):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha256 | $(BUILD)
	$(run_synthesis)

$(STAMPS)/1_synth.sha256: FORCE
	+$(call stamp,$(RTL) $(SDC_ALL) $(SDC_HELPER) tools/synth.tcl $(SYNTH_KIT) $(SYNTH_ACTIVITY),,run_synthesis)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/floorplan_plan.tcl $(BUILD)/floorplan.json &: $(STAMPS)/floorplan_plan.sha256
	python3 flow/floorplan.py --netlist $(BUILD)/1_synth.v $(foreach lef,$(LEFS),--lef $(lef)) \
	    --utilization $(UTILIZATION) $(if $(DIE_WIDTH),--die-width $(DIE_WIDTH)) --arrangement $(ARRANGEMENT) \
	    $(if $(END_SETBACK),--end-setback $(END_SETBACK)) --tcl $(BUILD)/floorplan_plan.tcl --json $(BUILD)/floorplan.json

$(STAMPS)/floorplan_plan.sha256: $(BUILD)/1_synth.v FORCE
	+$(call stamp,$(BUILD)/1_synth.v flow/floorplan.py $(LEFS),UTILIZATION DIE_WIDTH ARRANGEMENT $(if $(END_SETBACK),END_SETBACK))

$(BUILD)/pins.tcl $(BUILD)/pins.json &: $(STAMPS)/pins.sha256
	python3 flow/pins.py --netlist $(BUILD)/1_synth.v --floorplan $(BUILD)/floorplan.json \
	    --link-band-share $(LINK_BAND_SHARE) --tcl $(BUILD)/pins.tcl --json $(BUILD)/pins.json

$(STAMPS)/pins.sha256: $(BUILD)/1_synth.v $(BUILD)/floorplan.json FORCE
	+$(call stamp,$(BUILD)/1_synth.v $(BUILD)/floorplan.json flow/pins.py,LINK_BAND_SHARE)

FLOORPLAN_SCRIPTS := flow/2_floorplan.tcl flow/setup.tcl flow/floorplan.tcl flow/tapcells.tcl \
                     flow/pdn.tcl flow/scan_swap.tcl

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha256
	$(call run_layout,2_floorplan)

$(STAMPS)/2_floorplan.sha256: $(BUILD)/1_synth.v $(BUILD)/floorplan_plan.tcl $(BUILD)/pins.tcl FORCE
	+$(call stamp,$(BUILD)/1_synth.v $(BUILD)/floorplan_plan.tcl $(BUILD)/pins.tcl $(FLOORPLAN_SCRIPTS) \
	    $(LAYOUT_KIT),,run_layout)

# The feed points of the IR analysis lie under the bumps of the chip above and
# follow the outline. check-power-sources fails when the committed list is not
# the one that the floorplan gives. A level that signs off one offset of the
# chip's bump array names it in BUMP_FLAGS.
POWER_SOURCES ?= signoff/hbu.power.toml
BUMP_FLAGS    ?=

power-sources: $(BUILD)/2_floorplan.odb
	python3 scripts/bump_sources.py --def $(BUILD)/2_floorplan.def $(BUMP_FLAGS) --output $(POWER_SOURCES)

check-power-sources: $(BUILD)/2_floorplan.odb
	python3 scripts/bump_sources.py --def $(BUILD)/2_floorplan.def $(BUMP_FLAGS) \
	    --output $(BUILD)/$(notdir $(POWER_SOURCES))
	diff -u $(POWER_SOURCES) $(BUILD)/$(notdir $(POWER_SOURCES))

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
place: $(BUILD)/3_place.odb

PLACE_SCRIPTS := flow/3_place.tcl flow/setup.tcl flow/spares.tcl flow/scan_stitch.tcl flow/checks.tcl \
                 flow/reports.tcl

$(BUILD)/3_place.odb: $(STAMPS)/3_place.sha256
	$(call run_layout,3_place)
	cat $(BUILD)/3_place_summary.txt

$(STAMPS)/3_place.sha256: $(BUILD)/2_floorplan.odb FORCE
	+$(call stamp,$(BUILD)/2_floorplan.odb $(PLACE_SCRIPTS) $(LAYOUT_SDC) $(SDC_HELPER) $(LAYOUT_KIT),,run_layout)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
cts: $(BUILD)/4_cts.odb

CTS_SCRIPTS := flow/4_cts.tcl flow/setup.tcl flow/decap.tcl flow/checks.tcl flow/reports.tcl

$(BUILD)/4_cts.odb: $(STAMPS)/4_cts.sha256
	$(call run_layout,4_cts)
	cat $(BUILD)/4_cts_summary.txt

$(STAMPS)/4_cts.sha256: $(BUILD)/3_place.odb FORCE
	+$(call stamp,$(BUILD)/3_place.odb $(CTS_SCRIPTS) $(LAYOUT_SDC) $(SDC_HELPER) $(LAYOUT_KIT),,run_layout)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
route: $(BUILD)/5_route.odb

ROUTE_SCRIPTS := flow/5_route.tcl flow/setup.tcl flow/macro_hold.tcl flow/checks.tcl flow/reports.tcl

$(BUILD)/5_route.odb: $(STAMPS)/5_route.sha256
	$(call run_layout,5_route)
	cat $(BUILD)/5_route_summary.txt

$(STAMPS)/5_route.sha256: $(BUILD)/4_cts.odb FORCE
	+$(call stamp,$(BUILD)/4_cts.odb $(ROUTE_SCRIPTS) $(LAYOUT_SDC) $(SDC_HELPER) $(LAYOUT_KIT),,run_layout)

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
final: $(BUILD)/6_final.odb

FINAL_SCRIPTS := flow/6_final.tcl flow/setup.tcl flow/reports.tcl

$(BUILD)/6_final.odb: $(STAMPS)/6_final.sha256
	$(call run_layout,6_final)
	cat $(BUILD)/6_final_summary.txt

$(STAMPS)/6_final.sha256: $(BUILD)/5_route.odb FORCE
	+$(call stamp,$(BUILD)/5_route.odb $(FINAL_SCRIPTS) $(LAYOUT_SDC) $(SDC_HELPER) $(LAYOUT_KIT),,run_layout)

# The kit has no layout of the SRAMs, so they stay empty cells in the GDS
# and sign-off treats them as black boxes.
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
            $(if $(filter SLVT,$(VTS)),$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds)

gds: $(BUILD)/6_final.gds

# $(1) is the folder of the final DEF, which also takes the GDS and its log.
define merge_gds
klayout -zz -r flow/merge_gds.py -rd design=$(1)/6_final.def -rd output=$(1)/6_final.gds \
    -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
    -rd lefs="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(LEFS)" -rd cells="$(CELL_GDS)" \
    > $(1)/6_final_gds.log 2>&1 || { tail -20 $(1)/6_final_gds.log; exit 1; }
tail -3 $(1)/6_final_gds.log
endef

# $(1) is the folder of the final DEF.
gds_inputs = $(1)/6_final.def flow/merge_gds.py $(PLATFORM)/KLayout/asap7.lyt $(TECH_LEF) $(LEFS) $(CELL_GDS)

$(BUILD)/6_final.gds: $(STAMPS)/6_final.gds.sha256
	$(call merge_gds,$(BUILD))

$(STAMPS)/6_final.gds.sha256: $(BUILD)/6_final.odb FORCE
	+$(call stamp,$(call gds_inputs,$(BUILD)),,merge_gds)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
picture: $(BUILD)/3_place.png

final-picture: $(BUILD)/6_final.png

module-picture: $(BUILD)/3_place_modules.png

# KLayout's Python module draws the placement with one colour a module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(BUILD)/3_place_modules.png: $(STAMPS)/3_place_modules.png.sha256
	$(KLAYOUT_PYTHON) flow/module_picture.py --def $(BUILD)/3_place.def \
	    $(foreach lef,$(LEFS),--lef $(lef)) --output $@

$(STAMPS)/3_place_modules.png.sha256: $(BUILD)/3_place.odb FORCE
	+$(call stamp,$(BUILD)/3_place.def flow/module_picture.py $(LEFS))

$(BUILD)/%.png: $(STAMPS)/%.png.sha256
	BUILD_DIR=$(BUILD) FLOW_VTS="$(VTS)" PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$*_picture.log 2>&1

# Stamps made by a pattern rule would be deleted as intermediate files.
.PRECIOUS: $(STAMPS)/%.png.sha256
$(STAMPS)/%.png.sha256: $(BUILD)/%.odb FORCE
	+$(call stamp,$(BUILD)/$*.def flow/picture.tcl $(TECH_LEF) $(LEFS),VTS)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
EQUIV_LIBERTY = $(subst $(eval) ,$(,) ,$(foreach lib,$(LIBERTY) $(MACRO_LIBERTY),'$(lib)'))
, := ,

equivalence: $(BUILD)/3_place.odb
	$(call run_equivalence,$(BUILD)/3_place.v)

early: $(BUILD)/3_place.odb
	taskset -c $(TOOL_CPUS) signoff run $(SIGNOFF) --early $(BUILD)/3_place.def

signoff-bench:
	taskset -c $(TOOL_CPUS) signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/hbu-function

# Every stage of 1.0 is built again from the sources, then every check runs,
# and then the same for ECO 1 on the new 1.0 layout, for ECO 2 on that of
# ECO 1, for speed grade 1200, for the compact derivative, the low-power
# derivative and the deep-list derivative. LP_SIGNOFF_FLAGS and
# DEEP_SIGNOFF_FLAGS replace SIGNOFF_FLAGS for the last two, where one stays
# open.
signoff:
	$(MAKE) clean
	$(MAKE) gds final-picture module-picture check-floorplan check-power-sources
	taskset -c $(TOOL_CPUS) signoff run $(SIGNOFF) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks own-checks-bad
	$(MAKE) eco-signoff
	$(MAKE) eco2-signoff
	$(MAKE) eco3-signoff
	$(MAKE) g1200-signoff
	$(MAKE) compact-signoff
	$(MAKE) lp-signoff $(if $(LP_SIGNOFF_FLAGS),SIGNOFF_FLAGS="$(LP_SIGNOFF_FLAGS)")
	$(MAKE) deep-signoff $(if $(DEEP_SIGNOFF_FLAGS),SIGNOFF_FLAGS="$(DEEP_SIGNOFF_FLAGS)")

# The release run signs off 1.0, the two ECOs, speed grade 1200 and the three
# derivatives with the release bars, on layouts built from the sources into an
# empty folder, then builds the hand-off views of the ECOs' layouts, of the
# grade and of the derivatives and checks them, times the mixed rows flat,
# and gives the leakage of the six. The low-power and deep-list derivatives
# are signed off with RELEASE_LP_FLAGS and RELEASE_DEEP_FLAGS, the release
# bars unless one stays open. Its log is build/release.log.
RELEASE_LP_FLAGS ?= --release
RELEASE_DEEP_FLAGS ?= --release

release:
	mkdir -p build
	{ git describe --always --dirty; \
	  $(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release LP_SIGNOFF_FLAGS="$(RELEASE_LP_FLAGS)" \
	      DEEP_SIGNOFF_FLAGS="$(RELEASE_DEEP_FLAGS)" && \
	  $(MAKE) --no-print-directory eco-handoff && \
	  $(MAKE) --no-print-directory eco2-handoff && \
	  $(MAKE) --no-print-directory eco3-handoff && \
	  $(MAKE) --no-print-directory g1200-handoff && \
	  $(MAKE) --no-print-directory compact-handoff && \
	  $(MAKE) --no-print-directory lp-handoff && \
	  $(MAKE) --no-print-directory deep-handoff && \
	  $(MAKE) --no-print-directory mixed-rows mixed-rows-bad && \
	  $(MAKE) --no-print-directory eco-leakage eco2-leakage eco3-leakage g1200-leakage compact-leakage \
	      lp-leakage deep-leakage && \
	  sha256sum $(BUILD)/6_final.def $(ECO_BUILD)/6_final.def $(ECO2_BUILD)/6_final.def \
	      $(ECO3_BUILD)/6_final.def $(G1200_BUILD)/6_final.def \
	      $(COMPACT_BUILD)/6_final.def $(LP_BUILD)/6_final.def $(DEEP_BUILD)/6_final.def; } 2>&1 | tee build/release.log; \
	test $${PIPESTATUS[0]} -eq 0

# ------------------------------------------------------------------------------
# Leakage
# ------------------------------------------------------------------------------
# Leakage of the final cells by threshold voltage at TT and SS, a figure that
# sign-off gives at TT alone: make leakage, or g1200-leakage and so on.
LEAKAGE_CORNERS := TT SS

.PHONY: leakage
leakage: $(BUILD)/6_final.odb
	for corner in $(LEAKAGE_CORNERS); do \
	    export LEAKAGE_CORNER=$$corner LEAKAGE_REPORT=$(BUILD)/leakage_$$corner.txt; \
	    $(call run_report,flow/leakage.tcl,$(BUILD)/leakage_$$corner.log); \
	done
	tail -n +1 $(BUILD)/leakage_*.txt

# Slew and arrival at every macro clock pin at TT and SS, with sign-off's
# parasitics of each corner, one corner a run: make macro-clock-slew, or
# lp-macro-clock-slew.
SLEW_CORNERS := TT SS

.PHONY: macro-clock-slew
macro-clock-slew: $(BUILD)/6_final.odb
	for corner in $(SLEW_CORNERS); do \
	    test -f $(SIGNOFF_OUT)/parasitics/$$corner.spef || { echo "no $(SIGNOFF_OUT)/parasitics/$$corner.spef"; exit 1; }; \
	    export SLEW_CORNER=$$corner SLEW_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	        SLEW_REPORT=$(BUILD)/macro_clock_slew_$$corner.txt; \
	    $(call run_report,flow/macro_clock_slew.tcl,$(BUILD)/macro_clock_slew_$$corner.log); \
	done
	tail -n +1 $(BUILD)/macro_clock_slew_*.txt

# Congestion map at global route, drawn from the router's guides of a new
# global route on the clock tree stage: make congestion-map, or
# lp-congestion-map.
.PHONY: congestion-map
congestion-map: $(BUILD)/4_cts.odb
	export CONGESTION_GUIDES=$(BUILD)/congestion.guide; \
	$(call run_report,flow/congestion_map.tcl,$(BUILD)/congestion_map.log)
	grep -E 'GRT-9011|Total  ' $(BUILD)/congestion_map.log
	python3 scripts/congestion_map.py --guides $(BUILD)/congestion.guide --def $(BUILD)/4_cts.def \
	    --output $(BUILD)/congestion_map.png > $(BUILD)/congestion_map.txt
	cat $(BUILD)/congestion_map.txt

# Power of a stage (ESTIMATE_STAGE, default the clock tree) with the pin
# activity of the level's sign-off power run, an estimate for comparing
# settings of a stage: make power-estimate, or lp-power-estimate.
ESTIMATE_STAGE ?= 4_cts
.PHONY: power-estimate
power-estimate: $(BUILD)/$(ESTIMATE_STAGE).odb
	test -f $(SIGNOFF_OUT)/activity/activity.tcl || { echo "no $(SIGNOFF_OUT)/activity/activity.tcl"; exit 1; }
	ESTIMATE_DEF=$(BUILD)/$(ESTIMATE_STAGE).def ESTIMATE_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl \
	    FLOW_SDC=$(SDC_FUNC) taskset -c $(TOOL_CPUS) openroad -no_splash -exit -threads $(LAYOUT_THREADS) \
	    flow/power_estimate.tcl > $(BUILD)/$(ESTIMATE_STAGE)_power_estimate.log 2>&1 \
	    || { tail -20 $(BUILD)/$(ESTIMATE_STAGE)_power_estimate.log; exit 1; }
	sed -n '/^Group/,/^Total/p' $(BUILD)/$(ESTIMATE_STAGE)_power_estimate.log

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py $(foreach lef,$(LEFS),--lef $(lef))
BAD_FLOORPLAN   ?= tests/cases/floorplan_bad
BAD_FLOORPLAN_FLOW ?= tests/cases/floorplan_bad/flow

check-floorplan: $(BUILD)/3_place.odb
	$(CHECK_FLOORPLAN) --def $(BUILD)/3_place.def --floorplan-def $(BUILD)/2_floorplan.def --flow flow \
	    $(if $(UTILIZATION_MAX),--utilization-max $(UTILIZATION_MAX)) $(if $(LIMITS),--limits $(LIMITS)) \
	    $(FLOORPLAN_CHECK_FLAGS)

# The faulty case must fail, and on every check that its expected.txt names.
check-floorplan-bad: | $(BUILD)
	$(CHECK_FLOORPLAN) --def $(BAD_FLOORPLAN)/hbu.def --floorplan-def $(BAD_FLOORPLAN)/hbu.def \
	    --flow $(BAD_FLOORPLAN_FLOW) $(if $(LIMITS),--limits $(LIMITS)) $(FLOORPLAN_CHECK_FLAGS) \
	    > $(BUILD)/floorplan_bad.txt; test $$? -eq 1
	while read -r check; do \
	    grep -q "^FAIL  $$check " $(BUILD)/floorplan_bad.txt || { echo "not caught: $$check"; exit 1; }; \
	done < $(BAD_FLOORPLAN)/expected.txt
	@echo "faulty floorplan caught on $$(wc -l < $(BAD_FLOORPLAN)/expected.txt) checks"

include scripts/ci.mk

clean:
	rm -rf $(BUILD) $(ECO_BUILD) $(ECO2_BUILD) $(ECO3_BUILD) $(G1200_BUILD) $(COMPACT_BUILD) $(LP_BUILD) \
	    $(DEEP_BUILD)

include scripts/handoff.mk
include scripts/view_checks.mk
include scripts/eco.mk
include scripts/grade.mk
include scripts/compact.mk
include scripts/compact_lp.mk
include scripts/deep.mk
include scripts/eco2.mk
include scripts/eco3.mk
include scripts/ir_offsets.mk
include scripts/mixed_rows.mk
