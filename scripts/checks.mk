# =============================================================================
# checks.mk : the project's own sign-off checks
# =============================================================================

# The simulator's command lines stand in the tools folder.
ifndef SCAN_SIM_BUILD
include tools/sim.mk
endif

OWN_CHECK_THREADS := 4
CHECKS            := $(BUILD)/checks
OWN_CHECKS        := scan-shift reset-x flat-timing scan-capture clock-tree clock-polarity floorplan-targets path-classes views mutant-proofs gated-share ir-sources

# -----------------------------------------------------------------------------
# Layout stage
# -----------------------------------------------------------------------------
# The checks judge the routed layouts. Naming an earlier stage (such as
# CHECK_STAGE=5_place, or TOP_STAGE=6_cts alone) runs them on that stage's
# DEF instead, with a netlist written from it and parasitics estimated from
# placement.
CHECK_STAGE ?= final
BAND_STAGE  ?= $(CHECK_STAGE)
TOP_STAGE   ?= $(CHECK_STAGE)

level_stage   = $(if $(filter aln_band,$(1)),$(BAND_STAGE),$(TOP_STAGE))
level_routed  = $(filter final,$(call level_stage,$(1)))
level_def     = $(BUILD)/$(1)/$(call level_stage,$(1)).def
level_netlist = $(if $(call level_routed,$(1)),$(BUILD)/$(1)/final.v,$(CHECKS)/estimated/$(1).v)
level_spef    = $(if $(call level_routed,$(1)),$(BUILD)/$(1)/final.spef,$(CHECKS)/estimated/$(1).spef)
PARASITICS    = $(if $(filter-out final,$(BAND_STAGE) $(TOP_STAGE)),estimate-parasitics)

# -----------------------------------------------------------------------------
# Expected failure on a bad input
# -----------------------------------------------------------------------------
# $(1) check command, $(2) log, $(3) check name, $(4) text of the expected miss
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then cat $(2); echo "$(3): the check passed its bad input"; exit 1; fi
	@cat $(2)
	@grep -q '$(4)' $(2) || { echo "$(3): the check failed, but not with '$(4)'"; exit 1; }
	@echo "$(3): failed on its bad input, as it must"
endef

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
.PHONY: own-checks own-checks-bad
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	done; \
	exit $$status

own-checks-bad:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check-bad || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# 1 Scan shift through every chain
# -----------------------------------------------------------------------------
SCAN_LIBS  = $(call lib_files,TT)
SCAN_SHIFT = python3 scripts/scan_shift.py --band-netlist $(call level_netlist,aln_band) \
             --band-chains $(BAND)/scan_chains.txt --liberty $(SCAN_LIBS) \
             --build "$(SCAN_SIM_BUILD)" --run "$(SCAN_SIM_RUN)"

.PHONY: check-scan-shift check-scan-shift-band check-scan-shift-top check-scan-shift-bad
check-scan-shift: check-scan-shift-band check-scan-shift-top

check-scan-shift-band check-scan-shift-top check-scan-shift-bad: override THREADS = $(OWN_CHECK_THREADS)

check-scan-shift-band: $(PARASITICS)
	$(SCAN_SHIFT) --level aln_band --bench tb/scan/scan_shifter.sv tb/scan/scan_shift_band_tb.sv \
	  --work $(CHECKS)/scan_shift/aln_band

check-scan-shift-top: $(PARASITICS)
	$(SCAN_SHIFT) --level langur_aln --top-netlist $(call level_netlist,langur_aln) \
	  --top-chains $(TOP)/scan_chains.txt --model models/fakeram7_256x32.v models/fakeregfile_64x64.v \
	  --bench tb/scan/scan_shifter.sv tb/scan/scan_shift_top_tb.sv --work $(CHECKS)/scan_shift/langur_aln

SCAN_SHIFT_BAD = $(SCAN_SHIFT) --level aln_band --swap tests/cases/scan_shift_swapped_links.txt \
                 --bench tb/scan/scan_shifter.sv tb/scan/scan_shift_band_tb.sv --work $(CHECKS)/scan_shift_bad

