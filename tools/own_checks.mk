# ==============================================================================
# own_checks.mk : simulator command of the netlist checks
# ==============================================================================

SIMULATION_TIMEOUT ?= 600

# $(1) is the bench's top module and $(2) the folder that holds its files.f.
# The exit status is kept in the folder, so the check can judge a run that
# failed or timed out.
define simulate_netlist
cd $(2) && timeout $(SIMULATION_TIMEOUT) taskset -c $(OWN_CPUS) poppy sim -nospecify --timescale 1ns/10ps \
	--threads 4 -f files.f --top $(1) > simulation.log 2>&1; echo $$? > simulation.status
endef
