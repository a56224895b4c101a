# =============================================================================
# langur_aln_functional.sdc : top clocks, budgets and crossings at speed
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
create_clock -name clk_fast -period 888.9  [get_ports clk_fast]
create_clock -name clk_slow -period 1333.3 [get_ports clk_slow]

# Only the mode's core clock may pass the glitch-free mux. The idle branch's
# NAND gate is held shut at its enable pin, so the idle clock still clocks its
# own control flops but reaches no register beyond the mux.
set clock_mux   u_clk_ctrl.u_clk_mux
set idle_branch [string map {clk_ ""} $idle_clock]
set core_branch [string map {clk_ ""} $core_clock]
set_case_analysis 0 [get_pins $clock_mux.u_${idle_branch}_gate/B]

# test_mode is a strap and scan_en stays low in functional operation, so the
# test muxes pass the functional clocks and the scan muxes take D. scan_in
# then carries no data and is held too, so that it needs no delay.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

set core_root [get_pins u_clk_ctrl.u_core_tmux.u_mux/Y]
set aclk_gate [get_pins u_clk_ctrl.u_aclk_gate.u_icg/GCLK]

# aclk is the core clock after a gate that passes every second pulse, so it is
# high for half a core period and low for one and a half. Its edges are core
# edges, and core to aclk paths are timed at one core period.
create_generated_clock -name aclk -source $core_root -master_clock $core_clock \
  -edges {1 2 5} $aclk_gate

# -----------------------------------------------------------------------------
# Forwarded clocks
# -----------------------------------------------------------------------------
create_generated_clock -name clk_core_out -source $core_root -master_clock $core_clock \
  -divide_by 1 [get_ports clk_core_out]
create_generated_clock -name aclk_out -source $aclk_gate -master_clock aclk \
  -divide_by 1 [get_ports aclk_out]

# -----------------------------------------------------------------------------
# Band and pass-through clocks
# -----------------------------------------------------------------------------
foreach band {0 1 2 3} {
  create_clock -name adc_clk_$band -period $adc_period [get_ports adc_clk_$band]
}
create_clock -name pt_clk -period 1000.0 [get_ports pt_clk]

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------
source $constraints/margins.sdc

set aclk_period [expr {2 * $core_period}]

set_clock_uncertainty -setup [setup_margin 888.9]        [get_clocks clk_fast]
set_clock_uncertainty -setup [setup_margin 1333.3]       [get_clocks clk_slow]
set_clock_uncertainty -setup [setup_margin $core_period] [get_clocks clk_core_out]
set_clock_uncertainty -setup [setup_margin $aclk_period] [get_clocks {aclk aclk_out}]
set_clock_uncertainty -setup [setup_margin $adc_period]  [get_clocks adc_clk_*]
set_clock_uncertainty -setup [setup_margin 1000.0]       [get_clocks pt_clk]
set_clock_uncertainty -hold  8.0                         [all_clocks]

# The SRAMs have a typical view only, so they are derated 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# =============================================================================
# Interfaces
# =============================================================================
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Band inputs (adc_clk_0 to adc_clk_3)
# -----------------------------------------------------------------------------
# Each band's clock is forwarded with its data, so the budget counts from the
# clock's edge at the pin.
foreach band {0 1 2 3} {
  set band_inputs [get_ports "adc_valid_$band adc_data_${band}*"]
  set_input_delay -clock adc_clk_$band -max [expr {0.40 * $adc_period}] $band_inputs
  set_input_delay -clock adc_clk_$band -min 0.0                         $band_inputs
}

# -----------------------------------------------------------------------------
# Aligned outputs (core clock)
# -----------------------------------------------------------------------------
set core_reference [at_mean_arrival $core_clock]
set aligned        [get_ports {aln_valid_* aln_data_*}]
set_output_delay {*}$core_reference -max [expr {0.45 * $core_period}] $aligned
set_output_delay {*}$core_reference -min 0.0                          $aligned