check-scan-shift-bad: $(PARASITICS)
	$(call expect_failure,$(SCAN_SHIFT_BAD),$(CHECKS)/scan_shift_bad.log,scan_shift,of 4 chains)

# -----------------------------------------------------------------------------
# 2 Four-state run through reset
# -----------------------------------------------------------------------------
RESET_X_RTL    = $(TOP_RTL) $(filter-out $(COMMON_RTL),$(BAND_RTL)) models/asap7_cells.v
RESET_X_SRAMS  = models/fakeram7_256x32.v models/fakeregfile_64x64.v
RESET_X_KIT    = $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
RESET_X        = python3 scripts/reset_x.py --bench tests/reset_x_tb.sv

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-bad
check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	$(RESET_X) --label rtl --source $(RESET_X_RTL) $(RESET_X_SRAMS) --simulator "$(RESET_X_SIM)" \
	  --work $(CHECKS)/reset_x/rtl

# The synthesized netlists run on the kit's cell models, without their
# specify blocks.
check-reset-x-netlist:
	$(RESET_X) --label netlist --kit-models $(RESET_X_KIT) --source $(BAND)/synth.v $(TOP)/synth.v $(RESET_X_SRAMS) \
	  --simulator "$(RESET_X_NETLIST_SIM)" --work $(CHECKS)/reset_x/netlist

RESET_X_BAD = $(RESET_X) --label rtl --source $(RESET_X_RTL) $(RESET_X_SRAMS) --simulator "$(RESET_X_SIM)" \
              --remove-reset tests/cases/reset_x_removed_reset.txt --work $(CHECKS)/reset_x_bad

check-reset-x-bad:
	$(call expect_failure,$(RESET_X_BAD),$(CHECKS)/reset_x_bad.log,reset_x,unknown after reset)

# -----------------------------------------------------------------------------
# Netlists and parasitics of unrouted stages
# -----------------------------------------------------------------------------
ESTIMATE = $(PNR) scripts/estimate_parasitics.tcl

# $(1) level, $(2) LEF files besides the cells'
define estimate_level
	DEF=$(call level_def,$(1)) LEFS="$(CELL_LEFS) $(2)" NETLIST=$(call level_netlist,$(1)) \
	  SPEF=$(call level_spef,$(1)) $(ESTIMATE) > $(CHECKS)/estimated/$(1).log 2>&1 \
	  || { tail -n 5 $(CHECKS)/estimated/$(1).log; exit 1; }
endef

.PHONY: estimate-parasitics
estimate-parasitics: override THREADS = $(OWN_CHECK_THREADS)
estimate-parasitics:
	mkdir -p $(CHECKS)/estimated
	$(if $(call level_routed,aln_band),,$(call estimate_level,aln_band,))
	$(if $(call level_routed,langur_aln),,$(call estimate_level,langur_aln,$(SRAM_LEFS) $(BAND)/views/aln_band.lef))

# -----------------------------------------------------------------------------
# 3 Flat timing and 4 clock insertion and skew
# -----------------------------------------------------------------------------
FLAT_INPUTS = TOP_NETLIST=$(call level_netlist,langur_aln) BAND_NETLIST=$(call level_netlist,aln_band) \
              TOP_SPEF=$(call level_spef,langur_aln) BAND_SPEF=$(call level_spef,aln_band)
SCENES      = $(FLAT_INPUTS) python3 scripts/scenes.py --timer "$(PNR)" --sdc 'constraints/langur_aln_{mode}.sdc'
FLAT_TIMING = $(SCENES) --check flat_timing --script scripts/flat_timing.tcl --corners SS TT FF
CLOCK_TREE  = $(SCENES) --check clock_tree --script scripts/clock_tree.tcl --corners SS TT FF

.PHONY: check-flat-timing check-flat-timing-bad check-scan-capture check-scan-capture-bad check-clock-tree check-clock-tree-bad
check-flat-timing check-flat-timing-bad check-scan-capture check-scan-capture-bad check-clock-tree check-clock-tree-bad: override THREADS = $(OWN_CHECK_THREADS)

