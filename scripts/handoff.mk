# =============================================================================
# handoff.mk : integration views of both routed levels
# =============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_CHECK   := $(BUILD)/checks/handoff_sdc
HANDOFF_BAND    := $(HANDOFF)/aln_band
HANDOFF_TOP     := $(HANDOFF)/langur_aln
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := full_rate reduced_rate scan_shift scan_capture
HANDOFF_BUSES   := adc_data aln_data pt_in_data pt_out_data

# The standalone constraints are written and read back by the timer that
# sign-off runs, so that the project's constraints pick the same reference
# registers as there.
HANDOFF_TIMER    = openroad -no_init -no_splash -threads 2 -exit
HANDOFF_RECORDER = openroad -no_init -no_splash -threads 4 -exit

# Every recipe's wall time is kept for the hand-off record, and each tool's
# output goes to a log, whose end is shown when the tool fails.
HANDOFF_TIMES  = $(HANDOFF_WORK)/times.txt
handoff_timed  = /usr/bin/time -a -o $(HANDOFF_TIMES) -f '$(1) %e s'
handoff_logged = > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }

# -----------------------------------------------------------------------------
# Routed levels
# -----------------------------------------------------------------------------
# A routed file is a prerequisite only while it is missing, so that a
# hand-off never rebuilds a layout that exists. Its content stamp redoes the
# views once the layout has changed.
handoff_missing = $(filter-out $(wildcard $(1)),$(1))

HANDOFF_BAND_ROUTED = $(BAND)/final.odb $(BAND)/final.def $(BAND)/final.gds $(BAND)/views/aln_band.lef \
                      $(foreach corner,$(HANDOFF_CORNERS),$(BAND)/views/aln_band_$(corner).lib)
HANDOFF_TOP_ROUTED  = $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.gds

$(HANDOFF_WORK)/stamps/aln_band: FORCE | $(call handoff_missing,$(BAND)/final.odb $(BAND)/final.gds $(BAND)/views/aln_band.lef)
	@mkdir -p $(HANDOFF_WORK)/logs
	$(call stamp,$(HANDOFF_BAND_ROUTED),handoff)

$(HANDOFF_WORK)/stamps/langur_aln: FORCE | $(call handoff_missing,$(TOP)/final.odb $(TOP)/final.gds)
	@mkdir -p $(HANDOFF_WORK)/logs
	$(call stamp,$(HANDOFF_TOP_ROUTED),handoff)

# -----------------------------------------------------------------------------
# Views of either level
# -----------------------------------------------------------------------------
# $(1) level, $(2) build folder, $(3) folder of the level's views
define handoff_level
$(3)/$(1).gds: $(HANDOFF_WORK)/stamps/$(1)
	mkdir -p $(3)
	$$(call handoff_timed,$(1).gds) cp $(2)/final.gds $$@

$(3)/$(1).v $(3)/$(1)_phys.v &: $(HANDOFF_WORK)/stamps/$(1) scripts/handoff_netlist.tcl
	mkdir -p $(3)
	ODB=$(2)/final.odb NETLIST=$(3)/$(1).v PHYSICAL_NETLIST=$(3)/$(1)_phys.v \
	  $$(call handoff_timed,$(1).v) $$(PNR) scripts/handoff_netlist.tcl $$(call handoff_logged,$(1)_netlist)

$(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).spef) &: $(HANDOFF_WORK)/stamps/$(1) scripts/handoff_spef.tcl
	mkdir -p $(3)
	ODB=$(2)/final.odb CORNERS="$(HANDOFF_CORNERS)" SPEF=$(3)/$(1)_%s.spef \
	  $$(call handoff_timed,$(1).spef) $$(PNR) scripts/handoff_spef.tcl $$(call handoff_logged,$(1)_spef)

