# =============================================================================
# langur_aln_scan.sdc : top clocks and ports under scan_clk
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

# -----------------------------------------------------------------------------
# Scan clock
# -----------------------------------------------------------------------------
create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]

# test_mode selects scan_clk at every test mux, so every register runs on it.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Forwarded clocks
# -----------------------------------------------------------------------------
set core_root [get_pins u_clk_ctrl.u_core_tmux.u_mux/Y]
set aclk_gate [get_pins u_clk_ctrl.u_aclk_gate.u_icg/GCLK]

create_generated_clock -name clk_core_out -source $core_root -master_clock scan_clk \
  -divide_by 1 [get_ports clk_core_out]
create_generated_clock -name aclk_out -source $aclk_gate -master_clock scan_clk \
  -divide_by 1 [get_ports aclk_out]

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------
source $constraints/margins.sdc

set_clock_uncertainty -setup [setup_margin 5000.0] [all_clocks]
set_clock_uncertainty -hold  8.0                   [all_clocks]

# The SRAMs have a typical view only, so they are derated 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# =============================================================================
# Interfaces
# =============================================================================
source /opt/signoff/sdc.tcl

set scan_reference [at_mean_arrival scan_clk]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
set_input_delay  {*}$scan_reference -max 2000.0 [get_ports scan_in*]
set_input_delay  {*}$scan_reference -min 0.0    [get_ports scan_in*]
set_output_delay {*}$scan_reference -max 2000.0 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0.0    [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
# Each reset is released through a synchronizer of its domain and pilot_start
# passes a two-stage synchronizer, so each is bounded to one scan period.
set_max_delay -ignore_clock_latency 5000.0 -from [get_ports {core_rst_n aresetn pilot_start adc_rst_n_* pt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n aresetn pilot_start adc_rst_n_* pt_rst_n}]

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------
set functional_inputs  [get_ports {adc_valid_* adc_data_* s_axi_awaddr* s_axi_awvalid s_axi_wdata*
                                   s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid
                                   s_axi_rready pt_in_valid pt_in_data*}]
set functional_outputs [get_ports {aln_valid_* aln_data_* adc_rate s_axi_awready s_axi_wready
                                   s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp*
                                   s_axi_rvalid pt_out_valid pt_out_data*}]
