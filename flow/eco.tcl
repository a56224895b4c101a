# =============================================================================
# eco.tcl : hold and setup repair on the routed layout
# =============================================================================

source flow/closing.tcl

read_db $::env(OUT)/8_trim.odb
set ::clock_tree_built 1
read_main_mode
read_hold_modes
set_dont_use $dont_use

set level [[ord::get_db_block] getName]
lassign [split $signal_layers($level) -] low_layer high_layer
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cells that stay
# -----------------------------------------------------------------------------
# clk_core_out's pair, its leaf and the leaf's own feed were chosen for their
# rise and fall delays, so the repair leaves them as they are, with the tie
# cell that holds the leaf's other input.
set pair_file flow/$level/clock_out_pair.tcl
if {[file exists $pair_file]} {
  source $pair_file
  foreach name $clock_out_cells {
    set_dont_touch [get_cells $name]
  }
  set feed [[[$block findInst [lindex $clock_out_cells 0]] findITerm A] getNet]
  set_dont_touch [get_cells [[[$feed getFirstOutput] getInst] getName]]
  foreach name {clock_out_feed clock_out_tie} {
    if {[$block findInst $name] ne "NULL"} {
      set_dont_touch [get_cells $name]
    }
  }
}

# -----------------------------------------------------------------------------
# Repair on extracted parasitics
# -----------------------------------------------------------------------------
# The SRAM data inputs want about 50 ps of hold at FF, and on global routes
# their setup left no room for it. The routed layout gains setup, so the few
# ends that still miss hold are mended here, on extracted wires, with
# buffers alone. Slew and load limits stay with sign-off's electrical
# check: the layout's timer reads long resistive nets slower than sign-off's
# (run 13), and on the routed top it buffered 182 nets for 403 pins and gave
# up 29 ps of setup (run 14).
#
# Only the ends that miss the margin are padded (-hold_missed_only): padding
# every end to the repair's own aim put back 1,818 of the hold cells that the
# trim had taken out, for five ends that missed (run 16).
#
# The extracted coupling capacitance is counted in the delays (-for_timing),
# as sign-off counts it. Without it the repair read hold cells' nets at a
# tenth of their load and padded paths that sign-off finds met (run 16).
set drc_report $::env(OUT)/reports/eco_drc.rpt
file delete -force $drc_report
repair_routed_timing -skip_design -hold_margin $eco_hold_margin -setup_margin 0 -hold_args -hold_missed_only \
  -extract_args "-for_timing -ext_model_file $platform/rcx_patterns.rules" \
  -route_args "-bottom_routing_layer $low_layer -top_routing_layer $high_layer -droute_end_iter $route_iterations -output_drc $drc_report"

# -----------------------------------------------------------------------------
# Ends that the repair left
# -----------------------------------------------------------------------------
# The repair can leave an end that still misses hold (RSZ-0064), such as a
# scan input's path into its chain's first register, whose buffers it counts
# as done. Each such pin gets one delay cell of its own in front of it where
# its setup has room for the cell, and the changed nets are routed again.
set index 0
for {set pass 1} {$pass <= $eco_hold_passes} {incr pass} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set misses {}
  foreach scene [lmap scene [sta::scenes] {get_name $scene}] {
    foreach path [find_timing_paths -scene $scene -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      if {[string first / $end] >= 0} {
        lappend misses $end
      }
    }
  }
  set misses [lsort -unique $misses]
  puts "hold ends left, pass $pass: [llength $misses]"
  if {[llength $misses] == 0} break
  global_route -start_incremental
  set added 0
  foreach pin $misses {
    set setup ""
    foreach scene [lmap scene [sta::scenes] {get_name $scene}] {
      foreach path [find_timing_paths -scene $scene -to [get_pins $pin] -path_delay max] {
        set slack [get_property $path slack]
        if {$setup eq "" || $slack < $setup} {
          set setup $slack
        }
      }
    }
    if {$setup ne "" && $setup < $eco_setup_guard} {
      puts [format "hold end %s left: setup slack %.1f ps leaves no room for a delay cell" $pin $setup]
      continue
    }
    puts "delay cell eco_hold_$index in front of $pin"
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $pin] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
    incr added
  }
  if {$added == 0} break
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $low_layer -top_routing_layer $high_layer \
    -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1
}

# -----------------------------------------------------------------------------
# Slew ends
# -----------------------------------------------------------------------------
# A repair buffer can end up driving a detoured net. On the routed top an
# INVx1 from setup repair drove 31.8 um of scan link to an SI pin at 326 ps
# against Liberty's 320 (run 18). Each pin that the extracted layout reads
# over its limit gets its driver one drive strength larger, of the same
# function and threshold flavor, and the changed nets are routed again.
# Buffering is left out, for the reason given above.
proc larger_drive {master_name} {
  if {![regexp {^(.+)x([0-9]+)(p[0-9]+)?(_ASAP7_75t_[A-Z]+)$} $master_name -> base whole part flavor]} {
    return ""
  }
  set strength [expr {$whole + ($part eq "" ? 0.0 : "0.[string range $part 1 end]")}]
  set best ""
  set best_strength 0.0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+)x([0-9]+)(p[0-9]+)?(_ASAP7_75t_[A-Z]+)$} $name -> other_base other_whole other_part other_flavor]} {
        continue
      }
      if {$other_base ne $base || $other_flavor ne $flavor} {
        continue
      }
      set other [expr {$other_whole + ($other_part eq "" ? 0.0 : "0.[string range $other_part 1 end]")}]
      if {$other > $strength && ($best eq "" || $other < $best_strength)} {
        set best $name
        set best_strength $other
      }
    }
  }
  return $best
}

set resized 0
for {set pass 1} {$pass <= $eco_hold_passes} {incr pass} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set drivers {}
  set rows [regexp -all -line {\(VIOLATED\)} $text]
  set pins 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    incr pins
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  if {$pins != $rows} {
    error "read $pins of the $rows slew violations in the report"
  }
  set drivers [lsort -unique $drivers]
  puts "slew drivers to resize, pass $pass: [llength $drivers]"
  if {[llength $drivers] == 0} break
  global_route -start_incremental
  set changed 0
  foreach name $drivers {
    set master [[[$block findInst $name] getMaster] getName]
    set larger [larger_drive $master]
    if {$larger eq "" || [catch {replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]}]} {
      puts "slew driver $name ($master) left as it is"
      continue
    }
    puts "slew driver $name: $master to $larger"
    incr resized
    incr changed
  }
  if {$changed == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $low_layer -top_routing_layer $high_layer \
    -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1
}
puts "slew drivers resized: $resized"

write_db  $::env(OUT)/9_eco.odb
write_def $::env(OUT)/9_eco.def

set violations 0
if {[file exists $drc_report]} {
  set text [read [open $drc_report]]
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "no violation found in the non-empty report $drc_report"
  }
}
puts "router violations after the repair: $violations"
if {$violations} {
  error "$violations routing violations remain, see $drc_report"
}
