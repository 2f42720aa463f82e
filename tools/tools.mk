# ==============================================================================
# tools.mk : command lines of the synthesis, layout and equivalence tools
# ==============================================================================

SYNTH_THREADS  ?= 8
LAYOUT_THREADS ?= 8
TOOL_CPUS      ?= 0-7

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
define run_synthesis
SYNTH_DIR=$(BUILD) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(SDC_FUNC) SYNTH_VTS="$(SYNTH_VTS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_POWER=$(SYNTH_POWER) SYNTH_ACTIVITY=$(SYNTH_ACTIVITY) SYNTH_ACTIVITY_SCOPE=$(SYNTH_ACTIVITY_SCOPE) \
	RTL_FILES="$(RTL)" \
	taskset -c $(TOOL_CPUS) gatesyn tools/synth.tcl > $(BUILD)/1_synth.log 2>&1 \
	|| { tail -20 $(BUILD)/1_synth.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Dump of the ports on the workload run
# ------------------------------------------------------------------------------
# $(1) is the folder with files.f, which also takes the log, and $(2) the dump.
define run_port_dump
cd $(1) && taskset -c $(OWN_CPUS) poppy sim -nospecify --timescale 1ns/1ps --threads 4 -f files.f \
	--top hbu_port_dump +test=workload +period_ns=$(PORT_DUMP_PERIOD) +cases=$(CURDIR)/$(PORT_DUMP_CASES) \
	+vcd=$(abspath $(2)) > simulation.log 2>&1 || { tail -20 simulation.log; exit 1; }
grep -q '^BENCH PASS' $(1)/simulation.log || { tail -20 $(1)/simulation.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# $(1) is the stage script in flow/, which also names the log.
define run_layout
BUILD_DIR=$(BUILD) FLOW_SDC=$(SDC_FUNC) FLOW_RULE_SDC="$(SDC_RULES)" FLOW_VTS="$(VTS)" FLOW_DONT_USE="$(DONT_USE)" \
	FLOW_MACRO_HOLD=$(MACRO_HOLD) FLOW_CTS_MAX_SLEW=$(CTS_MAX_SLEW) FLOW_CTS_MAX_SKEW=$(CTS_MAX_SKEW) \
	FLOW_OPT_CONFIG="$(OPT_CONFIG)" \
	taskset -c $(TOOL_CPUS) laypnr -no_splash -exit -threads $(LAYOUT_THREADS) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 \
	|| { tail -20 $(BUILD)/$(1).log; exit 1; }
endef

# $(1) is a layout script that starts from the database in $(BUILD), or in
# $(3) where given, and writes into the folder $(2), which also takes the log.
define run_layout_script
BUILD_DIR=$(2) START_DIR=$(or $(3),$(BUILD)) taskset -c $(TOOL_CPUS) laypnr -no_splash -exit -threads $(LAYOUT_THREADS) \
	$(1) > $(2)/$(basename $(notdir $(1))).log 2>&1 \
	|| { tail -20 $(2)/$(basename $(notdir $(1))).log; exit 1; }
endef

# $(1) is a report script that reads a stage of $(BUILD), and $(2) its log.
define run_report
BUILD_DIR=$(BUILD) FLOW_SDC=$(SDC_FUNC) FLOW_RULE_SDC="$(SDC_RULES)" FLOW_VTS="$(VTS)" \
	taskset -c $(TOOL_CPUS) laypnr -no_splash -exit -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The checker refuses inputs in its working folder and paths through links, so
# it runs in the real folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD))/eqcheck
# Threads of the checker's search; a level may pin fewer where the search
# with eight did not settle.
EQUIV_THREADS ?= 8

define run_equivalence
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
gatesyn ref --top $(TOP) $(foreach lib,$(LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) --remove-port scan_out \
	-o $(EQUIV_DIR)/in/reference.v $(RTL) \
	> $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
python3 tools/eqcheck/remove_ports.py --port scan_out $(1) $(EQUIV_DIR)/in/netlist.v
cp -r $(BUILD)/synth_stages $(EQUIV_DIR)/in/stages
sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBERTY@|$(EQUIV_LIBERTY)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' \
	tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && taskset -c $(TOOL_CPUS) eqcheck --config job.yaml > eqcheck.log 2>&1 \
	|| { tail -30 eqcheck.log; exit 1; }
tail -5 $(EQUIV_DIR)/eqcheck.log
endef