$(3)/$(1)_pins.txt: $(HANDOFF_WORK)/stamps/$(1) scripts/handoff_pins.tcl
	mkdir -p $(3)
	ODB=$(2)/final.odb BUSES="$(HANDOFF_BUSES)" OUT=$$@ \
	  $$(call handoff_timed,$(1)_pins.txt) $$(PNR) scripts/handoff_pins.tcl $$(call handoff_logged,$(1)_pins)
endef

$(eval $(call handoff_level,aln_band,$(BAND),$(HANDOFF_BAND)))
$(eval $(call handoff_level,langur_aln,$(TOP),$(HANDOFF_TOP)))

# -----------------------------------------------------------------------------
# Partition abstract and timing views
# -----------------------------------------------------------------------------
# The top was built and signed off with these, so they are handed on as they
# are.
$(HANDOFF_BAND)/aln_band.lef: $(HANDOFF_WORK)/stamps/aln_band
	mkdir -p $(@D)
	$(call handoff_timed,aln_band.lef) cp $(BAND)/views/aln_band.lef $@

$(HANDOFF_BAND)/aln_band_%.lib: $(HANDOFF_WORK)/stamps/aln_band
	mkdir -p $(@D)
	$(call handoff_timed,aln_band_$*.lib) cp $(BAND)/views/aln_band_$*.lib $@

# -----------------------------------------------------------------------------
# Top abstract and timing views
# -----------------------------------------------------------------------------
# One corner a session, with the partition's and the SRAMs' views of that
# corner. The abstract is written in the slow corner's session.
HANDOFF_VIEW_INPUTS = $(HANDOFF_WORK)/stamps/langur_aln $(TOP_CONSTRAINTS) $(FLOW_COMMON) scripts/handoff_views.tcl

$(HANDOFF_TOP)/langur_aln_%.lib: $(HANDOFF_BAND)/aln_band_%.lib $(HANDOFF_TOP)/langur_aln_%.spef $(HANDOFF_VIEW_INPUTS)
	CORNER=$* MACRO_LIBS="$(SRAM_LIBS) $(HANDOFF_BAND)/aln_band_$*.lib" ODB=$(TOP)/final.odb SDC=$(TOP_SDC) \
	  SPEF=$(HANDOFF_TOP)/langur_aln_$*.spef LIB=$@ \
	  $(call handoff_timed,langur_aln_$*.lib) $(PNR) scripts/handoff_views.tcl $(call handoff_logged,langur_aln_views_$*)

$(HANDOFF_TOP)/langur_aln.lef: $(HANDOFF_BAND)/aln_band_SS.lib $(HANDOFF_TOP)/langur_aln_SS.spef $(HANDOFF_VIEW_INPUTS)
	CORNER=SS MACRO_LIBS="$(SRAM_LIBS) $(HANDOFF_BAND)/aln_band_SS.lib" ODB=$(TOP)/final.odb SDC=$(TOP_SDC) \
	  SPEF=$(HANDOFF_TOP)/langur_aln_SS.spef LEF=$@ \
	  $(call handoff_timed,langur_aln.lef) $(PNR) scripts/handoff_views.tcl $(call handoff_logged,langur_aln_abstract)

# -----------------------------------------------------------------------------
# Standalone constraints
# -----------------------------------------------------------------------------
# The timer reads the routed DEF and the project's constraints at one corner
# a session, as sign-off does, and records every command with its figures.
# The standalone file is then written from the slow and fast records, with
# one reference register for both corners.
HANDOFF_SDC_CORNERS := SS FF
HANDOFF_RECORDS      = $(HANDOFF_WORK)/sdc
HANDOFF_SDC_SCRIPTS  = scripts/handoff_sdc.tcl scripts/handoff_design.tcl $(FLOW_COMMON)
HANDOFF_BAND_ENV     = DEF=$(BAND)/final.def SPEF=$(HANDOFF_BAND)/aln_band_SS.spef EXTRA_LEFS="$(SRAM_LEFS)"
HANDOFF_TOP_LEFS     = $(SRAM_LEFS) $(HANDOFF_BAND)/aln_band.lef
handoff_top_libs     = $(SRAM_LIBS) $(HANDOFF_BAND)/aln_band_$(1).lib
HANDOFF_TOP_ENV      = DEF=$(TOP)/final.def SPEF=$(HANDOFF_TOP)/langur_aln_SS.spef EXTRA_LEFS="$(HANDOFF_TOP_LEFS)" \
                       $(foreach corner,$(HANDOFF_SDC_CORNERS),LIBS_$(corner)="$(call handoff_top_libs,$(corner))")

