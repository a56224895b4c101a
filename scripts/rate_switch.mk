# =============================================================================
# rate_switch.mk : rate switch run on the routed netlist with delays
# =============================================================================

# The simulator's command lines stand in the tools folder.
ifndef RATE_SWITCH_SIM
include tools/sim.mk
endif

OWN_CHECK_THREADS ?= 4
RATE_SWITCH_WORK  ?= $(BUILD)/checks/rate_switch_sdf

# -----------------------------------------------------------------------------
# Delays per corner
# -----------------------------------------------------------------------------
# One timer session per corner links the top and partition netlists and reads
# each level's extracted parasitics.
SDF_INPUTS = TOP_NETLIST=$(TOP)/final.v BAND_NETLIST=$(BAND)/final.v \
             TOP_SPEF=$(TOP)/final.spef BAND_SPEF=$(BAND)/final.spef
WRITE_SDF  = openroad -no_init -no_splash -threads $(OWN_CHECK_THREADS) -exit scripts/write_sdf.tcl

$(RATE_SWITCH_WORK)/langur_aln_%.sdf: $(TOP)/final.v $(BAND)/final.v $(TOP)/final.spef $(BAND)/final.spef scripts/write_sdf.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(SDF_INPUTS) CORNER=$* SDF=$@ $(WRITE_SDF) > $(@D)/write_sdf_$*.log 2>&1 \
	  || { tail -n 5 $(@D)/write_sdf_$*.log; exit 1; }
	grep '^write_sdf:' $(@D)/write_sdf_$*.log

# -----------------------------------------------------------------------------
# Rate switch run
# -----------------------------------------------------------------------------
# The slow corner takes the larger and the fast corner the smaller value of
# each SDF triple.
RATE_SWITCH_PICK_SS = max
RATE_SWITCH_PICK_FF = min
RATE_SWITCH_KIT     = $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
RATE_SWITCH_SOURCES = models/fakeram7_256x32.v models/fakeregfile_64x64.v rtl/common/langur_pkg.sv \
                      model/langur_model_pkg.sv tb/adc_source.sv tb/band_checker.sv \
                      tb/rate_switch_monitor.sv tb/pulse_report.sv tb/langur_tb.sv tb/rate_switch_bind.sv
RATE_SWITCH         = python3 scripts/rate_switch_sdf.py --top-netlist $(TOP)/final.v --band-netlist $(BAND)/final.v \
                      --kit-models $(RATE_SWITCH_KIT) --sources $(RATE_SWITCH_SOURCES) \
                      --simulator "$(RATE_SWITCH_SIM)" --delays "$(RATE_SWITCH_DELAY)"

# Each stage's rise and fall delay on the fast clock's path, from the same
# SDF, with the pulses it leaves at the mux output, the test mux output and
# clk_core_out, and the shortest and widest pulses at the register clock
# pins of the core tree. In the run the test mux passes the core clock and
# scan_clk stays low, which decides the test mux's conditional delays.
CLOCK_TMUX = u_clk_ctrl.u_core_tmux.u_mux
CLOCK_PATH = python3 scripts/clock_path_sdf.py --start clk_fast \
             --target u_clk_ctrl.u_clk_mux.u_clk_join/Y $(CLOCK_TMUX)/Y clk_core_out \
             --state $(CLOCK_TMUX)/A2=1 $(CLOCK_TMUX)/B1=0 $(CLOCK_TMUX)/B2=0 \
             --high-ps 444 --low-ps 445 --limit-ps 444 --sinks-through $(CLOCK_TMUX)/Y

.PHONY: rate-switch-sdf rate-switch-sdf-SS rate-switch-sdf-FF rate-switch-sdf-bad

# Both corners run even when the first fails.
rate-switch-sdf:
	@status=0; \
	for corner in SS FF; do \
	  $(MAKE) --no-print-directory rate-switch-sdf-$$corner || status=1; \
	done; \
	exit $$status

rate-switch-sdf-SS rate-switch-sdf-FF: rate-switch-sdf-%: $(RATE_SWITCH_WORK)/langur_aln_%.sdf
	mkdir -p $(RATE_SWITCH_WORK)/$*
	$(CLOCK_PATH) --sdf $< --pick $(RATE_SWITCH_PICK_$*) --label $* > $(RATE_SWITCH_WORK)/$*/clock_path.txt \
	  || { cat $(RATE_SWITCH_WORK)/$*/clock_path.txt; exit 1; }
	grep -E '^  (exact|rounded|shortest|widest)|^path|^register|^clock_path_sdf' $(RATE_SWITCH_WORK)/$*/clock_path.txt
	$(RATE_SWITCH) --corner $* --sdf $< --pick $(RATE_SWITCH_PICK_$*) --work $(RATE_SWITCH_WORK)/$*

