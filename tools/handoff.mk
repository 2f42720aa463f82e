# ==============================================================================
# handoff.mk : command line of the hand-off view sessions
# ==============================================================================

# ------------------------------------------------------------------------------
# View sessions
# ------------------------------------------------------------------------------
# $(1) is the script in flow/, $(2) the log name and $(3) the corner, if any.
define run_views
BUILD_DIR=$(BUILD) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$(3) \
	FLOW_SDC=$(SDC_FUNC) FLOW_VTS="$(VTS)" VIEW_PERIOD=$(VIEW_PERIOD) \
	taskset -c $(TOOL_CPUS) laypnr -no_splash -exit -threads $(LAYOUT_THREADS) \
	flow/$(1).tcl > $(VIEWS)/log/$(2).log 2>&1 \
	|| { tail -20 $(VIEWS)/log/$(2).log; exit 1; }
endef