$(HANDOFF_RECORDS)/aln_band_%.tcl: $(HANDOFF_WORK)/stamps/aln_band $(HANDOFF_BAND)/aln_band_SS.spef $(BAND_CONSTRAINTS) $(HANDOFF_SDC_SCRIPTS)
	mkdir -p $(@D)
	LEVEL=aln_band MODE=$(word 1,$(subst ., ,$*)) CORNERS=$(word 2,$(subst ., ,$*)) \
	  SDC=constraints/aln_band_$(word 1,$(subst ., ,$*)).sdc OUT=$@ $(HANDOFF_BAND_ENV) \
	  $(call handoff_timed,record_aln_band_$*) $(HANDOFF_RECORDER) scripts/handoff_sdc.tcl $(call handoff_logged,record_aln_band_$*)

$(HANDOFF_RECORDS)/langur_aln_%.tcl: $(HANDOFF_WORK)/stamps/langur_aln $(HANDOFF_TOP)/langur_aln_SS.spef $(HANDOFF_BAND)/aln_band.lef \
                                     $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_BAND)/aln_band_$(corner).lib) \
                                     $(TOP_CONSTRAINTS) $(HANDOFF_SDC_SCRIPTS)
	mkdir -p $(@D)
	LEVEL=langur_aln MODE=$(word 1,$(subst ., ,$*)) CORNERS=$(word 2,$(subst ., ,$*)) \
	  SDC=constraints/langur_aln_$(word 1,$(subst ., ,$*)).sdc OUT=$@ $(HANDOFF_TOP_ENV) \
	  $(call handoff_timed,record_langur_aln_$*) $(HANDOFF_RECORDER) scripts/handoff_sdc.tcl $(call handoff_logged,record_langur_aln_$*)

# $(1) level, $(2) folder of the level's views
define handoff_sdc
$(2)/$(1)_%.sdc: $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_RECORDS)/$(1)_%.$(corner).tcl) scripts/handoff_sdc_write.tcl
	LEVEL=$(1) MODE=$$* OUT=$$@ RECORDS="$$(filter %.tcl,$$(filter $(HANDOFF_RECORDS)/%,$$^))" \
	  $$(call handoff_timed,$(1)_$$*.sdc) tclsh scripts/handoff_sdc_write.tcl $$(call handoff_logged,$(1)_sdc_$$*)
endef

$(eval $(call handoff_sdc,aln_band,$(HANDOFF_BAND)))
$(eval $(call handoff_sdc,langur_aln,$(HANDOFF_TOP)))

.SECONDARY: $(foreach level,aln_band langur_aln,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
              $(HANDOFF_RECORDS)/$(level)_$(mode).$(corner).tcl)))

# -----------------------------------------------------------------------------
# Read-back of the standalone constraints
# -----------------------------------------------------------------------------
# Each mode's worst setup and hold slack at SS and FF, one corner a session.
# Read with the project's own reference register of that corner in place of
# its own, a standalone file must give the project's figures within 0.1 ps.
# As it stands, it may differ by no more than its register's distance from
# that pick, which its header states.
HANDOFF_READBACK      = python3 scripts/handoff_readback.py --timer "$(HANDOFF_TIMER)" \
                        --corners $(HANDOFF_SDC_CORNERS) --tolerance 0.1