# -----------------------------------------------------------------------------
# AXI4-Lite slave (aclk)
# -----------------------------------------------------------------------------
set axi_reference [at_mean_arrival aclk]
set axi_inputs    [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                              s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs   [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                              s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$axi_reference -max [expr {0.55 * $aclk_period}] $axi_inputs
set_input_delay  {*}$axi_reference -min 0.0                          $axi_inputs
set_output_delay {*}$axi_reference -max [expr {0.55 * $aclk_period}] $axi_outputs
set_output_delay {*}$axi_reference -min 0.0                          $axi_outputs

# -----------------------------------------------------------------------------
# Pass-through bus (pt_clk)
# -----------------------------------------------------------------------------
set pt_reference [at_mean_arrival pt_clk]
set pt_inputs    [get_ports {pt_in_valid pt_in_data*}]
set pt_outputs   [get_ports {pt_out_valid pt_out_data*}]
set_input_delay  {*}$pt_reference -max 500.0 $pt_inputs
set_input_delay  {*}$pt_reference -min 0.0   $pt_inputs
set_output_delay {*}$pt_reference -max 500.0 $pt_outputs
set_output_delay {*}$pt_reference -min 0.0   $pt_outputs

# -----------------------------------------------------------------------------
# Rate output to the deserializers
# -----------------------------------------------------------------------------
# adc_rate changes only while every band is on hold, and each deserializer
# takes it on its own clock, so it is bounded to one core period and not
# timed against a clock.
set_max_delay -ignore_clock_latency $core_period -to [get_ports adc_rate]
set_false_path -hold -to [get_ports adc_rate]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# scan_out carries no data while scan_en is low, and scan_clk is not defined.
# Each output gets a nominal delay from the domain of its chain's last flop,
# so that it is not left without one, and a false path keeps it out of
# timing. Chain 17 runs through the pass-through stages.
set core_scan_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_output_delay {*}$core_reference 0.0 [get_ports $core_scan_outputs]
set_output_delay {*}$pt_reference   0.0 [get_ports {scan_out[17]}]
set_false_path -to [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through a synchronizer
# of its domain, and pilot_start passes a two-stage synchronizer. Each is
# bounded to one period of the fastest clock that it meets, which for
# core_rst_n and aresetn is clk_fast at the clock mux's request flop.
set_max_delay -ignore_clock_latency 888.9        -from [get_ports {core_rst_n aresetn}]
set_max_delay -ignore_clock_latency $core_period -from [get_ports pilot_start]
set_max_delay -ignore_clock_latency $adc_period  -from [get_ports adc_rst_n_*]
set_max_delay -ignore_clock_latency 1000.0       -from [get_ports pt_rst_n]
set_false_path -hold -from [get_ports {core_rst_n aresetn pilot_start adc_rst_n_* pt_rst_n}]

# =============================================================================
# Crossings
# =============================================================================

# -----------------------------------------------------------------------------
# Mux control (clk_fast and clk_slow)
# -----------------------------------------------------------------------------
set mux_from_core [get_pins $clock_mux.u_${idle_branch}_*meta/D]
set mux_from_idle [get_pins "$clock_mux.u_${core_branch}_*meta/D u_rate_ctrl.u_${idle_branch}_sync.sync_q1*/D"]

# The two clocks meet only at the first stages of the branch synchronizers,
# of which the fast branch has two, and at the rate controller's copy of the
# idle branch's enable. Each path is bounded to one clk_fast period, so that a
# change reaches the synchronizer within one cycle of either clock, and its
# hold check is cut.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks $core_clock] -to $mux_from_core
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks $idle_clock] -to $mux_from_idle
set_false_path -hold -from [get_clocks $core_clock] -to $mux_from_core
set_false_path -hold -from [get_clocks $idle_clock] -to $mux_from_idle

# The power-up reset's forced select is a core register that the slow
# branch's clear chain takes on clk_fast, through a first stage that serves
# as its synchronizer, so the path is bounded like the others above.
set mux_force       [get_pins u_clk_ctrl.u_fast_force/CLK]
set mux_clear_start [get_pins $clock_mux.u_slow_clear_1/D]
set_max_delay -ignore_clock_latency 888.9 -from $mux_force -to $mux_clear_start
set_false_path -hold -from $mux_force -to $mux_clear_start

# The clear reaches the slow branch's set and reset pins from clk_fast. It
# changes a flop only while clk_slow is stopped, and it is released with every
# flop already at its cleared value, so it is bounded to one clk_fast period
# and its hold and removal checks are cut.
set mux_clear [get_pins $clock_mux.u_slow_clear_6/CLK]
set_max_delay -ignore_clock_latency 888.9 -from $mux_clear -to [get_clocks clk_slow]
set_false_path -hold -from $mux_clear -to [get_clocks clk_slow]