check-flat-timing: $(PARASITICS)
	$(FLAT_TIMING) --modes full_rate reduced_rate scan_shift --out $(CHECKS)/flat_timing

FLAT_TIMING_BAD = $(FLAT_TIMING) --modes full_rate --extra-sdc tests/cases/flat_timing_uncertainty.sdc \
                  --out $(CHECKS)/flat_timing_bad

check-flat-timing-bad: $(PARASITICS)
	$(call expect_failure,$(FLAT_TIMING_BAD),$(CHECKS)/flat_timing_bad.log,flat_timing,negative slack)

# Scan capture is no sign-off mode, so it is timed here, flat, at the corners
# where its hold binds.
check-scan-capture: $(PARASITICS)
	$(SCENES) --check scan_capture --script scripts/flat_timing.tcl --corners SS FF --modes scan_capture \
	  --out $(CHECKS)/scan_capture

SCAN_CAPTURE_BAD = $(SCENES) --check scan_capture --script scripts/flat_timing.tcl --corners FF --modes scan_capture \
                   --extra-sdc tests/cases/scan_capture_hold_uncertainty.sdc --out $(CHECKS)/scan_capture_bad

check-scan-capture-bad: $(PARASITICS)
	$(call expect_failure,$(SCAN_CAPTURE_BAD),$(CHECKS)/scan_capture_bad.log,scan_capture,negative slack)

# The inverter count from each clock root to every sink of the routed
# layouts, which the flow's tree and finish stages check too.
CLOCK_POLARITY     = $(PNR) scripts/clock_polarity.tcl
CLOCK_POLARITY_BAD = DB=$(BAND)/final.odb EXTRA_INVERTER='u_fifo.read_ptr[1]$$_DFF_P_' $(CLOCK_POLARITY)

.PHONY: check-clock-polarity check-clock-polarity-bad
check-clock-polarity check-clock-polarity-bad: override THREADS = $(OWN_CHECK_THREADS)
check-clock-polarity: $(BAND)/final.odb $(TOP)/final.odb
	@mkdir -p $(CHECKS)
	@status=0; \
	for level in $(BAND) $(TOP); do \
	  DB=$$level/final.odb $(CLOCK_POLARITY) > $(CHECKS)/clock_polarity_$$(basename $$level).log 2>&1 || status=1; \
	  grep '^clock_polarity' $(CHECKS)/clock_polarity_$$(basename $$level).log || status=1; \
	done; \
	exit $$status

check-clock-polarity-bad: $(BAND)/final.odb
	$(call expect_failure,$(CLOCK_POLARITY_BAD),$(CHECKS)/clock_polarity_bad.log,clock_polarity,take the inverted clock)

check-clock-tree: $(PARASITICS)
	$(CLOCK_TREE) --modes full_rate reduced_rate --out $(CHECKS)/clock_tree

CLOCK_TREE_BAD = $(CLOCK_TREE) --modes full_rate --extra-sdc tests/cases/clock_tree_slow_cells.sdc \
                 --out $(CHECKS)/clock_tree_bad

check-clock-tree-bad: $(PARASITICS)
	$(call expect_failure,$(CLOCK_TREE_BAD),$(CHECKS)/clock_tree_bad.log,clock_tree,over limit)

# Worst flat path of each class with its place on the layout, the SRAMs'
# typical-view share and the clock-gating checks, in both functional modes.
PATH_CLASSES = $(SCENES) --check path_classes --script scripts/path_classes.tcl --corners SS FF \
               --modes full_rate reduced_rate

.PHONY: check-path-classes check-path-classes-bad
check-path-classes check-path-classes-bad: override THREADS = $(OWN_CHECK_THREADS)
check-path-classes: $(PARASITICS)
	$(PATH_CLASSES) --out $(CHECKS)/path_classes
	python3 scripts/path_table.py --reports $(CHECKS)/path_classes --top-def $(call level_def,langur_aln) \
	  --band-def $(call level_def,aln_band) --out $(CHECKS)/path_classes/table.txt

