# =============================================================================
# detail_place.tcl : top repair and legal placement
# =============================================================================

source flow/load.tcl

read_db $::env(OUT)/4_global_place.odb
read_constraints $::env(SDC)
set_dont_use $dont_use
source $platform/setRC.tcl

# Long nets climb over the partitions on M6 and M7, so their estimates take
# those layers rather than the partition's M3.
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock  -layer $clock_wire_layer

# -----------------------------------------------------------------------------
# Repair on estimated wires
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# buffer_ports leaves out the scan inputs, which carry nothing in the main
# mode, so each gets its port buffer here.
set port_buffer BUFx4_ASAP7_75t_R
foreach port [get_ports scan_in*] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads]} {
    set name [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -buffer_cell $port_buffer -load_pins $loads -buffer_name input_$name -net_name ${name}_buffered
  }
}
# -----------------------------------------------------------------------------
# scan_en leaves across a partition
# -----------------------------------------------------------------------------
# The scan_en tree groups its loads in columns of the first placement, and a
# column of the top holds only a few loads in each channel, so one leaf can
# gather loads of the strip and of channels two partitions apart. One such
# leaf, 150 um tall with 71 fF, drove its pins at 0.39 ns in sign-off's
# timer against the 0.32 ns limit, while the flow's timer gave 0.19 ns. Its
# loads are split where two lie more than scan_split_gap apart in y, which
# a partition between them gives, and each group but the one nearest the
# leaf's buffer gets a buffer of its own beside it, fed from the net that
# feeds the leaf's buffer; the leaf's buffer moves to the loads it keeps.
set scan_split_gap 20.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_buffers 0
foreach net [$block getNets] {
  if {![string match scan_en_tree_0_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    # A partition's pin stands on its edge, not at the instance's centre.
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm getGeometries] ne ""} {
      set box [$iterm getBBox]
    }
    lappend loads [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $iterm]
  }
  set loads [lsort -real -index 0 $loads]
  set groups {}
  set group {}
  set last ""
  foreach load $loads {
    if {$last ne "" && [lindex $load 0] - $last > $scan_split_gap} {
      lappend groups $group
      set group {}
    }
    lappend group $load
    set last [lindex $load 0]
  }
  lappend groups $group
  if {[llength $groups] < 2} continue
  set driver_box [[$driver getInst] getBBox]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0 / $dbu}]
  set keep ""
  foreach group $groups {
    set distance [expr {min(abs([lindex $group 0 0] - $driver_y), abs([lindex $group end 0] - $driver_y))}]
    if {$keep eq "" || $distance < $keep_distance} {
      set keep $group
      set keep_distance $distance
    }
  }
  set index 0
  foreach group $groups {
    if {$group eq $keep} continue
    # A netlist cannot hold a cell and a net of one name.
    set name [string map {scan_en_tree_ {}} [$net getName]]_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] scan_en_split_buffer_$name]
    set branch [odb::dbNet_create $block scan_en_split_$name]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load y x iterm
      $iterm disconnect
      $iterm connect $branch
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {round($sum_x / [llength $group] * $dbu)}] [expr {round($sum_y / [llength $group] * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s: %d loads around y %.1f um split off" [$net getName] [llength $group] [expr {$sum_y / [llength $group]}]]
    incr index
    incr split_buffers
  }
  # The leaf's own buffer moves to the middle of the loads that it keeps.
  set sum_x 0.0
  set sum_y 0.0
  foreach load $keep {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 0]}]
  }
  [$driver getInst] setLocation [expr {round($sum_x / [llength $keep] * $dbu)}] [expr {round($sum_y / [llength $keep] * $dbu)}]
}
global_connect
puts "scan_en leaves split: $split_buffers buffers"

repair_design

# Setup repair and every later repair leave out the buffering against
# crosstalk into and over the partitions, which no limit asks for: on one
# placement it took setup repair from 373 to 2,951 buffers (run 16). The
# electrical repair above keeps it, since without its buffers the tree
# builder stopped with CTS-0900 on that placement.
if {[info procs hook_repair_settings] ne ""} {
  hook_repair_settings
}
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
check_constrained
check_macros
check_supplies
estimate_parasitics -placement
source flow/report_timing.tcl
set report_name placed
source flow/report_floorplan.tcl

write_db  $::env(OUT)/5_place.odb
write_def $::env(OUT)/5_place.def
write_verilog $::env(OUT)/5_place.v
