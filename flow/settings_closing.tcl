# =============================================================================
# settings_closing.tcl : clock tree, repair and routing settings
# =============================================================================

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# The trees are built in LVT, which takes about 15% off the insertion of an
# RVT tree and keeps the partition's share of the core budget.
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set band_clock_skew    30.0
set top_clock_skew     40.0

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Flat timing reads hold inside a partition a few ps worse than the partition
# alone, so the hold margin covers that as well as the router's changes.
set setup_margin 15.0
set hold_margin  15.0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Detailed routing starts only from a global route without overflow and with
# setup missed by no more than this share of the core period.
set route_gate_share 0.05
set route_iterations 64

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Fillers of each threshold, since a gap takes the implant of its neighbours.
set filler_masters {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$vt
  }
}

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
set main_clock(aln_band)      clk_core
set main_clock(langur_aln)    clk_fast
set signal_layers(aln_band)   $partition_signal_layers
set signal_layers(langur_aln) $top_signal_layers
set layer_adjustment          0.15

# Long nets at the top climb over the partitions on M6 and M7, so their
# estimates take those layers. With the partition's M3 values, repair put
# about 2,000 repeaters into the channels.
set top_signal_wire_layers    {M6 M7}

# -----------------------------------------------------------------------------
# Top clock tree
# -----------------------------------------------------------------------------
# The root buffer follows the SLVT cells from the pins to the test mux. The
# nets of the clock muxes and of the clock ports before them get no tree, so
# that the mux control flops take no delay from the core tree and the gating
# checks keep the timing of the bare mux. Those flops get one buffer for
# each clock port instead. The core tree then starts at the test mux output
# and balances the aclk branch behind its gate.
set top_root_buffer   BUFx12f_ASAP7_75t_SL
set sram_clock_pins   {clk wclk rclk}
set top_mux_pins      {u_clk_ctrl.u_clk_mux.*/* u_clk_ctrl.u_core_tmux.u_mux/A1 u_clk_ctrl.u_core_tmux.u_mux/B1}
set top_mux_ports     {clk_fast clk_slow scan_clk}
set top_mux_flops     {u_clk_ctrl.u_clk_mux.u_*_clk_inv/A u_clk_ctrl.u_clk_mux.u_*_meta/CLK u_clk_ctrl.u_clk_mux.u_*_sync/CLK}
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_gate   ICGx4_ASAP7_75t_R

# Test clock balance at the partitions' adc_clk pins
set test_clock_cell      BUFx2_ASAP7_75t_R
set test_clock_step      12.0
set test_clock_offset    5.0
set test_clock_max_cells 16
