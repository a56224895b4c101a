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

SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL
FLOW_COMMON    := flow/settings.tcl flow/load.tcl flow/checks.tcl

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
# Band partition
# -----------------------------------------------------------------------------
BAND_ENV = OUT=$(BAND) SDC=$(BAND_SDC) NETLIST=$(BAND)/synth.v EXTRA_LEFS="$(SRAM_LEFS)" \
           SCAN_CHAINS=$(BAND)/scan_chains.txt TOP_NETLIST=$(TOP)/sizing/synth.v

$(BAND)/stamps/synth: $(BAND_RTL) $(BAND_SDC) tools/synth.tcl FORCE
	$(call stamp,$(BAND_RTL) $(BAND_SDC) tools/synth.tcl,$(SYNTH) $(SS_LIBS) $(SYNTH_DONT_USE))

$(BAND)/synth.v: $(BAND)/stamps/synth
	rm -rf $(BAND)/synth && mkdir -p $(BAND)/synth $(BAND)/reports
	printf '%s\n' $(BAND_RTL) > $(BAND)/synth/files.f
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTH) aln_band $(BAND)/synth/files.f $(BAND_SDC) $(BAND)/synth 2>&1 | tee $(BAND)/reports/synth.log
	cp $(BAND)/synth/synth.v $@

$(BAND)/stamps/floorplan: $(BAND)/synth.v $(TOP)/sizing/synth.v FORCE
	$(call stamp,$(BAND)/synth.v $(TOP)/sizing/synth.v $(BAND_SDC) $(FLOW_COMMON) flow/aln_band/floorplan.tcl flow/scan/swap.tcl,$(PNR))
$(BAND)/2_floorplan.odb: $(BAND)/stamps/floorplan
	$(BAND_ENV) $(PNR) flow/aln_band/floorplan.tcl 2>&1 | tee $(BAND)/reports/floorplan.log

$(BAND)/stamps/power: $(BAND)/2_floorplan.odb FORCE
	$(call stamp,$(BAND)/2_floorplan.odb $(FLOW_COMMON) flow/aln_band/power.tcl,$(PNR))
$(BAND)/3_power.odb: $(BAND)/stamps/power
	$(BAND_ENV) $(PNR) flow/aln_band/power.tcl 2>&1 | tee $(BAND)/reports/power.log

$(BAND)/stamps/global_place: $(BAND)/3_power.odb FORCE
	$(call stamp,$(BAND)/3_power.odb $(FLOW_COMMON) flow/aln_band/global_place.tcl flow/scan/stitch.tcl flow/report_floorplan.tcl,$(PNR))
$(BAND)/4_global_place.odb: $(BAND)/stamps/global_place
	$(BAND_ENV) $(PNR) flow/aln_band/global_place.tcl 2>&1 | tee $(BAND)/reports/global_place.log

$(BAND)/stamps/detail_place: $(BAND)/4_global_place.odb FORCE
	$(call stamp,$(BAND)/4_global_place.odb $(FLOW_COMMON) flow/aln_band/detail_place.tcl flow/report_timing.tcl flow/report_floorplan.tcl,$(PNR))
$(BAND)/5_place.odb: $(BAND)/stamps/detail_place
	$(BAND_ENV) $(PNR) flow/aln_band/detail_place.tcl 2>&1 | tee $(BAND)/reports/detail_place.log

.PHONY: synth-band floorplan-band ci-band place-band
synth-band:     $(BAND)/synth.v
floorplan-band: $(BAND)/3_power.odb
ci-band:        $(BAND)/4_global_place.odb
place-band:     $(BAND)/5_place.odb

# -----------------------------------------------------------------------------
# Top sizing netlist
# -----------------------------------------------------------------------------
# The partitions' width follows from the top's area too, so the top is first
# synthesized with the partitions as empty boxes, before any view exists.
$(TOP)/stamps/sizing: $(TOP_RTL) rtl/band/aln_band.sv $(TOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$(TOP_RTL) rtl/band/aln_band.sv $(TOP_SDC) tools/synth.tcl,$(SYNTH) $(SS_LIBS) $(SYNTH_DONT_USE))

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
$(BAND)/stamps/views: $(BAND)/5_place.odb FORCE
	$(call stamp,$(BAND)/5_place.odb $(BAND_SDC) $(FLOW_COMMON) flow/aln_band/views.tcl,$(PNR))
