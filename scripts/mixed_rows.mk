# ==============================================================================
# mixed_rows.mk : flat link timing of rows that mix two levels
# ==============================================================================

MIXED_BUILD := build/mixed-rows
MIXED_BAD   := tests/cases/mixed_rows_bad

MIXED_ECO3_VIEWS       ?= build/views-eco3
MIXED_DEEP_VIEWS       ?= build/views-deep
MIXED_COMPACT_VIEWS    ?= build/views-compact
MIXED_COMPACT_LP_VIEWS ?= build/views-compact-lp

MIXED_CORNERS := ss tt ff
MIXED_MACROS  := fakeram7_256x32 fakeram7_256x34 fakeram_256x64 fakeram_256x128

# Each order is pair:west level:west views:east level:east views.
# Since release 1.7 a slot of release 1.0 or 1.1 takes ECO 3, timed beside
# the deep-list derivative as laid out again under the slew rule.
MIXED_ORDERS = eco3-deep:eco3:$(MIXED_ECO3_VIEWS):deep:$(MIXED_DEEP_VIEWS) \
               eco3-deep:deep:$(MIXED_DEEP_VIEWS):eco3:$(MIXED_ECO3_VIEWS) \
               compact-compact_lp:compact:$(MIXED_COMPACT_VIEWS):compact_lp:$(MIXED_COMPACT_LP_VIEWS) \
               compact-compact_lp:compact_lp:$(MIXED_COMPACT_LP_VIEWS):compact:$(MIXED_COMPACT_VIEWS)

# The faulty case loads the east flit output of the ECO 3 copy with 300 fF,
# which slows that link by nearly 600 ps at SS when the copy is west.
MIXED_BAD_VIEWS  := $(MIXED_BUILD)/bad/views-eco3
MIXED_BAD_PORT   := east_flit[0]
MIXED_BAD_LOAD   := 300
MIXED_BAD_ORDERS = eco3-deep:eco3:$(MIXED_BAD_VIEWS):deep:$(MIXED_DEEP_VIEWS) \
                   eco3-deep:deep:$(MIXED_DEEP_VIEWS):eco3:$(MIXED_BAD_VIEWS)

.PHONY: mixed-rows mixed-rows-bad

# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------
# The views folders are read as they are and never made from here, so they
# are no prerequisites. Each session times one corner of one order and writes
# into $(VIEWS), its folder of reports and logs.
define run_mixed_rows
mkdir -p $(VIEWS)/log && rm -f $(VIEWS)/mixed_rows.txt
export FLOW_MACROS="$(MIXED_MACROS)"; \
for order in $(1); do \
    IFS=: read -r pair west west_views east east_views <<< "$$order"; \
    for views in $$west_views $$east_views; do \
        test -f $$views/hbu.v -a -f $$views/hbu.spef || { echo "no hbu.v or hbu.spef in $$views"; exit 1; }; \
    done; \
    export MIXED_WEST_LEVEL=$$west MIXED_EAST_LEVEL=$$east MIXED_WEST_VIEWS=$$west_views \
        MIXED_EAST_VIEWS=$$east_views; \
    for corner in $(MIXED_CORNERS); do \
        rm -f $(VIEWS)/$$west-$$east/link_flat_$$corner.rpt; \
        $(call run_views,views_mixed,$$west-$${east}_$$corner,$$corner); \
    done; \
done
endef

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
# A link passes with all four slacks read from its reports and none negative.
# A line that is missing or holds no number fails it.
mixed_rows_awk = /^flit and valid / && NF == 6 { setup["flit", $$4] = $$5; hold["flit", $$4] = $$6 }; \
    /^credit / && NF == 4 { setup["credit", $$2] = $$3; hold["credit", $$2] = $$4 }; \
    function slack(table, key) { return (key in table) ? table[key] : "missing" }; \
    function row(link, name,   values, i, result) { \
        values[1] = slack(setup, link SUBSEP "ss"); values[2] = slack(hold, link SUBSEP "ss"); \
        values[3] = slack(hold, link SUBSEP "tt"); values[4] = slack(hold, link SUBSEP "ff"); \
        result = "pass"; \
        for (i = 1; i <= 4; i++) \
            if (values[i] !~ /^-?[0-9]+([.][0-9]+)?$$/ || values[i] + 0 < 0) result = "FAIL"; \
        printf "%-19s %-11s %-11s %-15s %9s %9s %9s %9s  %s\n", pair, west, east, name, \
            values[1], values[2], values[3], values[4], result }; \
    END { row("flit", "flit and valid"); row("credit", "credit") }

# $(1) is the folder of the reports and $(2) the orders. The table goes to
# $(1)/mixed_rows.txt, and the command fails unless every link passes.
define mixed_rows_table
{ echo "Flat link timing at $(VIEW_PERIOD) ps, slack in ps"; \
  echo; \
  printf '%-19s %-11s %-11s %-15s %9s %9s %9s %9s  %s\n' Pair West East Link \
      "Setup SS" "Hold SS" "Hold TT" "Hold FF" Result; \
  for order in $(2); do \
      IFS=: read -r pair west west_views east east_views <<< "$$order"; \
      cat $(foreach corner,$(MIXED_CORNERS),$(1)/$$west-$$east/link_flat_$(corner).rpt) | \
          awk -v pair=$$pair -v west=$$west -v east=$$east '$(mixed_rows_awk)'; \
  done; \
  echo; \
  for order in $(2); do \
      IFS=: read -r pair west west_views east east_views <<< "$$order"; \
      printf '%-11s %s\n' $$west $$west_views; \
  done | sort -u; } > $(1)/mixed_rows.txt; \
expected=$$(( 2 * $(words $(2)) )); \
passed=$$(grep -c ' pass$$' $(1)/mixed_rows.txt); \
if test $$passed -eq $$expected; then verdict=PASS; else verdict=FAIL; fi; \
echo "mixed rows: $$verdict, $$passed of $$expected links pass" >> $(1)/mixed_rows.txt; \
cat $(1)/mixed_rows.txt; \
test $$verdict = PASS
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
mixed-rows: VIEWS = $(MIXED_BUILD)
mixed-rows:
	$(call run_mixed_rows,$(MIXED_ORDERS))
	@$(call mixed_rows_table,$(MIXED_BUILD),$(MIXED_ORDERS))

# The ECO 3 copy of the faulty case takes its netlist from its views and
# the planted parasitics from the build folder.
mixed-rows-bad: VIEWS = $(MIXED_BUILD)/bad
mixed-rows-bad:
	mkdir -p $(MIXED_BAD_VIEWS)
	ln -sf $(abspath $(MIXED_ECO3_VIEWS))/hbu.v $(MIXED_BAD_VIEWS)/hbu.v
	python3 $(MIXED_BAD)/plant_load.py $(MIXED_ECO3_VIEWS)/hbu.spef $(MIXED_BAD_VIEWS)/hbu.spef \
	    --port '$(MIXED_BAD_PORT)' --load-ff $(MIXED_BAD_LOAD)
	$(call run_mixed_rows,$(MIXED_BAD_ORDERS))
	@$(call expect_failure,( $(call mixed_rows_table,$(MIXED_BUILD)/bad,$(MIXED_BAD_ORDERS)) ),$\
	    $(MIXED_BUILD)/bad/mixed_rows.txt,$(MIXED_BAD)/expected.txt)