HANDOFF_BAND_READBACK = $(HANDOFF_READBACK) --level aln_band --def $(BAND)/final.def \
                        --spef $(HANDOFF_BAND)/aln_band_SS.spef --lefs "$(SRAM_LEFS)" \
                        --project 'constraints/aln_band_{mode}.sdc' --standalone '$(HANDOFF_BAND)/aln_band_{mode}.sdc'
HANDOFF_TOP_READBACK  = $(HANDOFF_READBACK) --level langur_aln --def $(TOP)/final.def \
                        --spef $(HANDOFF_TOP)/langur_aln_SS.spef --lefs "$(HANDOFF_TOP_LEFS)" \
                        $(foreach corner,$(HANDOFF_SDC_CORNERS),--libs $(corner)="$(call handoff_top_libs,$(corner))") \
                        --project 'constraints/langur_aln_{mode}.sdc' --standalone '$(HANDOFF_TOP)/langur_aln_{mode}.sdc'

HANDOFF_READBACK_SCRIPTS = scripts/handoff_readback.py scripts/handoff_slack.tcl scripts/handoff_design.tcl

$(HANDOFF_CHECK)/aln_band.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BAND)/aln_band_$(mode).sdc) \
                               $(BAND_CONSTRAINTS) $(HANDOFF_READBACK_SCRIPTS)
	$(call handoff_timed,readback_aln_band) $(HANDOFF_BAND_READBACK) --modes $(HANDOFF_MODES) --out $(@D)

$(HANDOFF_CHECK)/langur_aln.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/langur_aln_$(mode).sdc) \
                                 $(TOP_CONSTRAINTS) $(HANDOFF_READBACK_SCRIPTS)
	$(call handoff_timed,readback_langur_aln) $(HANDOFF_TOP_READBACK) --modes $(HANDOFF_MODES) --out $(@D)

.PHONY: handoff-readback handoff-readback-bad
handoff-readback: $(HANDOFF_CHECK)/aln_band.txt $(HANDOFF_CHECK)/langur_aln.txt

# The read-back must fail on a standalone file whose hold uncertainty is
# 0.2 ps short of the project's.
HANDOFF_READBACK_BAD = $(HANDOFF_BAND_READBACK) --modes full_rate --extra-standalone tests/cases/handoff_hold_uncertainty.sdc \
                       --out $(HANDOFF_CHECK)_bad

handoff-readback-bad: $(HANDOFF_BAND)/aln_band_full_rate.sdc
	$(call expect_failure,$(HANDOFF_READBACK_BAD),$(HANDOFF_CHECK)_bad.log,handoff_readback,MISMATCH)

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _phys.v _pins.txt \
                $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES = $(call handoff_files,aln_band) $(call handoff_files,langur_aln)

# The manifest is written afresh each time, since the commit and the state
# of the tree are no file that make could watch.
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_CHECK)/aln_band.txt $(HANDOFF_CHECK)/langur_aln.txt \
                         scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --levels aln_band langur_aln \
	  --routed aln_band=$(BAND)/final.odb langur_aln=$(TOP)/final.odb \
	  --readback $(HANDOFF_CHECK)/aln_band.txt $(HANDOFF_CHECK)/langur_aln.txt --out $@

.PHONY: handoff handoff-clean
handoff: $(HANDOFF)/manifest.txt

handoff-clean:
	rm -rf $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_CHECK) $(HANDOFF_CHECK)_bad $(HANDOFF_CHECK)_bad.log

# -----------------------------------------------------------------------------
# Placed instances of the whole block
# -----------------------------------------------------------------------------
# The top's own logic cells and those of each placement of the partition,
# fill, decap and tap cells apart, against the specification's estimate.
.PHONY: instance-count
instance-count: $(BAND)/final.def $(TOP)/final.def scripts/instance_count.py
	mkdir -p $(BUILD)/checks
	python3 scripts/instance_count.py --band-def $(BAND)/final.def --top-def $(TOP)/final.def \
	  | tee $(BUILD)/checks/instance_count.txt
