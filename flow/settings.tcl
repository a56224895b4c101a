# =============================================================================
# settings.tcl : kit paths and flow settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
set platform     $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform/lib/NLDM
set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set vt_list      {R L SL}
set site         asap7sc7p5t
set row_height   0.270
set site_width   0.054
set tap_master   TAPCELL_ASAP7_75t_R
set sram_masters {fakeregfile_64x64 fakeram7_256x32}

set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc corner_libs {corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF AO OA SIMPLE} {
      lappend libs {*}[glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  return [lsort -unique [lsearch -all -inline -not $libs *250407*]]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# Flops and latches stay in RVT, the first Vt, so that every register, the
# lockup latches and later the clock tree share one threshold.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
              *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_L *SDF*_ASAP7_75t_SL
              *DLL*_ASAP7_75t_L *DLL*_ASAP7_75t_SL *DHL*_ASAP7_75t_L *DHL*_ASAP7_75t_SL
              ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set slvt_max_share 0.32

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set partition_util   0.58
set top_util         0.52
set aspect           1.5
set util_aim         0.005
set repair_growth    0.06
set top_growth       0.25
set outline_goal     7782.0
set core_margin      0.540
set partition_margin 2.0
# Channels from the south: below band 0, between bands 0 and 1, 1 and 2,
# 2 and 3, and above band 3. The channel between bands 0 and 1 holds stage 2
# of the pass-through bus in its lower half, and in its upper half the
# registers and clock gates that serve band 1's south pins; at 4 um its west
# mouth overflowed once those registers had gated clock trees of their own.
set channel_widths   {4.0 5.4 4.0 4.0 4.0}
set channel_max      12.0
set strip_margin     2.0
set sram_keepout     2.0
set sram_gap         14.0
set sram_halo        0.54
set pt_layer         M7
set pt_stage1        {u_pt_stage1.*}
set pt_stage2        {u_pt_stage2.*}
set clock_mux        {u_clk_ctrl.u_clk_mux.* u_clk_ctrl.u_core_tmux.*}
set clock_mux_box    {8.0 4.0}
# The clock path's cells of the mux stand by script, each row's cells side by
# side from the mux's centre, so that their loads and wires stay the same
# from one layout to the next, which their choice by rise and fall delay
# needs. Rows count from the core's bottom row. The branch gates, the join
# and the nets between them are also held from repair; the test mux is not,
# because its select pins get buffers after the tree.
set clock_mux_rows   {
  1 {u_clk_ctrl.u_clk_mux.u_fast_gate u_clk_ctrl.u_clk_mux.u_clk_join u_clk_ctrl.u_core_tmux.u_mux}
  2 {u_clk_ctrl.u_clk_mux.u_slow_gate}
}
set clock_mux_held   {u_clk_ctrl.u_clk_mux.u_fast_gate u_clk_ctrl.u_clk_mux.u_slow_gate u_clk_ctrl.u_clk_mux.u_clk_join
                      u_clk_ctrl.u_core_out_inv u_clk_ctrl.u_core_out_drv}
set clock_mux_nets   {u_clk_ctrl.u_clk_mux.u_clk_join/A u_clk_ctrl.u_clk_mux.u_clk_join/B u_clk_ctrl.u_clk_mux.u_clk_join/Y
                      u_clk_ctrl.u_core_out_drv/A u_clk_ctrl.u_core_out_drv/Y}
# clk_core_out's two inverters stand the same way in the east strip, on the
# row of its pin, and are held with the nets to the pin.
set clock_out_cells  {u_clk_ctrl.u_core_out_inv u_clk_ctrl.u_core_out_drv}
set clock_out_offset 1.4
set pin_hor_layer    M4
set pin_ver_layer    M5
set tap_distance     25

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set partition_signal_layers M2-M6
set top_signal_layers       M2-M7
set clock_layers_min        M4

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set rail_width      0.018
set rail_pitch      0.54
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        5.4
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.4
set m7_width        0.544
set m7_pitch        5.4
set mesh_width      1.6
set mesh_pitch      10.8
set sram_m5_width   0.12
set sram_m5_spacing 0.072
set sram_m5_pitch   1.08
set sram_m6_width   0.288
set sram_m6_spacing 0.096
set sram_m6_pitch   2.7
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The kit's wire values put clock wires at 51 ohm/um; the tree will run on M5,
# whose 19 ohm/um is taken from the start so that placement sees real latency.
set place_density  0.66
set signal_wire_layer M3
set clock_wire_layer  M5

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set band_chain_count 4
set top_chain_count  2

# At the top the pass-through clock is asynchronous to the core clock, and a
# chain that crossed them would leave a scan path that the functional modes
# time between unrelated edges, so each domain takes chains of its own. In
# the partition every chain ends in the clk_core domain, whose timing the
# scan outputs take, so its chains are cut evenly with adc_clk first.
set chains_by_domain(aln_band)   0
set chains_by_domain(langur_aln) 1
set lockup_master    DLLx1_ASAP7_75t_R
set scan_buffer      BUFx4_ASAP7_75t_R
set scan_fanout      24
set sync_first_stage {*sync_q1* *meta_q*}

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------
# Utilization at placement may sit below its target by the repair and scan
# share planned into the outline, never above it.
set util_below 12.0
set util_above 2.0
set pin_edges(aln_band) {
  west  {adc_*}
  east  {aln_*}
  north {nbr_in_*}
  south {nbr_out_* clk_core core_rst_n coef_* sum_* cfg_* stat_* test_mode scan_en scan_in* scan_out*}
}
set pin_edges(langur_aln) {
  west  {adc_clk_* adc_rst_n_* adc_valid_* adc_data_* adc_rate}
  east  {aln_valid_* aln_data_* clk_core_out}
  north {pt_in_*}
  south {pt_out_* clk_fast clk_slow pt_clk scan_clk core_rst_n pt_rst_n aresetn aclk_out s_axi_* test_mode scan_en scan_in* scan_out* pilot_start}
}
set top_layer(aln_band)   M6
set top_layer(langur_aln) M7
set supply_layer(aln_band)   M6
set supply_layer(langur_aln) M9
