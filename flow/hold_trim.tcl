# =============================================================================
# hold_trim.tcl : hold cells that the routed layout does not need
# =============================================================================
# Hold is first repaired right after the tree on placement estimates, and
# again on global routes. Both read chains of hold cells faster than the
# extracted layout does, and no later step took a cell out: at the top of
# release 1.4, 4,007 of 6,666 hold cells kept more than 40 ps of hold slack
# in every mode at both corners (run 14, section 1). This stage times the
# routed layout in every mode that sign-off times, at both corners, with the
# coupling capacitance of the extracted wires counted in the delays as
# sign-off counts it, and takes out each hold cell whose paths keep the trim
# margin without it. What misses after that is mended by the repair of the
# next stage.

source flow/closing.tcl

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# A hold cell goes only where each of its paths keeps this much hold slack
# without it, at both corners in every mode: the routed repair's margin,
# which covers what flat timing reads worse, and 5 ps for the nets that are
# routed again without the cell. A cell stays where its driver's setup slack
# is under the guard, since the driver takes the cell's loads. Rounds end
# when one takes out fewer cells than the last count.
set trim_cell_pattern {^hold[0-9]+$}
set trim_hold_margin  [expr {$eco_hold_margin + 5.0}]
set trim_setup_guard  15.0
set trim_rounds       8
set trim_last_count   20

read_db $::env(OUT)/8_route.odb
set ::clock_tree_built 1
set_dont_use $dont_use

set level [[ord::get_db_block] getName]
lassign [split $signal_layers($level) -] low_layer high_layer
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Every mode at both corners
# -----------------------------------------------------------------------------
# The repair stages time the scan views at the fast corner alone, and leave
# reduced_rate to the same tree as full_rate. A cell taken out shortens its
# paths in all of them, so each is timed here at both corners. Each mode's
# scenes come before its constraints, as in read_hold_modes.
set trim_sdcs [env_list MODE_SDCS]
if {[llength $trim_sdcs] == 0} {
  error "MODE_SDCS names no constraints"
}
foreach sdc $trim_sdcs {
  set mode [file rootname [file tail $sdc]]
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  read_constraints $sdc
}
set trim_scenes {}
foreach scene [sta::scenes] {
  set name [get_name $scene]
  if {[string match *_slow $name] || [string match *_fast $name]} {
    lappend trim_scenes $name
  }
}
puts "trim scenes: $trim_scenes"
if {[llength $trim_scenes] != 2 * [llength $trim_sdcs]} {
  error "expected [expr {2 * [llength $trim_sdcs]}] scenes, found: $trim_scenes"
}

