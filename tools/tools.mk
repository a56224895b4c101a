# =============================================================================
# tools.mk : tool names and command lines
# =============================================================================

THREADS ?= 8

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------
SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# -----------------------------------------------------------------------------
# Command lines
# -----------------------------------------------------------------------------
# synthesis:  $(SYNTH) TOP FILELIST SDC OUTDIR
# layout:     $(PNR) STAGE.tcl
SYNTH        = THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl
PNR          = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
SYNTH_REF    = $(SYNTH_TOOL) ref --threads $(THREADS)
EQUIV        = $(EQUIV_TOOL) --config

# The layout stages source the router's own settings from this file.
export PNR_HOOKS := tools/pnr_hooks.tcl

# Stage stamps hold the tool and script but not the thread count, so that a
# run with fewer threads reuses the stages already built.
SYNTH_STAMP  = $(SYNTH_TOOL) tools/synth.tcl
PNR_STAMP    = $(PNR_TOOL) -no_init -no_splash -exit

.PHONY: tools-present tool-versions
tools-present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

# -----------------------------------------------------------------------------
# Equivalence of the last CI netlist of the band partition
# -----------------------------------------------------------------------------
# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the build folder's real path with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD))/aln_band/equivalence

.PHONY: equiv-band
equiv-band: $(BAND)/4_global_place.odb $(BAND)/synth.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH_REF) --top aln_band --remove-port scan_out $(foreach lib,$(SS_LIBS),--lib $(lib)) \
	  --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/ref.v $(BAND_RTL)
	cp $(BAND)/4_global_place_noscan.v $(EQUIV_DIR)/inputs/net.v
	cp -r $(BAND)/synth/stages $(EQUIV_DIR)/inputs/stages
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'aln_band'"; \
	  echo "verilog_design2_top: 'aln_band'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'adc_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml
