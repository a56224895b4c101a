# =============================================================================
# Makefile : Langur-ALN implementation flow
# =============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD     := build
BAND      := $(BUILD)/aln_band
TOP       := $(BUILD)/langur_aln
FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

.DEFAULT_GOAL := place

include tools/tools.mk

empty :=
space := $(empty) $(empty)
comma := ,

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
COMMON_RTL := rtl/common/langur_pkg.sv $(filter-out rtl/common/langur_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
BAND_RTL   := $(COMMON_RTL) $(sort $(wildcard rtl/band/*.sv))
TOP_RTL    := $(COMMON_RTL) $(sort $(wildcard rtl/top/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
BAND_SDC   ?= constraints/aln_band_full_rate.sdc
TOP_SDC    ?= constraints/langur_aln_full_rate.sdc
# Hold is also repaired in the scan views, shift and capture.
BAND_HOLD_SDCS := constraints/aln_band_scan_shift.sdc constraints/aln_band_scan_capture.sdc
TOP_HOLD_SDCS  := constraints/langur_aln_scan_shift.sdc constraints/langur_aln_scan_capture.sdc
# The trim of hold cells on the routed layout times every mode that sign-off
# times.
BAND_MODE_SDCS := $(foreach mode,full_rate reduced_rate scan_shift scan_capture,constraints/aln_band_$(mode).sdc)
TOP_MODE_SDCS  := $(foreach mode,full_rate reduced_rate scan_shift scan_capture,constraints/langur_aln_$(mode).sdc)
BAND_CONSTRAINTS := $(sort $(wildcard constraints/aln_band_*.sdc)) constraints/margins.sdc
TOP_CONSTRAINTS  := $(sort $(wildcard constraints/langur_aln_*.sdc)) constraints/margins.sdc

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
VTS        := RVT LVT SLVT
lib_files   = $(foreach vt,$(VTS),$(foreach group,SEQ INVBUF AO OA SIMPLE,$(filter-out %250407.lib.gz,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*))))
SS_LIBS    := $(call lib_files,SS)
TECH_LEF   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS  := $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef
SRAM_LIBS  := $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib
CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_TECH := $(PLATFORM)/KLayout/asap7.lyt

SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL
FLOW_COMMON    := flow/settings.tcl flow/load.tcl flow/checks.tcl tools/pnr_hooks.tcl
CLOSING        := flow/settings.tcl flow/checks.tcl flow/settings_closing.tcl flow/closing.tcl flow/report_closing.tcl

# The SRAMs ship no layout, so they stay empty cells in the GDS and count as
# black boxes there.
GDS_EMPTY      := fake.*
MERGE_GDS       = klayout -zz -rd tech_file=$(LAYER_TECH) -rd allow_empty='$(GDS_EMPTY)' -r flow/merge_gds.py

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage depends on a stamp that holds the hash of its inputs and command.
# The stamp is rewritten only when that hash changes, so a new date alone
# never redoes a stage.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))'; cat $(1) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Routing stages of a level
# -----------------------------------------------------------------------------
# $(1) build folder, $(2) environment, $(3) constraints
define routing_stages
$(1)/stamps/global_route: $(1)/6_cts.odb FORCE
	$$(call stamp,$(1)/6_cts.odb $(3) $$(CLOSING) flow/global_route.tcl,$$(PNR_STAMP))
$(1)/7_global_route.odb: $(1)/stamps/global_route
	$(2) $$(PNR) flow/global_route.tcl 2>&1 | tee $(1)/reports/global_route.log

$(1)/stamps/detail_route: $(1)/7_global_route.odb FORCE
	$$(call stamp,$(1)/7_global_route.odb $(3) $$(CLOSING) flow/detail_route.tcl $(4),$$(PNR_STAMP))
$(1)/8_route.odb: $(1)/stamps/detail_route
	$(2) $$(PNR) flow/detail_route.tcl 2>&1 | tee $(1)/reports/detail_route.log

$(1)/stamps/trim: $(1)/8_route.odb FORCE
	$$(call stamp,$(1)/8_route.odb $(3) $$(CLOSING) flow/hold_trim.tcl,$$(PNR_STAMP))
$(1)/8_trim.odb: $(1)/stamps/trim
	$(2) $$(PNR) flow/hold_trim.tcl 2>&1 | tee $(1)/reports/trim.log

$(1)/stamps/eco: $(1)/8_trim.odb FORCE
	$$(call stamp,$(1)/8_trim.odb $(3) $$(CLOSING) flow/eco.tcl $(4),$$(PNR_STAMP))
$(1)/9_eco.odb: $(1)/stamps/eco
	$(2) $$(PNR) flow/eco.tcl 2>&1 | tee $(1)/reports/eco.log

$(1)/stamps/finish: $(1)/9_eco.odb FORCE
	$$(call stamp,$(1)/9_eco.odb $(3) $$(CLOSING) flow/finish.tcl,$$(PNR_STAMP))
$(1)/final.odb: $(1)/stamps/finish
	$(2) $$(PNR) flow/finish.tcl 2>&1 | tee $(1)/reports/finish.log
endef

# -----------------------------------------------------------------------------
# Band partition
# -----------------------------------------------------------------------------
BAND_ENV = OUT=$(BAND) SDC=$(BAND_SDC) NETLIST=$(BAND)/synth.v EXTRA_LEFS="$(SRAM_LEFS)" \
           SCAN_CHAINS=$(BAND)/scan_chains.txt TOP_NETLIST=$(TOP)/sizing/synth.v HOLD_SDCS="$(BAND_HOLD_SDCS)" \
           MODE_SDCS="$(BAND_MODE_SDCS)"

$(BAND)/stamps/synth: $(BAND_RTL) $(BAND_SDC) tools/synth.tcl FORCE
	$(call stamp,$(BAND_RTL) $(BAND_SDC) tools/synth.tcl,$(SYNTH_STAMP) $(SS_LIBS) $(SYNTH_DONT_USE))

$(BAND)/synth.v: $(BAND)/stamps/synth
	rm -rf $(BAND)/synth && mkdir -p $(BAND)/synth $(BAND)/reports
	printf '%s\n' $(BAND_RTL) > $(BAND)/synth/files.f
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTH) aln_band $(BAND)/synth/files.f $(BAND_SDC) $(BAND)/synth 2>&1 | tee $(BAND)/reports/synth.log
	cp $(BAND)/synth/synth.v $@

$(BAND)/stamps/floorplan: $(BAND)/synth.v $(TOP)/sizing/synth.v FORCE
	$(call stamp,$(BAND)/synth.v $(TOP)/sizing/synth.v $(BAND_SDC) $(FLOW_COMMON) flow/aln_band/floorplan.tcl flow/scan/swap.tcl,$(PNR_STAMP))
$(BAND)/2_floorplan.odb: $(BAND)/stamps/floorplan
	$(BAND_ENV) $(PNR) flow/aln_band/floorplan.tcl 2>&1 | tee $(BAND)/reports/floorplan.log

$(BAND)/stamps/power: $(BAND)/2_floorplan.odb FORCE
	$(call stamp,$(BAND)/2_floorplan.odb $(FLOW_COMMON) flow/aln_band/power.tcl,$(PNR_STAMP))
$(BAND)/3_power.odb: $(BAND)/stamps/power
	$(BAND_ENV) $(PNR) flow/aln_band/power.tcl 2>&1 | tee $(BAND)/reports/power.log

$(BAND)/stamps/global_place: $(BAND)/3_power.odb FORCE
	$(call stamp,$(BAND)/3_power.odb $(FLOW_COMMON) flow/aln_band/global_place.tcl flow/scan/stitch.tcl flow/report_floorplan.tcl,$(PNR_STAMP))
$(BAND)/4_global_place.odb: $(BAND)/stamps/global_place
	$(BAND_ENV) $(PNR) flow/aln_band/global_place.tcl 2>&1 | tee $(BAND)/reports/global_place.log

$(BAND)/stamps/detail_place: $(BAND)/4_global_place.odb FORCE
	$(call stamp,$(BAND)/4_global_place.odb $(FLOW_COMMON) flow/aln_band/detail_place.tcl flow/report_timing.tcl flow/report_floorplan.tcl,$(PNR_STAMP))
$(BAND)/5_place.odb: $(BAND)/stamps/detail_place
	$(BAND_ENV) $(PNR) flow/aln_band/detail_place.tcl 2>&1 | tee $(BAND)/reports/detail_place.log

$(BAND)/stamps/cts: $(BAND)/5_place.odb FORCE
	$(call stamp,$(BAND)/5_place.odb $(BAND_CONSTRAINTS) $(CLOSING) flow/aln_band/cts.tcl flow/scan/restitch.tcl,$(PNR_STAMP))
$(BAND)/6_cts.odb: $(BAND)/stamps/cts
	$(BAND_ENV) $(PNR) flow/aln_band/cts.tcl 2>&1 | tee $(BAND)/reports/cts.log

$(eval $(call routing_stages,$(BAND),$(BAND_ENV),$(BAND_CONSTRAINTS)))

$(BAND)/stamps/gds: $(BAND)/final.odb FORCE
	$(call stamp,$(BAND)/final.def flow/merge_gds.py,$(MERGE_GDS) $(CELL_GDS))
$(BAND)/final.gds: $(BAND)/stamps/gds
	$(MERGE_GDS) -rd def_file=$(BAND)/final.def -rd out_file=$@ \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" -rd gds_files="$(CELL_GDS)" 2>&1 | tee $(BAND)/reports/gds.log

.PHONY: synth-band floorplan-band ci-band place-band cts-band route-band
synth-band:     $(BAND)/synth.v
floorplan-band: $(BAND)/3_power.odb
ci-band:        $(BAND)/4_global_place.odb
place-band:     $(BAND)/5_place.odb
cts-band:       $(BAND)/6_cts.odb
route-band:     $(BAND)/final.gds

# -----------------------------------------------------------------------------
# Top sizing netlist
# -----------------------------------------------------------------------------
# The partitions' width follows from the top's area too, so the top is first
# synthesized with the partitions as empty boxes, before any view exists.
$(TOP)/stamps/sizing: $(TOP_RTL) rtl/band/aln_band.sv $(TOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$(TOP_RTL) rtl/band/aln_band.sv $(TOP_SDC) tools/synth.tcl,$(SYNTH_STAMP) $(SS_LIBS) $(SYNTH_DONT_USE))

$(TOP)/sizing/synth.v: $(TOP)/stamps/sizing
	rm -rf $(TOP)/sizing/run && mkdir -p $(TOP)/sizing/run $(TOP)/reports
	printf '%s\n' $(TOP_RTL) rtl/band/aln_band.sv > $(TOP)/sizing/run/files.f
	SYNTH_LIBS="$(SS_LIBS) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOX="aln_band" \
	  $(SYNTH) langur_aln $(TOP)/sizing/run/files.f $(TOP_SDC) $(TOP)/sizing/run 2>&1 | tee $(TOP)/reports/sizing.log
	cp $(TOP)/sizing/run/synth.v $@

# -----------------------------------------------------------------------------
# Band partition views for the top
# -----------------------------------------------------------------------------
# Each corner's view is written in a session of its own, from the routed
# layout and its extracted parasitics.
$(BAND)/stamps/views: $(BAND)/final.odb FORCE
	$(call stamp,$(BAND)/final.odb $(BAND_CONSTRAINTS) $(FLOW_COMMON) flow/aln_band/views.tcl,$(PNR_STAMP))
$(BAND)/views/aln_band.lef: $(BAND)/stamps/views
	mkdir -p $(BAND)/views
	for corner in SS TT FF; do \
	  $(BAND_ENV) CORNER=$$corner $(PNR) flow/aln_band/views.tcl 2>&1 | tee $(BAND)/reports/views_$$corner.log || exit 1; \
	done

.PHONY: views-band views
views-band: $(BAND)/views/aln_band.lef
views:      views-band

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
BAND_VIEWS = $(BAND)/views/aln_band.lef $(BAND)/views/aln_band_SS.lib
TOP_ENV = OUT=$(TOP) SDC=$(TOP_SDC) NETLIST=$(TOP)/synth.v SCAN_CHAINS=$(TOP)/scan_chains.txt \
          EXTRA_LEFS="$(SRAM_LEFS) $(BAND)/views/aln_band.lef" EXTRA_LIBS="$(SRAM_LIBS) $(BAND)/views/aln_band_SS.lib" \
          FAST_LIBS="$(SRAM_LIBS) $(BAND)/views/aln_band_FF.lib" HOLD_SDCS="$(TOP_HOLD_SDCS)" \
          MODE_SDCS="$(TOP_MODE_SDCS)"

$(TOP)/stamps/synth: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(BAND)/views/aln_band.lef FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(BAND_VIEWS),$(SYNTH_STAMP) $(SS_LIBS) $(SYNTH_DONT_USE))

$(TOP)/synth.v: $(TOP)/stamps/synth
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth $(TOP)/reports
	printf '%s\n' $(TOP_RTL) > $(TOP)/synth/files.f
	SYNTH_LIBS="$(SS_LIBS) $(SRAM_LIBS) $(BAND)/views/aln_band_SS.lib" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BAND)/views/aln_band.lef" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOX="aln_band" \
	  $(SYNTH) langur_aln $(TOP)/synth/files.f $(TOP_SDC) $(TOP)/synth 2>&1 | tee $(TOP)/reports/synth.log
	cp $(TOP)/synth/synth.v $@

$(TOP)/stamps/floorplan: $(TOP)/synth.v FORCE
	$(call stamp,$(TOP)/synth.v $(TOP_SDC) $(BAND_VIEWS) $(FLOW_COMMON) flow/langur_aln/floorplan.tcl flow/scan/swap.tcl,$(PNR_STAMP))
$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(TOP_ENV) $(PNR) flow/langur_aln/floorplan.tcl 2>&1 | tee $(TOP)/reports/floorplan.log

$(TOP)/stamps/power: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$(TOP)/2_floorplan.odb $(FLOW_COMMON) flow/langur_aln/power.tcl,$(PNR_STAMP))
$(TOP)/3_power.odb: $(TOP)/stamps/power
	$(TOP_ENV) $(PNR) flow/langur_aln/power.tcl 2>&1 | tee $(TOP)/reports/power.log

$(TOP)/stamps/global_place: $(TOP)/3_power.odb FORCE
	$(call stamp,$(TOP)/3_power.odb $(FLOW_COMMON) flow/langur_aln/global_place.tcl flow/scan/stitch.tcl flow/report_floorplan.tcl,$(PNR_STAMP))
$(TOP)/4_global_place.odb: $(TOP)/stamps/global_place
	$(TOP_ENV) $(PNR) flow/langur_aln/global_place.tcl 2>&1 | tee $(TOP)/reports/global_place.log

$(TOP)/stamps/detail_place: $(TOP)/4_global_place.odb FORCE
	$(call stamp,$(TOP)/4_global_place.odb $(FLOW_COMMON) flow/langur_aln/detail_place.tcl flow/report_timing.tcl flow/report_floorplan.tcl,$(PNR_STAMP))
$(TOP)/5_place.odb: $(TOP)/stamps/detail_place
	$(TOP_ENV) $(PNR) flow/langur_aln/detail_place.tcl 2>&1 | tee $(TOP)/reports/detail_place.log

$(TOP)/stamps/cts: $(TOP)/5_place.odb FORCE
	$(call stamp,$(TOP)/5_place.odb $(TOP_CONSTRAINTS) $(BAND)/views/aln_band_FF.lib $(CLOSING) flow/langur_aln/cts.tcl flow/scan/restitch.tcl,$(PNR_STAMP))
$(TOP)/6_cts.odb: $(TOP)/stamps/cts
	$(TOP_ENV) $(PNR) flow/langur_aln/cts.tcl 2>&1 | tee $(TOP)/reports/cts.log

$(eval $(call routing_stages,$(TOP),$(TOP_ENV),$(TOP_CONSTRAINTS),flow/langur_aln/clock_out_pair.tcl))

$(TOP)/stamps/gds: $(TOP)/final.odb $(BAND)/final.gds FORCE
	$(call stamp,$(TOP)/final.def $(BAND)/final.gds flow/merge_gds.py,$(MERGE_GDS) $(CELL_GDS))
$(TOP)/final.gds: $(TOP)/stamps/gds
	$(MERGE_GDS) -rd def_file=$(TOP)/final.def -rd out_file=$@ \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BAND)/views/aln_band.lef" \
	  -rd gds_files="$(CELL_GDS) $(BAND)/final.gds" 2>&1 | tee $(TOP)/reports/gds.log

# The partition's own drop is computed with its feed points where the top's
# M7 straps cross its M6 supply pins, as sign-off power sources. The points
# follow the top's placement, so sign-off reads a committed copy, and the
# own checks compare it with the points of the layout built.
IR_SOURCES := signoff/aln_band_ir_sources.toml
$(BAND)/ir_sources.toml: $(TOP)/5_place.odb flow/langur_aln/ir_sources.tcl
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BAND)/views/aln_band.lef" DEF=$(TOP)/5_place.def SOURCES=$@ \
	  openroad -no_init -no_splash -threads 1 -exit flow/langur_aln/ir_sources.tcl

.PHONY: synth-top floorplan-top place-top place cts-top route-top route ir-sources
ir-sources:    $(BAND)/ir_sources.toml
synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/3_power.odb
place-top:     $(TOP)/5_place.odb
place:         place-band place-top
cts-top:       $(TOP)/6_cts.odb
route-top:     $(TOP)/final.gds
route:         route-band route-top

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------
CHECK = openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-band check-floorplan-top check-floorplan-fails
check-floorplan-band: $(BAND)/4_global_place.odb
	LEVEL=aln_band DEF=$(BAND)/4_global_place.def LEFS="$(TECH_LEF) $(CELL_LEFS)" $(CHECK)

check-floorplan-top: $(TOP)/5_place.odb
	LEVEL=langur_aln DEF=$(TOP)/5_place.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BAND)/views/aln_band.lef" $(CHECK)

# The check must fail on the bad floorplan kept in tests/cases.
check-floorplan-fails:
	@if LEVEL=aln_band DEF=tests/cases/floorplan_bad.def LEFS="$(TECH_LEF) $(CELL_LEFS)" $(CHECK) > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep '^MISS' $(BUILD)/check_floorplan_bad.log; echo "check_floorplan failed the bad floorplan as expected"; \
	fi

check-floorplan: check-floorplan-band check-floorplan-fails

# -----------------------------------------------------------------------------
# Early sign-off and pictures
# -----------------------------------------------------------------------------
.PHONY: early early-band early-top picture
early-band: $(BAND)/5_place.odb
	signoff run -j $(THREADS) signoff/aln_band.toml --early $(BAND)/5_place.def --out $(BUILD)/signoff/aln_band.early

early-top: $(TOP)/5_place.odb
	signoff run -j $(THREADS) signoff/langur_aln.toml --early $(TOP)/5_place.def --out $(BUILD)/signoff/langur_aln.early

early: early-band early-top

# The top's early run in CI reads its sizing netlist, which exists before the
# partition is routed; the partition is then a box with ports and no arcs.
early-top-synth: $(TOP)/sizing/synth.v
	signoff run -j $(THREADS) signoff/langur_aln.toml --early $(TOP)/sizing/synth.v --out $(BUILD)/signoff/langur_aln.early_synth

picture: $(BAND)/final.odb $(TOP)/final.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEFS)" DEF=$(BAND)/final.def PNG=doc/images/aln_band.png RESOLUTION=0.25 \
	  openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BAND)/views/aln_band.lef" DEF=$(TOP)/final.def \
	  PNG=doc/images/langur_aln.png RESOLUTION=0.5 openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level is built to GDS, then judged whole, the partition first, since
# the top's run reads the partition's. The project's own checks and the rate
# switch run on the routed netlist with delays follow. Each part runs even
# when an earlier one fails, and any failure fails the target.
SIGNOFF_JOBS  ?= 4
# --record renews runs/signoff.csv, --release applies the release bars.
SIGNOFF_FLAGS ?=

-include scripts/checks.mk
-include scripts/view_checks.mk
-include scripts/rate_switch.mk
-include scripts/handoff.mk
-include scripts/mutant_proofs.mk

.PHONY: signoff signoff-band signoff-top
signoff-band: $(BAND)/final.gds
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/aln_band.toml

signoff-top: $(TOP)/final.gds
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/langur_aln.toml

signoff: route views
	status=0; \
	$(MAKE) --no-print-directory signoff-band || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory rate-switch-sdf || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
.PHONY: ci function-checks early-top-synth
function-checks:
	signoff run -j $(THREADS) signoff/langur_aln.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/langur_aln.function

ci: function-checks ci-band check-floorplan equiv-band early-band early-top-synth

.PHONY: clean
clean:
	rm -rf $(BAND) $(TOP)