check-path-classes-bad: $(PARASITICS)
	$(call expect_failure,$(PATH_CLASSES) --extra-sdc tests/cases/flat_timing_uncertainty.sdc --out $(CHECKS)/path_classes_bad,$(CHECKS)/path_classes_bad.log,path_classes,negative slack)

# -----------------------------------------------------------------------------
# 5 SLVT share, utilization and channels
# -----------------------------------------------------------------------------
FLOORPLAN_TARGETS = python3 scripts/floorplan_targets.py $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef))

.PHONY: check-floorplan-targets check-floorplan-targets-bad
check-floorplan-targets:
	$(FLOORPLAN_TARGETS) --lef $(BAND)/views/aln_band.lef \
	  --def aln_band=$(call level_def,aln_band) --def langur_aln=$(call level_def,langur_aln) \
	  --report $(CHECKS)/floorplan_targets.txt

FLOORPLAN_TARGETS_BAD = $(FLOORPLAN_TARGETS) --lef tests/cases/floorplan_targets_band.lef \
                        --def langur_aln=tests/cases/floorplan_targets_bad.def \
                        --report $(CHECKS)/floorplan_targets_bad.txt

# A partition whose cells fill 60% of its rows lies above the band.
FLOORPLAN_TARGETS_FULL = $(FLOORPLAN_TARGETS) --def aln_band=tests/cases/floorplan_targets_full.def \
                         --report $(CHECKS)/floorplan_targets_full.txt

check-floorplan-targets-bad:
	$(call expect_failure,$(FLOORPLAN_TARGETS_BAD),$(CHECKS)/floorplan_targets_bad.log,floorplan_targets,misses)
	$(call expect_failure,$(FLOORPLAN_TARGETS_FULL),$(CHECKS)/floorplan_targets_full.log,floorplan_targets,aln_band utilization 60.0%)

# -----------------------------------------------------------------------------
# 6 Flip-flops behind clock gates
# -----------------------------------------------------------------------------
# The share of each level's flip-flops behind a clock gate, from the routed
# netlist, and every ungated bank of eight or more flip-flops with its
# reason. The bad input gives the reasons without the Farrow lanes'.
GATED_SHARE = python3 scripts/gated_share.py --lefs $(CELL_LEFS) $(SRAM_LEFS) $(BAND)/views/aln_band.lef \
              --reasons scripts/ungated_banks.txt

.PHONY: check-gated-share check-gated-share-bad
check-gated-share:
	mkdir -p $(CHECKS)/gated_share
	@status=0; \
	for level in aln_band langur_aln; do \
	  netlist=$(BUILD)/$$level/final.v; \
	  $(GATED_SHARE) --level $$level --netlist $$netlist --out $(CHECKS)/gated_share/$$level.txt || status=1; \
	done; \
	exit $$status

check-gated-share-bad:
	mkdir -p $(CHECKS)/gated_share_bad
	grep -v 'u_farrow' scripts/ungated_banks.txt > $(CHECKS)/gated_share_bad/reasons.txt
	$(call expect_failure,python3 scripts/gated_share.py --lefs $(CELL_LEFS) $(SRAM_LEFS) --reasons $(CHECKS)/gated_share_bad/reasons.txt --level aln_band --netlist $(BAND)/final.v --out $(CHECKS)/gated_share_bad/aln_band.txt,$(CHECKS)/gated_share_bad.log,gated_share,has no reason)

# -----------------------------------------------------------------------------
# Power table
# -----------------------------------------------------------------------------
# Sign-off's power of both levels against an earlier layout's, which
# POWER_BEFORE names as the partition's and the top's sign-off folders.
.PHONY: power-table
power-table:
	@test -n "$(POWER_BEFORE)" || { echo "power-table: give POWER_BEFORE='BAND_FOLDER TOP_FOLDER'"; exit 1; }
	python3 scripts/power_table.py --before $(POWER_BEFORE) --after $(BUILD)/signoff/aln_band $(BUILD)/signoff/langur_aln