# Without -for_timing the extracted coupling capacitance is left out of the
# delays. On release 1.4's top a hold cell's input net then read 0.27 fF
# where the written parasitics give 3.70 fF, and the path through it 25.9 ps
# of hold slack where sign-off's reading gives 47.5 ps.
proc trim_extract {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

# -----------------------------------------------------------------------------
# Cost of taking a cell out
# -----------------------------------------------------------------------------
# For each scene and each edge, the worst hold path through the cell's input
# loses the cell's own delay on that path. The cell may go if every such path
# keeps the trim margin without it. The hold cells on those paths are
# returned too, with the cell's largest delay, since cells of one path taken
# out together each take the others' delays from its slack.
proc trim_cost {name} {
  set worst ""
  set delay 0.0
  set on_paths [list $name]
  set input [get_pins $name/A]
  foreach scene $::trim_scenes {
    foreach edge {-rise_through -fall_through} {
      foreach path [find_timing_paths -scene $scene $edge $input -path_delay min -group_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        set at_input ""
        set at_output ""
        foreach point [get_property $path points] {
          set pin [get_full_name [get_property $point pin]]
          if {$pin eq "$name/A"} {
            set at_input [get_property $point arrival]
          } elseif {$pin eq "$name/Y"} {
            set at_output [get_property $point arrival]
          }
          set inst [file dirname $pin]
          if {[regexp $::trim_cell_pattern $inst] && $inst ni $on_paths} {
            lappend on_paths $inst
          }
        }
        if {$at_input eq "" || $at_output eq ""} {
          error "path through $name in $scene does not pass its pins"
        }
        set left [expr {$slack - ($at_output - $at_input)}]
        if {$worst eq "" || $left < $worst} {
          set worst $left
        }
        set delay [expr {max($delay, $at_output - $at_input)}]
      }
    }
  }
  list $worst $on_paths $delay
}

# Setup at the cell's driver: its net takes the cell's loads, and the other
# loads of that net slow down.
proc trim_setup {name} {
  set net [[[[ord::get_db_block] findInst $name] findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set worst ""
  foreach scene $::trim_scenes {
    foreach path [find_timing_paths -scene $scene -through $pin -path_delay max -group_path_count 1] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc trim_worst_hold {} {
  set lines {}
  foreach scene $::trim_scenes {
    set path [lindex [find_timing_paths -scene $scene -path_delay min -group_path_count 1] 0]
    lappend lines [format "%s %.1f" $scene [get_property $path slack]]
  }
  join $lines ", "
}

proc trim_area {names} {
  set area 0.0
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------
# Each round takes out the cells that may go, the most slack first. A cell
# that shares a worst path with cells taken out before it in the round counts
# their delays against its slack. The layout is then routed and extracted
# again, and the next round times it anew.
set drc_report $::env(OUT)/reports/trim_drc.rpt
file delete -force $drc_report
trim_extract
puts "worst hold before the trim: [trim_worst_hold]"
set total 0
set total_area 0.0
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set costs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $trim_cell_pattern $name] || [$inst isDoNotTouch]} continue
    lassign [trim_cost $name] left on_paths delay
    if {$left eq "" || $left < $trim_hold_margin} continue
    lappend costs [list $name $left $on_paths $delay]
  }
  set costs [lsort -real -decreasing -index 1 $costs]
  set chosen {}
  set taken [dict create]
  set touched [dict create]
  set tight 0
  foreach item $costs {
    lassign $item name left on_paths delay
    # Cells taken out that lie on this cell's worst paths, or whose worst
    # paths pass this cell
    set sharing [expr {[dict exists $touched $name] ? [dict get $touched $name] : {}}]
    foreach other $on_paths {
      if {[dict exists $taken $other] && $other ni $sharing} {
        lappend sharing $other
      }
    }
    set used 0.0
    foreach other $sharing {
      set used [expr {$used + [dict get $taken $other]}]
    }
    if {$left - $used < $trim_hold_margin} continue
    set setup [trim_setup $name]
    if {$setup ne "" && $setup < $trim_setup_guard} {
      incr tight
      continue
    }
    lappend chosen $name
    dict set taken $name $delay
    foreach other $on_paths {
      if {$other ne $name} {
        dict lappend touched $other $name
      }
    }
  }
  set area [trim_area $chosen]
  puts [format "trim round %d: %d cells may go, %d taken out (%.1f um2), %d kept for setup" \
          $round [llength $costs] [llength $chosen] $area $tight]
  if {[llength $chosen] == 0} break
  global_route -start_incremental
  remove_buffers [get_cells $chosen]
  foreach name $chosen {
    if {[$block findInst $name] ne "NULL"} {
      error "hold cell $name is still in the layout"
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $low_layer -top_routing_layer $high_layer \
    -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1
  incr total [llength $chosen]
  set total_area [expr {$total_area + $area}]
  trim_extract
  puts "worst hold after round $round: [trim_worst_hold]"
  if {[llength $chosen] < $trim_last_count} break
}
puts [format "hold cells taken out: %d, %.1f um2" $total $total_area]

# -----------------------------------------------------------------------------
# Ends left under the routed repair's margin
# -----------------------------------------------------------------------------
# Two cells taken out for different worst paths can both lie on a third
# path, which then loses both delays. The routed repair times the scan views
# at FF alone and leaves reduced_rate out, so such ends are padded here, in
# every mode at both corners.
set misses 0
foreach scene $trim_scenes {
  incr misses [llength [find_timing_paths -scene $scene -path_delay min -slack_max $eco_hold_margin \
                          -group_path_count 10000 -endpoint_path_count 1]]
}
puts "hold ends under $eco_hold_margin ps after the trim, over all scenes: $misses"
if {$misses} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $low_layer -top_routing_layer $high_layer \
    -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1
  trim_extract
  puts "worst hold after the repair: [trim_worst_hold]"
}

write_db  $::env(OUT)/8_trim.odb
write_def $::env(OUT)/8_trim.def

set violations 0
if {[file exists $drc_report]} {
  set text [read [open $drc_report]]
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "no violation found in the non-empty report $drc_report"
  }
}
puts "router violations after the trim: $violations"
if {$violations} {
  error "$violations routing violations remain, see $drc_report"
}
