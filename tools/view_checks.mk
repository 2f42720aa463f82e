# ==============================================================================
# view_checks.mk : command line of the view check sessions
# ==============================================================================

# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------
# $(1) is the session script, $(2) the work folder and $(3) the corner, whose
# log goes into the corner's own folder.
define run_view_check
BUILD_DIR=$(BUILD) CHECK_DIR=$(2) VIEW_CORNER=$(3) \
	FLOW_VTS="$(VTS)" VIEW_PERIOD=$(VIEW_PERIOD) \
	taskset -c $(TOOL_CPUS) laypnr -no_splash -exit -threads $(LAYOUT_THREADS) \
	$(1) > $(2)/$(3)/session.log 2>&1 \
	|| { tail -20 $(2)/$(3)/session.log; exit 1; }
endef