$(BAND)/views/aln_band.lef: $(BAND)/stamps/views
	mkdir -p $(BAND)/views
	for corner in SS TT FF; do \
	  $(BAND_ENV) CORNER=$$corner $(PNR) flow/aln_band/views.tcl 2>&1 | tee $(BAND)/reports/views_$$corner.log || exit 1; \
	done

.PHONY: views-band
views-band: $(BAND)/views/aln_band.lef

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
BAND_VIEWS = $(BAND)/views/aln_band.lef $(BAND)/views/aln_band_SS.lib
TOP_ENV = OUT=$(TOP) SDC=$(TOP_SDC) NETLIST=$(TOP)/synth.v SCAN_CHAINS=$(TOP)/scan_chains.txt \
          EXTRA_LEFS="$(SRAM_LEFS) $(BAND)/views/aln_band.lef" EXTRA_LIBS="$(SRAM_LIBS) $(BAND)/views/aln_band_SS.lib"

$(TOP)/stamps/synth: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(BAND)/views/aln_band.lef FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(BAND_VIEWS),$(SYNTH) $(SS_LIBS) $(SYNTH_DONT_USE))

$(TOP)/synth.v: $(TOP)/stamps/synth
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth $(TOP)/reports
	printf '%s\n' $(TOP_RTL) > $(TOP)/synth/files.f
	SYNTH_LIBS="$(SS_LIBS) $(SRAM_LIBS) $(BAND)/views/aln_band_SS.lib" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BAND)/views/aln_band.lef" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOX="aln_band" \
	  $(SYNTH) langur_aln $(TOP)/synth/files.f $(TOP_SDC) $(TOP)/synth 2>&1 | tee $(TOP)/reports/synth.log
	cp $(TOP)/synth/synth.v $@

$(TOP)/stamps/floorplan: $(TOP)/synth.v FORCE
	$(call stamp,$(TOP)/synth.v $(TOP_SDC) $(BAND_VIEWS) $(FLOW_COMMON) flow/langur_aln/floorplan.tcl flow/scan/swap.tcl,$(PNR))
$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(TOP_ENV) $(PNR) flow/langur_aln/floorplan.tcl 2>&1 | tee $(TOP)/reports/floorplan.log

$(TOP)/stamps/power: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$(TOP)/2_floorplan.odb $(FLOW_COMMON) flow/langur_aln/power.tcl,$(PNR))
$(TOP)/3_power.odb: $(TOP)/stamps/power
	$(TOP_ENV) $(PNR) flow/langur_aln/power.tcl 2>&1 | tee $(TOP)/reports/power.log

$(TOP)/stamps/global_place: $(TOP)/3_power.odb FORCE
	$(call stamp,$(TOP)/3_power.odb $(FLOW_COMMON) flow/langur_aln/global_place.tcl flow/scan/stitch.tcl flow/report_floorplan.tcl,$(PNR))
$(TOP)/4_global_place.odb: $(TOP)/stamps/global_place
	$(TOP_ENV) $(PNR) flow/langur_aln/global_place.tcl 2>&1 | tee $(TOP)/reports/global_place.log

$(TOP)/stamps/detail_place: $(TOP)/4_global_place.odb FORCE
	$(call stamp,$(TOP)/4_global_place.odb $(FLOW_COMMON) flow/langur_aln/detail_place.tcl flow/report_timing.tcl flow/report_floorplan.tcl,$(PNR))
$(TOP)/5_place.odb: $(TOP)/stamps/detail_place
	$(TOP_ENV) $(PNR) flow/langur_aln/detail_place.tcl 2>&1 | tee $(TOP)/reports/detail_place.log

.PHONY: synth-top floorplan-top place-top place
synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/3_power.odb
place-top:     $(TOP)/5_place.odb
place:         place-band place-top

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

picture: $(BAND)/5_place.odb $(TOP)/5_place.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEFS)" DEF=$(BAND)/5_place.def PNG=doc/images/aln_band.png RESOLUTION=0.12 \
	  openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BAND)/views/aln_band.lef" DEF=$(TOP)/5_place.def \
	  PNG=doc/images/langur_aln.png RESOLUTION=0.25 openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
.PHONY: ci
ci: ci-band check-floorplan equiv-band early-band

.PHONY: clean
clean:
	rm -rf $(BAND) $(TOP)
