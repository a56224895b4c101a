# =============================================================================
# write_sdf.tcl : routed delays of the hierarchy, one corner
# =============================================================================

source flow/settings.tcl

proc sdf_fail {text} {
  puts "write_sdf: FAIL $text"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set corner $::env(CORNER)
set sdf    $::env(SDF)
set bands  {u_band_0 u_band_1 u_band_2 u_band_3}
if {$corner ni {SS TT FF}} {
  sdf_fail "unknown corner $corner"
}
foreach name {TOP_NETLIST BAND_NETLIST TOP_SPEF BAND_SPEF} {
  if {![file exists $::env($name)]} {
    sdf_fail "$::env($name) is missing"
  }
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves both corners.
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

with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  sdf_fail "unreadable parasitic annotation report"
}
set net_count [llength [[ord::get_db_block] getNets]]
if {$unannotated + $partial > 0.01 * $net_count} {
  sdf_fail "$unannotated drivers of $net_count nets have no parasitics, $partial some"
}

# -----------------------------------------------------------------------------
# Clocks, loads and drivers
# -----------------------------------------------------------------------------
# No case analysis is set, because the rate switch runs both mux branches and
# the test muxes, and a held pin would leave its arcs without a delay. Loads
# and drivers are those of the sign-off constraints.
create_clock -name clk_fast -period 888.9 [get_ports clk_fast]
create_clock -name clk_slow -period 1333.3 [get_ports clk_slow]
foreach band {0 1 2 3} {
  create_clock -name adc_clk_$band -period 888.9 [get_ports adc_clk_$band]
}
create_clock -name pt_clk   -period 1000.0 [get_ports pt_clk]
create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# -----------------------------------------------------------------------------
# SDF
# -----------------------------------------------------------------------------
file mkdir [file dirname $sdf]
write_sdf -divider / -digits 4 -no_timestamp $sdf

# Both kinds of delay must be there, and the mux output must carry its own.
set stream [open $sdf r]
set iopaths 0
set interconnects 0
set mux_or 0
while {[gets $stream line] >= 0} {
  if {[string match {*(IOPATH *} $line]} {
    incr iopaths
  } elseif {[string match {*(INTERCONNECT *} $line]} {
    incr interconnects
  } elseif {[string match {*u_clk_mux\\.u_clk_join*} $line]} {
    incr mux_or
  }
}
close $stream
if {$iopaths == 0 || $interconnects == 0 || $mux_or == 0} {
  sdf_fail "$sdf holds $iopaths cell delays, $interconnects wire delays and $mux_or entries of the mux output"
}
puts "write_sdf: PASS $corner $sdf: $iopaths cell delays, $interconnects wire delays, $unannotated of $net_count drivers without parasitics"
exit 0
