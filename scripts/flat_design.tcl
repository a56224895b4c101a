# =============================================================================
# flat_design.tcl : top and partition netlists with parasitics, one scene
# =============================================================================

source flow/settings.tcl

# The caller names the check, so that every message carries it.
proc flat_fail {text} {
  puts "$::check_name: FAIL $text"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set corner   $::env(CORNER)
set mode     $::env(MODE)
set sdc_list $::env(SDC)
set bands    {u_band_0 u_band_1 u_band_2 u_band_3}
if {$corner ni {SS TT FF}} {
  flat_fail "unknown corner $corner"
}
foreach {name path} [list "top netlist" $::env(TOP_NETLIST) "partition netlist" $::env(BAND_NETLIST)] {
  if {![file exists $path]} {
    flat_fail "$name $path is missing"
  }
}

# Parasitics come from the routed databases. Without them the figures would
# rest on wire load alone, so the check stops instead.
foreach {name path} [list "top SPEF" $::env(TOP_SPEF) "partition SPEF" $::env(BAND_SPEF)] {
  if {![file exists $path]} {
    flat_fail "$name $path is missing, so the level has no extracted parasitics yet"
  }
}
foreach path $sdc_list {
  if {![file exists $path]} {
    flat_fail "constraints $path are missing"
  }
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves every corner. The
# constraints derate it.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
read_verilog $::env(BAND_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier langur_aln

read_spef $::env(TOP_SPEF)
foreach band $bands {
  read_spef -path $band $::env(BAND_SPEF)
}

# Drivers without parasitics are mostly outputs that drive nothing. Many more
# mean that a file did not match its level, and timing would be optimistic.
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  flat_fail "unreadable parasitic annotation report"
}
set net_count [llength [[ord::get_db_block] getNets]]
if {$unannotated + $partial > 0.01 * $net_count} {
  flat_fail "$unannotated drivers of $net_count nets have no parasitics, $partial some"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets refer to the mean arrival at the registers once a tree is
# built, as in sign-off.
set ::clock_tree_built 1
foreach path $sdc_list {
  read_sdc $path
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Partition crossings
# -----------------------------------------------------------------------------
# The top's constraints see each partition as a box, so the exceptions of the
# partition's own functional constraints are repeated here for every copy.
# Under scan_clk the two domains are one clock, and these paths keep their
# hold checks, as they do in the partition's scan constraints.
if {$mode in {full_rate reduced_rate}} {
  set core_clock [get_clocks [dict get {full_rate clk_fast reduced_rate clk_slow} $mode]]
  set crossing_bound [get_property $core_clock period]
  foreach band $bands {
    set adc_clock [get_clocks adc_clk_[string index $band end]]
    set into_core [get_pins [list $band/u_fifo.g_write_ptr_sync*.u_sync.sync_q1*/D \
                                  $band/u_fifo.u_ack_sync.sync_q1*/D \
                                  $band/u_fifo.u_reset_sync.sync_q1*/D \
                                  $band/u_fifo.u_adc_reset_sync.sync_q1*/D \
                                  $band/u_fifo.u_overflow_sync.sync_q1*/D \
                                  $band/u_fifo.word_valid*/D \
                                  $band/u_fifo.word_data*/D]]
    set into_adc  [get_pins [list $band/u_fifo.g_read_ptr_sync*.u_sync.sync_q1*/D \
                                  $band/u_fifo.u_hold_sync.sync_q1*/D]]
    set_max_delay -ignore_clock_latency $crossing_bound -from $adc_clock -to $into_core
    set_false_path -hold -from $adc_clock -to $into_core
    set_max_delay -ignore_clock_latency $crossing_bound -from $core_clock -to $into_adc
    set_false_path -hold -from $core_clock -to $into_adc
  }
}
