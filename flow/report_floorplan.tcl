# =============================================================================
# report_floorplan.tcl : utilization, channels and Vt share
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc box_area {box} {
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($::dbu * $::dbu)}
}

set core [box_area [$block getCoreArea]]
set cell_area 0.0
set tap_area  0.0
set sram_area 0.0
set cells 0
set slvt  0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getName] in $sram_masters} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master isBlock]} {
    lappend partitions $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}

file mkdir $::env(OUT)/reports
set out [open $::env(OUT)/reports/$report_name.txt w]
set die [$block getDieArea]
puts $out [format "%-34s %10.3f x %.3f um" "outline" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $out [format "%-34s %10.1f um2" "core area" $core]
puts $out [format "%-34s %10d" "standard cells" $cells]
puts $out [format "%-34s %10.1f um2" "standard cell area" $cell_area]
puts $out [format "%-34s %10.1f um2" "tap cell area" $tap_area]
puts $out [format "%-34s %10.1f %%  (limit %.0f %%)" "SLVT share of cells" [expr {100.0 * $slvt / max($cells, 1)}] [expr {100 * $slvt_max_share}]]

if {[llength $partitions] == 0} {
  puts $out [format "%-34s %10.1f %%  (target %.0f %%)" "partition utilization" [expr {100.0 * $cell_area / $core}] [expr {100 * $partition_util}]]
  puts $out [format "%-34s %10.1f %%" "with taps" [expr {100.0 * ($cell_area + $tap_area) / $core}]]
} else {

  # Top utilization counts the top's own cells and SRAMs over the core less
  # the partitions' footprints.
  set footprint 0.0
  set boxes {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set footprint [expr {$footprint + [box_area $box]}]
    lappend boxes [list [$box yMin] [$box yMax] [$inst getName]]
  }
  set free [expr {$core - $footprint}]
  set top_share [expr {100.0 * ($cell_area + $sram_area) / $free}]
  puts $out [format "%-34s %10.1f um2" "SRAM area" $sram_area]
  puts $out [format "%-34s %10.1f um2" "partition footprints" $footprint]
  puts $out [format "%-34s %10.1f %%  (target %.0f %%)" "top utilization" $top_share [expr {100 * $top_util}]]
  set upright 1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters && [$inst getOrient] ni {R0 R180 MX MY}} {
      set upright 0
    }
  }
  puts $out [format "%-34s %10s" "SRAMs upright" [expr {$upright ? "yes" : "no"}]]
  puts $out [format "%-34s %10s" "top reaches target, SRAMs upright" [expr {$upright && $top_share >= 100 * $top_util ? "yes" : "no"}]]

  # Channels between the partitions and to the die edge above the stack,
  # with the share of their rows that cells fill.
  proc channel_fill {low high} {
    set rows 0.0
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $low && [$box yMax] <= $high} {
        set rows [expr {$rows + [box_area $box]}]
      }
    }
    set cells 0.0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box yMin] >= $low && [$box yMax] <= $high} {
        set cells [expr {$cells + [box_area $box]}]
      }
    }
    expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}
  }
  set sorted [lsort -integer -index 0 $boxes]
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    lassign [lindex $sorted [expr {$index - 1}]] low_min low_max low_name
    lassign [lindex $sorted $index] high_min high_max high_name
    puts $out [format "%-34s %10.3f um, rows %.0f %% filled" "channel $low_name to $high_name" \
                 [expr {($high_min - $low_max) / double($dbu)}] [channel_fill $low_max $high_min]]
  }
  lassign [lindex $sorted end] high_min high_max high_name
  puts $out [format "%-34s %10.3f um, rows %.0f %% filled" "channel $high_name to die edge" \
               [expr {([$die yMax] - $high_max) / double($dbu)}] [channel_fill $high_max [$die yMax]]]
  lassign [lindex $sorted 0] low_min low_max low_name
  puts $out [format "%-34s %10.3f um" "strip and channel below $low_name" [expr {($low_min - [$die yMin]) / double($dbu)}]]
}
close $out
puts [read [open $::env(OUT)/reports/$report_name.txt]]
