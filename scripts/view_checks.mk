# =============================================================================
# view_checks.mk : top hand-off views against layout and flat timing
# =============================================================================

VIEW_DIR     ?= $(BUILD)/handoff/langur_aln
VIEW_CHECKS  ?= $(CHECKS)/views
VIEW_CORNERS := SS TT FF

# -----------------------------------------------------------------------------
# Abstract pins against the merged layout
# -----------------------------------------------------------------------------
VIEW_PINS = python3 scripts/view_pins.py --lef $(VIEW_DIR)/langur_aln.lef --gds $(VIEW_DIR)/langur_aln.gds \
            --cell langur_aln --technology $(LAYER_TECH)

.PHONY: check-view-pins check-view-pins-bad
check-view-pins: $(VIEW_DIR)/langur_aln.lef $(VIEW_DIR)/langur_aln.gds
	$(VIEW_PINS) --report $(VIEW_CHECKS)/pins.txt

check-view-pins-bad: $(VIEW_DIR)/langur_aln.lef $(VIEW_DIR)/langur_aln.gds
	$(call expect_failure,$(VIEW_PINS) --edit tests/cases/view_pins_changed.txt --report $(VIEW_CHECKS)/pins_bad.txt,$(VIEW_CHECKS)/pins_bad.log,view_pins,MISMATCH)

# -----------------------------------------------------------------------------
# Timing view arcs against flat timing
# -----------------------------------------------------------------------------
# The views are written in the full-rate mode, so the flat figures are too,
# with the ports left ideal as in the view writer's session.
VIEW_FLAT  = $(VIEW_CHECKS)/flat
VIEW_PORTS = pt_in_* pt_out_* adc_data_* adc_valid_* aln_data_* aln_valid_* s_axi_*

$(VIEW_FLAT)/summary.txt: override THREADS = $(OWN_CHECK_THREADS)
$(VIEW_FLAT)/summary.txt: $(PARASITICS) scripts/view_timing_flat.tcl scripts/flat_design.tcl scripts/scenes.py $(TOP_CONSTRAINTS) \
                          $(wildcard $(foreach level,aln_band langur_aln,$(call level_netlist,$(level)) $(call level_spef,$(level))))
	PORTS="$(VIEW_PORTS)" $(SCENES) --check view_timing_flat --script scripts/view_timing_flat.tcl \
	  --modes full_rate --corners $(VIEW_CORNERS) --out $(VIEW_FLAT)

# The view's delay arcs get the project's cell OCV, which the timer applies to
# them as to any cell, and its output load. Arcs within 5% of the flat figure
# or 10 ps pass: 5% covers the second table interpolation of the view over
# the partitions' own views, and 10 ps (about 1% of the core period) keeps
# near-zero setup and hold values from failing on rounding.
VIEW_LOAD  := $(shell awk '$$1 == "set_load" {print $$2}' constraints/margins.sdc)
VIEW_LATE  := $(shell awk '$$1 == "set_timing_derate" && $$2 == "-late" && $$4 == "-cell_delay" && NF == 4 {print $$3}' constraints/margins.sdc)
VIEW_EARLY := $(shell awk '$$1 == "set_timing_derate" && $$2 == "-early" && $$4 == "-cell_delay" && NF == 4 {print $$3}' constraints/margins.sdc)

# aclk is the core clock gated on-block, so its arcs stand under clk_fast.
VIEW_TIMING = python3 scripts/view_timing.py --cell langur_aln --load $(VIEW_LOAD) \
              --late-derate $(VIEW_LATE) --early-derate $(VIEW_EARLY) --relative 0.05 --absolute 10.0 \
              --clock-port aclk=clk_fast \
              $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEW_DIR)/langur_aln_$(corner).lib $(VIEW_FLAT)/full_rate_$(corner).rpt)

.PHONY: check-view-timing check-view-timing-bad
check-view-timing: $(VIEW_FLAT)/summary.txt $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/langur_aln_$(corner).lib)
	$(VIEW_TIMING) --report $(VIEW_CHECKS)/timing.txt

# One late output arc is scaled in a copy of every corner's view.
check-view-timing-bad: $(VIEW_FLAT)/summary.txt $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/langur_aln_$(corner).lib)
	$(call expect_failure,$(VIEW_TIMING) --scaled-arc tests/cases/view_timing_scaled_arc.txt --report $(VIEW_CHECKS)/timing_bad/timing.txt,$(VIEW_CHECKS)/timing_bad.log,view_timing,differs by)

.PHONY: check-views check-views-bad
check-views:     check-view-pins check-view-timing
check-views-bad: check-view-pins-bad check-view-timing-bad
