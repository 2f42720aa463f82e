# ==============================================================================
# handoff.mk : hand-off views of the block for chip integration
# ==============================================================================

VIEWS        ?= build/views
VIEW_CORNERS := ss tt ff

# The views are timed at the clock period of the functional constraints, in ps.
VIEW_PERIOD ?= $(shell tclsh flow/views_period.tcl $(SDC_FUNC))

include tools/handoff.mk

.PHONY: views handoff

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
TIMING_VIEWS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/hbu_$(corner).lib)
ABSTRACT_VIEWS := $(VIEWS)/hbu.lef $(VIEWS)/hbu.v $(VIEWS)/hbu_pg.v $(VIEWS)/hbu.sdc
LAYOUT_VIEWS   := $(VIEWS)/hbu.gds $(VIEWS)/hbu.spef
HANDOFF_VIEWS  := $(LAYOUT_VIEWS) $(ABSTRACT_VIEWS) $(TIMING_VIEWS)

views: $(HANDOFF_VIEWS) $(VIEWS)/log/link.rpt $(VIEWS)/log/link_flat.rpt

$(VIEWS)/log:
	mkdir -p $@

$(VIEWS)/hbu_%.lib: $(BUILD)/6_final.odb $(BUILD)/6_final.spef constraints/hbu_views.sdc $(SDC_FUNC) \
                    flow/views_timing.tcl flow/views_period.tcl | $(VIEWS)/log
	$(call run_views,views_timing,hbu_$*,$*)

$(ABSTRACT_VIEWS) &: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_ALL) flow/views_abstract.tcl | $(VIEWS)/log
	$(call run_views,views_abstract,abstract)

$(VIEWS)/hbu.gds: $(BUILD)/6_final.gds | $(VIEWS)/log
	cp $< $@

$(VIEWS)/hbu.spef: $(BUILD)/6_final.spef | $(VIEWS)/log
	cp $< $@

# ------------------------------------------------------------------------------
# Link between two abutted copies
# ------------------------------------------------------------------------------
# The models are timed as the top will see them, and the netlist with its
# parasitics flat, to compare the two.
$(VIEWS)/log/link.rpt $(VIEWS)/log/hbu_pair.v &: $(TIMING_VIEWS) $(SDC_FUNC) flow/views_link.tcl flow/link_report.tcl
	$(call run_views,views_link,link)
	head -3 $(VIEWS)/log/link.rpt

$(VIEWS)/log/link_flat.rpt: $(VIEWS)/log/hbu_pair.v $(VIEWS)/hbu.v $(VIEWS)/hbu.spef $(SDC_FUNC) \
                            flow/views_flat.tcl flow/link_report.tcl
	$(call run_views,views_flat,link_flat)
	head -3 $@

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
handoff: views $(VIEWS)/manifest.txt
	cat $(VIEWS)/manifest.txt

$(VIEWS)/manifest.txt: $(HANDOFF_VIEWS)
	{ echo "source  $$(git describe --always --dirty)"; \
	  echo "layout  $(BUILD)/6_final.def $$(sha256sum $(BUILD)/6_final.def | cut -d' ' -f1)"; \
	  echo; \
	  for file in $(notdir $^); do \
	      printf '%-14s %10s  %s\n' $$file $$(stat -c %s $(VIEWS)/$$file) \
	          $$(sha256sum $(VIEWS)/$$file | cut -d' ' -f1); \
	  done; } > $@