# The bad input delays the fast clock at the mux's NAND gate against its
# enable, so the mux cuts a pulse short at the first switch.
RATE_SWITCH_BAD = $(RATE_SWITCH) --corner SS --sdf $(RATE_SWITCH_WORK)/langur_aln_SS.sdf \
                  --extra-sdf tests/cases/rate_switch_glitch.sdf --pick $(RATE_SWITCH_PICK_SS) \
                  --work $(RATE_SWITCH_WORK)/bad

rate-switch-sdf-bad: $(RATE_SWITCH_WORK)/langur_aln_SS.sdf
	$(call expect_failure,$(RATE_SWITCH_BAD),$(RATE_SWITCH_WORK)/bad.log,rate_switch_sdf,switch 0: handover pulse)

# -----------------------------------------------------------------------------
# Choice of the mux's cells
# -----------------------------------------------------------------------------
# Every pair of NAND2 cells for the branch gates and the join, swapped in
# place on the routed top, timed at SS and FF at the held layout's loads, and
# ranked by the pulses they leave at the mux output.
CLOCK_MUX_CANDIDATES = $(foreach size,xp33 xp5 xp67 x1 x1p5 x2,$(foreach vt,R L SL,NAND2$(size)_ASAP7_75t_$(vt)))
CLOCK_MUX_WORK       = $(BUILD)/checks/clock_mux_choice
CLOCK_MUX_TIMER      = openroad -no_init -no_splash -threads $(OWN_CHECK_THREADS) -exit scripts/clock_mux_choice.tcl

.PHONY: clock-mux-choice

$(CLOCK_MUX_WORK)/arrivals_%.txt: $(TOP)/final.v $(BAND)/final.v $(TOP)/final.spef $(BAND)/final.spef scripts/clock_mux_choice.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(SDF_INPUTS) CORNER=$* OUT=$@ CANDIDATES="$(CLOCK_MUX_CANDIDATES)" $(CLOCK_MUX_TIMER) > $(@D)/arrivals_$*.log 2>&1 \
	  || { tail -n 5 $(@D)/arrivals_$*.log; exit 1; }
	grep '^clock_mux_choice:' $(@D)/arrivals_$*.log

clock-mux-choice: $(CLOCK_MUX_WORK)/arrivals_SS.txt $(CLOCK_MUX_WORK)/arrivals_FF.txt scripts/clock_mux_choice.py
	python3 scripts/clock_mux_choice.py --arrivals $(filter %.txt,$^) | tee $(CLOCK_MUX_WORK)/ranking.txt

# -----------------------------------------------------------------------------
# Choice of clk_core_out's inverter pair
# -----------------------------------------------------------------------------
# Every pair of inverters swapped into clk_core_out's held pair on the routed
# top, timed at SS and FF with the whole path from clk_fast, and ranked by
# the pulses left at clk_core_out. The chosen pair goes into
# flow/langur_aln/clock_out_pair.tcl, which the detailed route applies.
CLOCK_OUT_CANDIDATES = $(foreach size,x1 x2 x3 x4 x5 x6,$(foreach vt,R L SL,INV$(size)_ASAP7_75t_$(vt)))
CLOCK_OUT_WORK       = $(BUILD)/checks/clock_out_choice
CLOCK_OUT_TIMER      = openroad -no_init -no_splash -threads $(OWN_CHECK_THREADS) -exit scripts/clock_out_choice.tcl

.PHONY: clock-out-choice

$(CLOCK_OUT_WORK)/arrivals_%.txt: $(TOP)/final.v $(BAND)/final.v $(TOP)/final.spef $(BAND)/final.spef scripts/clock_out_choice.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(SDF_INPUTS) CORNER=$* OUT=$@ CANDIDATES="$(CLOCK_OUT_CANDIDATES)" $(CLOCK_OUT_TIMER) > $(@D)/arrivals_$*.log 2>&1 \
	  || { tail -n 5 $(@D)/arrivals_$*.log; exit 1; }
	grep '^clock_out_choice:' $(@D)/arrivals_$*.log
	cmp -s $(CLOCK_OUT_WORK)/arrivals_SS.txt.path $@.path 2>/dev/null || test ! -f $(CLOCK_OUT_WORK)/arrivals_SS.txt.path \
	  || { echo "clock_out_choice: FAIL the corners trace different paths"; exit 1; }

clock-out-choice: $(CLOCK_OUT_WORK)/arrivals_SS.txt $(CLOCK_OUT_WORK)/arrivals_FF.txt scripts/clock_mux_choice.py
	python3 scripts/clock_mux_choice.py --label clock_out_choice --exact --pins-file $(CLOCK_OUT_WORK)/arrivals_SS.txt.path \
	  --arrivals $(filter %.txt,$^) | tee $(CLOCK_OUT_WORK)/ranking.txt

