# =============================================================================
# floorplan.tcl : band partition outline, pins, taps and scan cells
# =============================================================================

source flow/load.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [split [string trim $::env(EXTRA_LEFS)]]] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design aln_band
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Size from the netlists
# -----------------------------------------------------------------------------
# Every flop is measured with its scan twin, and the repair share is added, so
# that each level reaches its utilization after scan and repair. The growth
# figures are those of the last routed layout, and the outline aims half a
# point above each target, because they move a little with the outline.
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
proc scan_growth {master} {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge size suffix]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_$suffix]
    return [expr {[master_area $twin] - [master_area $master]}]
  }
  return 0.0
}

set cell_area  0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set cell_area  [expr {$cell_area + [master_area [$inst getMaster]]}]
  set scan_extra [expr {$scan_extra + [scan_growth [$inst getMaster]]}]
}
set core_area [expr {($cell_area + $scan_extra) * (1.0 + $repair_growth) / ($partition_util + $util_aim)}]

# The top's own cells and SRAMs are counted from its sizing netlist, in
# which the partitions are empty boxes.
set top_cells 0.0
set top_scan  0.0
set sram_area 0.0
set sram_height 0.0
set netlist [open $::env(TOP_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> name]} continue
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} continue
  if {$name in $sram_masters} {
    set sram_area   [expr {$sram_area + [master_area $master]}]
    set sram_height [expr {max($sram_height, [$master getHeight] / double($dbu))}]
  } else {
    set top_cells [expr {$top_cells + [master_area $master]}]
    set top_scan  [expr {$top_scan + [scan_growth $master]}]
  }
}
close $netlist
# The top misses its clock by more than the partition at placement, and its
# repair, clock trees and hold buffers grow its cells by about a third.
set top_need [expr {(($top_cells + $top_scan) * (1.0 + $top_growth) + $sram_area) / ($top_util + $util_aim)}]

# The partition spans the top's width less its margins, four of them stand
# in a column over the top's strip, and the die is 1.5 times as tall as
# wide. The narrowest partition is taken for which the strip holds the SRAM
# row and the top's free area holds its cells and SRAMs at its utilization.
set strip_least [expr {$sram_height + 2 * $strip_margin}]
proc stack {core_width} {
  global core_area core_margin partition_margin aspect channel_widths
  set band_width  [expr {$core_width + 2 * $core_margin}]
  set band_height [expr {$core_area / $core_width + 2 * $core_margin}]
  set top_width   [expr {$band_width + 2 * $partition_margin}]
  set top_height  [expr {$aspect * ($top_width + 2 * $core_margin) - 2 * $core_margin}]
  set strip [expr {$top_height - 4 * $band_height - [tcl::mathop::+ {*}$channel_widths]}]
  set free  [expr {$top_width * $top_height - 4 * $band_width * $band_height}]
  list $strip $free
}
set narrow 1.0
set wide   2000.0
while {$wide - $narrow > $site_width} {
  set middle [expr {($narrow + $wide) / 2}]
  lassign [stack $middle] strip free
  if {$strip >= $strip_least && $free >= $top_need} {
    set wide $middle
  } else {
    set narrow $middle
  }
}
set core_width  [expr {ceil($wide / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Rounding up to whole rows can take the die past the specification's
# outline goal for the partition, locked since freeze. The width then gives
# up whole sites until the die fits, as long as the core still holds its
# area.
set sites [expr {round($core_width / $site_width)}]
while {($sites * $site_width + 2 * $core_margin) * ($core_height + 2 * $core_margin) > $outline_goal} {
  incr sites -1
}
set core_width [expr {$sites * $site_width}]
if {$core_width * $core_height < $core_area} {
  error [format "a core of %.3f x %.3f um holds less than %.1f um2 within the outline goal" \
           $core_width $core_height $core_area]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
lassign [stack $core_width] strip free

puts [format "cell area %.1f um2, scan growth %.1f um2, core %.1f um2" $cell_area $scan_extra $core_area]
puts [format "top cells %.1f um2, scan growth %.1f um2, SRAMs %.1f um2, free area needed %.1f um2" \
        $top_cells $top_scan $sram_area $top_need]
puts [format "strip %.2f um (SRAM row needs %.2f), top free area %.1f um2" $strip $strip_least $free]
puts [format "outline %.3f x %.3f um" $die_width $die_height]

# -----------------------------------------------------------------------------
# Outline and rows
# -----------------------------------------------------------------------------
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $partition_signal_layers -clock $clock_layers_min-[lindex [split $partition_signal_layers -] 1]

# -----------------------------------------------------------------------------
# Pins by edge
# -----------------------------------------------------------------------------
# The neighbour bus crosses the channel straight: each nbr_in bit on the north
# edge stands over the nbr_out bit of the same index on the south edge, so the
# copy above meets it without a jog.
set pin_pitch [expr {4 * 0.048}]
set nbr_start [expr {round(0.70 * $die_width / 0.048) * 0.048 + 0.012}]
set index 0
foreach suffix [concat valid [lmap bit [lsort -integer [lmap port [get_ports nbr_in_data*] {
                  regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {set bit "data\[$bit\]"}]] {
  set x [expr {$nbr_start + $index * $pin_pitch}]
  place_pin -pin_name nbr_in_$suffix  -layer $pin_ver_layer -location [list $x $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
  place_pin -pin_name nbr_out_$suffix -layer $pin_ver_layer -location [list $x 0]           -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}
set west  [port_names {adc_*}]
set east  [port_names {aln_*}]
set placed [port_names {nbr_in_* nbr_out_*}]
set south {}
foreach name [port_names *] {
  if {$name ni [concat $west $east $placed]} {
    lappend south $name
  }
}
set_io_pin_constraint -region left:*   -pin_names $west
set_io_pin_constraint -region right:*  -pin_names $east
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -group -order -pin_names [port_names {adc_data[*]}]
set_io_pin_constraint -group -order -pin_names [port_names {aln_data[*]}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 1.0 -min_distance 0.192

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# -----------------------------------------------------------------------------
# Scan cells
# -----------------------------------------------------------------------------
source flow/scan/swap.tcl

write_db $::env(OUT)/2_floorplan.odb