# -----------------------------------------------------------------------------
# Growth from synthesis to layout
# -----------------------------------------------------------------------------
# Cells and area that the layout added to each level's synthesized netlist,
# by kind, and the hold cells by class of path and clock branches. The hold
# paths are read one mode and corner a session.
GROWTH_MODES   = full_rate scan_shift scan_capture
GROWTH_CORNERS := FF SS
GROWTH_TABLE = python3 scripts/growth_table.py $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef)) \
               --block fakeregfile_64x64 --block fakeram7_256x32 --block aln_band

# $(1) level, $(2) build folder, $(3) Liberty beside the cells', $(4) corner
define growth_hold
	@pids=""; \
	for mode in $(GROWTH_MODES); do \
	  DB=$(2)/final.odb SPEF=$(2)/final.spef SDC=constraints/$(1)_$$mode.sdc EXTRA_LIBS="$(3)" CORNER=$(4) \
	    OUT=$(CHECKS)/growth/$(1)_$${mode}_$(4).tsv $(PNR) scripts/growth_hold.tcl > $(CHECKS)/growth/$(1)_$${mode}_$(4).log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(GROWTH_MODES); do grep '^growth_hold' $(CHECKS)/growth/$(1)_$${mode}_$(4).log || status=1; done; \
	exit $$status
endef
growth_records = $(foreach mode,$(GROWTH_MODES),$(foreach corner,$(GROWTH_CORNERS),--hold $(mode):$(corner)=$(CHECKS)/growth/$(1)_$(mode)_$(corner).tsv))

.PHONY: growth-table growth-table-bad
growth-table growth-table-bad: override THREADS = $(OWN_CHECK_THREADS)
growth-table: $(BAND)/final.odb $(TOP)/final.odb
	mkdir -p $(CHECKS)/growth
	$(call growth_hold,aln_band,$(BAND),,FF)
	$(call growth_hold,aln_band,$(BAND),,SS)
	$(call growth_hold,langur_aln,$(TOP),$(SRAM_LIBS) $(BAND)/views/aln_band_FF.lib,FF)
	$(call growth_hold,langur_aln,$(TOP),$(SRAM_LIBS) $(BAND)/views/aln_band_SS.lib,SS)
	$(GROWTH_TABLE) --level aln_band --synth $(BAND)/synth.v --final $(BAND)/final.v \
	  $(call growth_records,aln_band) --report $(CHECKS)/growth/aln_band.txt
	$(GROWTH_TABLE) --lef $(BAND)/views/aln_band.lef --level langur_aln --synth $(TOP)/synth.v --final $(TOP)/final.v \
	  $(call growth_records,langur_aln) --report $(CHECKS)/growth/langur_aln.txt

# The bad input adds a cell that no step of the flow names so.
growth-table-bad:
	$(call expect_failure,$(GROWTH_TABLE) --level aln_band --synth tests/cases/growth_synth.v --final tests/cases/growth_unknown_cell.v --report $(CHECKS)/growth_bad/aln_band.txt,$(CHECKS)/growth_bad.log,growth_table,fit no kind)

# -----------------------------------------------------------------------------
# Partition feed points against the top's layout
# -----------------------------------------------------------------------------
# The partition's sign-off takes its IR-drop feed points from a committed
# copy, which must equal the points of the top built here.
# Comment lines are left out of the comparison.
IR_SOURCES_CHECK = bash -c 'diff <(grep -v "^\#" "$$0") <(grep -v "^\#" "$$1") > /dev/null \
                   || { echo "ir_sources: $$1 differs from the points of the built layout"; exit 1; }; \
                   echo "ir_sources: $$1 equals the points of the built layout"' $(BAND)/ir_sources.toml

.PHONY: check-ir-sources check-ir-sources-bad
check-ir-sources: $(BAND)/ir_sources.toml
	@$(IR_SOURCES_CHECK) $(IR_SOURCES)

check-ir-sources-bad: $(BAND)/ir_sources.toml
	$(call expect_failure,$(IR_SOURCES_CHECK) tests/cases/ir_sources_moved.toml,$(CHECKS)/ir_sources_bad.log,ir_sources,differs)