# -----------------------------------------------------------------------------
# Choice of clk_core_out's chain
# -----------------------------------------------------------------------------
# Every combination of cells for clk_core_out's own feeding inverter, its
# leaf (a NAND or NOR gate, with its inputs tied or with one input switching
# and the other on a tie cell) and the pair, swapped in place on the routed
# top, timed at SS and FF from the tree inverter in front of the chain, and
# ranked by the pulses left at clk_core_out against the held cells' exact
# pulses from the SDF. One timer session runs for each set of leaf inputs on
# the feed's net and each feed cell, OWN_CHECK_THREADS at a time; a set needs
# those inputs on that net in the routed top. The chosen cells go into
# flow/langur_aln/clock_out_pair.tcl.
CHAIN_FEEDS   = $(foreach size,x1 x2 x3 x4 x6 x8,$(foreach vt,R SL,INV$(size)_ASAP7_75t_$(vt)))
CHAIN_LEAFS   = $(foreach cell,NOR2x1 NOR2x2 NAND2x1 NAND2x2,$(foreach vt,R L SL,$(cell)_ASAP7_75t_$(vt)))
CHAIN_INPUTS  = A,B A B
CHAIN_FIRSTS  = $(foreach vt,R L SL,INVx1_ASAP7_75t_$(vt) INVx2_ASAP7_75t_$(vt)) INVx3_ASAP7_75t_R INVx3_ASAP7_75t_SL \
                INVx4_ASAP7_75t_R INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_L
CHAIN_SECONDS = INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R INVx8_ASAP7_75t_R INVx8_ASAP7_75t_L INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_R \
                INVx13_ASAP7_75t_R INVx13_ASAP7_75t_L
CHAIN_WORK    = $(BUILD)/checks/clock_out_chain
CHAIN_TIMER   = openroad -no_init -no_splash -threads 1 -exit scripts/clock_out_chain.tcl

.PHONY: clock-out-chain-choice

$(CHAIN_WORK)/clock_path_%.txt: $(RATE_SWITCH_WORK)/langur_aln_%.sdf scripts/clock_path_sdf.py
	mkdir -p $(@D)
	$(CLOCK_PATH) --sdf $< --pick $(RATE_SWITCH_PICK_$*) --label $* > $@ || { cat $@; exit 1; }

$(CHAIN_WORK)/delays_%.txt: $(TOP)/final.v $(BAND)/final.v $(TOP)/final.spef $(BAND)/final.spef scripts/clock_out_chain.tcl flow/settings.tcl
	rm -rf $(@D)/$*
	mkdir -p $(@D)/$*
	@for inputs in $(CHAIN_INPUTS); do for feed in $(CHAIN_FEEDS); do echo "$$inputs $$feed"; done; done | \
	  xargs -P $(OWN_CHECK_THREADS) -L 1 sh -c '$(SDF_INPUTS) CORNER=$* OUT=$(@D)/$*/$$0.$$1.txt FEEDS=$$1 \
	    LEAFS="$(CHAIN_LEAFS)" INPUTS=$$0 FIRSTS="$(CHAIN_FIRSTS)" SECONDS="$(CHAIN_SECONDS)" \
	    $(CHAIN_TIMER) > $(@D)/$*/$$0.$$1.log 2>&1' || true
	@status=0; \
	for inputs in $(CHAIN_INPUTS); do for feed in $(CHAIN_FEEDS); do \
	  grep -q '^clock_out_chain: PASS' $(@D)/$*/$$inputs.$$feed.log || { tail -n 3 $(@D)/$*/$$inputs.$$feed.log; status=1; }; \
	done; done; \
	test $$status = 0 && cat $(foreach inputs,$(CHAIN_INPUTS),$(foreach feed,$(CHAIN_FEEDS),$(@D)/$*/$(inputs).$(feed).txt)) > $@

clock-out-chain-choice: $(CHAIN_WORK)/delays_SS.txt $(CHAIN_WORK)/delays_FF.txt \
                        $(CHAIN_WORK)/clock_path_SS.txt $(CHAIN_WORK)/clock_path_FF.txt scripts/clock_out_chain_rank.py
	python3 scripts/clock_out_chain_rank.py --delays $(CHAIN_WORK)/delays_SS.txt $(CHAIN_WORK)/delays_FF.txt \
	  --exact $(CHAIN_WORK)/clock_path_SS.txt $(CHAIN_WORK)/clock_path_FF.txt | tee $(CHAIN_WORK)/ranking.txt
