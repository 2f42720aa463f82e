# ==============================================================================
# ir_offsets.mk : static drop at each offset of the bump array
# ==============================================================================

# A level is run by its committed sign-off configuration, whose [files] table
# names the layout. The feed points of each offset replace the configuration's
# power include, and nothing else of it changes.
IR_LEVEL     ?= hbu_eco1
IR_CONFIG    ?= signoff/$(IR_LEVEL).toml
IR_DEF       ?= $(shell sed -n 's/^def *= *"\(.*\)"/\1/p' $(IR_CONFIG))
IR_POWER     ?= $(shell grep -o 'signoff/[A-Za-z0-9_]*\.power\.toml' $(IR_CONFIG) | head -1)
IR_OUT       ?= build/ir-offsets/$(IR_LEVEL)
IR_COPIES    ?= 0 1 2 3 4 5 6 7 8 9 10 11
IR_ROWS      ?= 0 1 2 3
IR_DIE_PITCH ?=

# Three runs side by side, each on two CPUs of its own. A run takes a free
# pair by its lock file, which also holds across levels run at once. A run
# holds up to 12 GB in its first minute, so it starts only when that is free.
IR_SLOTS     := 9,10 11,12 13,14
IR_LOCKS     := build/ir-offsets/locks
IR_FREE_KB   := 12000000

IR_INCLUDES = $(shell sed -n 's/^include *= *//p' $(IR_CONFIG) | grep -o '[^" ,\[]*\.toml')
IR_NAMES = $(foreach row,$(IR_ROWS),$(foreach copy,$(IR_COPIES),copy$(copy)-row$(row)))
IR_PITCH = $(if $(IR_DIE_PITCH),--die-pitch $(IR_DIE_PITCH))
IR_TABLE = python3 scripts/ir_offsets.py table --def $(IR_DEF) --out $(IR_OUT) --level $(IR_LEVEL) $(IR_PITCH)

.PHONY: ir-offsets ir-offsets-staged ir-offsets-table ir-offsets-worst
.PRECIOUS: $(IR_OUT)/power/%.toml $(IR_OUT)/%.toml

# ------------------------------------------------------------------------------
# Every offset of IR_COPIES by IR_ROWS
# ------------------------------------------------------------------------------
# Offsets with the same feed points run once, and one without a feed point on
# a net does not run: the table reports it.
ir-offsets: $(foreach name,$(IR_NAMES),$(IR_OUT)/$(name).toml)
	+runs=$$(python3 scripts/ir_offsets.py plan --def $(IR_DEF) --out $(IR_OUT) $(IR_PITCH) $(IR_NAMES)); \
	if [ -n "$$runs" ]; then \
	    $(MAKE) --no-print-directory -j$(words $(IR_SLOTS)) $$(printf '$(IR_OUT)/%s/report.json ' $$runs); \
	fi
	$(MAKE) --no-print-directory ir-offsets-table

ir-offsets-table:
	$(IR_TABLE) > $(IR_OUT)/table.txt; status=$$?; cat $(IR_OUT)/table.txt; exit $$status

# ------------------------------------------------------------------------------
# Rows at copy 0, then every copy at the worst row of each net
# ------------------------------------------------------------------------------
# The worst rows of VDD and VSS differ where a row swaps the checkerboard, so
# both are run.
ir-offsets-staged:
	-$(MAKE) --no-print-directory ir-offsets IR_COPIES=0 IR_ROWS="$(IR_ROWS)"
	vdd=$$(python3 scripts/ir_offsets.py worst --copy 0 --net VDD --def $(IR_DEF) --out $(IR_OUT) $(IR_PITCH)) && \
	vss=$$(python3 scripts/ir_offsets.py worst --copy 0 --net VSS --def $(IR_DEF) --out $(IR_OUT) $(IR_PITCH)) && \
	$(MAKE) --no-print-directory ir-offsets IR_COPIES="$(IR_COPIES)" \
	    IR_ROWS="$$(printf '%s\n' $${vdd#* } $${vss#* } | sort -u | tr '\n' ' ')"

# The feed points of the worst offset, for the level's committed power include
ir-offsets-worst:
	worst=$$(python3 scripts/ir_offsets.py worst --def $(IR_DEF) --out $(IR_OUT) $(IR_PITCH)) && \
	python3 scripts/bump_sources.py --def $(IR_DEF) --level $(IR_LEVEL) $(IR_PITCH) \
	    --copy $${worst% *} --row $${worst#* } --worst --output $(IR_OUT)/$(IR_LEVEL).power.toml

# ------------------------------------------------------------------------------
# Feed points, configurations and runs
# ------------------------------------------------------------------------------
# A run is redone when the layout, the limits, the feed points or the
# configuration change. The layout is read, never made, from here. Each run
# keeps its report alone, since its folders take about 0.6 GB, and 48 runs
# filled the disk once.
$(IR_OUT)/inputs/layout.sha256: FORCE
	+$(call stamp,$(IR_DEF) $(filter-out $(IR_POWER),$(IR_INCLUDES)))

$(IR_OUT)/power/%.toml: $(IR_OUT)/inputs/layout.sha256 scripts/bump_sources.py
	@mkdir -p $(@D)
	python3 scripts/bump_sources.py --def $(IR_DEF) --level $(IR_LEVEL) $(IR_PITCH) \
	    --copy $(subst copy,,$(word 1,$(subst -, ,$*))) --row $(subst row,,$(word 2,$(subst -, ,$*))) \
	    --output $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(IR_OUT)/%.toml: $(IR_CONFIG) $(IR_OUT)/power/%.toml
	test "$$(grep -c '"$(IR_POWER)"' $(IR_CONFIG))" -eq 1
	sed 's|"$(IR_POWER)"|"$(IR_OUT)/power/$*.toml"|' $(IR_CONFIG) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(IR_OUT)/%/report.json: $(IR_OUT)/%.toml $(IR_OUT)/inputs/layout.sha256
	@mkdir -p $(IR_LOCKS)
	@while :; do \
	    for cpus in $(IR_SLOTS); do \
	        exec 9> $(IR_LOCKS)/$$cpus; \
	        flock -n 9 && break 2; \
	    done; \
	    sleep 10; \
	done; \
	while [ $$(awk '/^MemAvailable/ { print $$2 }' /proc/meminfo) -lt $(IR_FREE_KB) ]; do sleep 30; done; \
	echo "$* on CPUs $$cpus"; \
	taskset -c $$cpus signoff run $< --only ir --out $(@D) > $(IR_OUT)/$*.log 2>&1; \
	echo "$* done: $$(tail -1 $(IR_OUT)/$*.log | cut -d " " -f 1-3)"; \
	find $(@D) -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
