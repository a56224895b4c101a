# =============================================================================
# settings_closing.tcl : clock tree, repair and routing settings
# =============================================================================

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# The trees are built of inverters, so that a clock edge passes rising and
# falling stages in turn and their unequal delays cancel. Each buffer of the
# earlier trees fell more slowly than it rose, and the core registers and
# clk_core_out lost up to 20 ps of the low pulse. The builder keeps the true
# clock at every sink. LVT inverters made the partition's tree 40 ps later
# than the LVT buffers did, SLVT ones keep it where it was.
set clock_root_buffer  INVx13_ASAP7_75t_SL
set clock_buffers      {INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL}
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

# The top repairs hold right after its tree as well, on placement estimates,
# which read a chain of hold cells about 30 ps faster than the global routes
# and the extracted layout do (run 14, section 2). With the margin above the
# tree stage padded paths that kept over 40 ps on the routed layout, and the
# trim of the routed layout took out 3,900 to 5,300 of its cells (run 16).
# Its margin is therefore the global route's less those 30 ps, and the
# repair on global routes adds what the paths still need.
set tree_hold_margin [expr {$hold_margin - 30.0}]

# The repair on the routed layout aims at what sign-off needs, with the few
# ps that flat timing reads worse.
set eco_hold_margin 5.0
set eco_hold_cell   HB2xp67_ASAP7_75t_R
set eco_hold_passes 3
set eco_setup_guard 60.0

# Hold repair may use the library's delay cells, which give about twice the
# delay of a buffer of the same area. At the top, buffers alone ran out of
# room in the south strip and the channels (run 13); in the partition, the
# band inputs and the FIFO's capture paths took 1,500 buffers (run 14).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_cell_span   20.0
set hold_cell_driver BUFx2_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Detailed routing starts only from a global route without overflow and with
# setup missed by no more than this share of the core period. The share
# allows for the hold cells that the tree stage leaves on the top's SRAM
# write paths, which the trim after routing takes out: one such end read
# -30.8 ps at global route and +1.2 ps after the trim (run 17).
set route_gate_share 0.07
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
# The mux control flops' port buffers follow the SLVT cells from the pins to
# the test mux. The nets of the clock muxes and of the clock ports before
# them get no tree, so that the mux control flops take no delay from the core
# tree and the gating checks keep the timing of the bare mux. Those flops get
# one buffer for each clock port instead. The core tree then starts at the
# test mux output and balances the aclk branch behind its gate. The pt_clk
# and adc_clk pins reach their test muxes beside them unbuffered too: a tree
# of four inverters on pt_clk's port net put 90 ps in front of the
# pass-through registers, whose input hold, counted from one register's early
# arrival against another's late one, then wanted more hold cells than the
# channel rows held.
set top_root_buffer   BUFx12f_ASAP7_75t_SL
set sram_clock_pins   {clk wclk rclk}
set clock_roots       {u_clk_ctrl.u_core_tmux.u_mux/Y u_clk_ctrl.u_adc_tmux_0.u_mux/Y u_clk_ctrl.u_adc_tmux_1.u_mux/Y
                       u_clk_ctrl.u_adc_tmux_2.u_mux/Y u_clk_ctrl.u_adc_tmux_3.u_mux/Y u_clk_ctrl.u_pt_tmux.u_mux/Y}
set top_mux_pins      {u_clk_ctrl.u_clk_mux.*/* u_clk_ctrl.u_core_tmux.u_mux/A1 u_clk_ctrl.u_core_tmux.u_mux/B1}
set top_mux_ports     {clk_fast clk_slow scan_clk pt_clk adc_clk_0 adc_clk_1 adc_clk_2 adc_clk_3}
set top_mux_flops     {u_clk_ctrl.u_clk_mux.u_*_clk_inv/A u_clk_ctrl.u_clk_mux.u_*_meta/CLK u_clk_ctrl.u_clk_mux.u_*_sync/CLK}
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_gate   ICGx4_ASAP7_75t_R

# Test clock balance at the partitions' adc_clk pins
set test_clock_cell      BUFx2_ASAP7_75t_R
set test_clock_step      12.0
set test_clock_offset    5.0
set test_clock_max_cells 16
