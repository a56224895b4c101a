# =============================================================================
# detail_route.tcl : detailed route to a clean layout
# =============================================================================

source flow/closing.tcl

read_db $::env(OUT)/7_global_route.odb
set ::clock_tree_built 1
read_main_mode
read_hold_modes
set_dont_use $dont_use
read_wires

set level [[ord::get_db_block] getName]
lassign [split $signal_layers($level) -] low_layer high_layer

# -----------------------------------------------------------------------------
# clk_core_out's inverter pair
# -----------------------------------------------------------------------------
# The pair takes the cells chosen for their rise and fall delays on a routed
# layout of the same tree, since a new synthesis would rebuild the tree that
# they were chosen against. Only the two cells move if they have to.
set pair_file flow/$level/clock_out_pair.tcl
if {[file exists $pair_file]} {
  source $pair_file
  set block [ord::get_db_block]
  set swapped 0
  foreach name $clock_out_cells cell $clock_out_pair {
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $cell]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "clock output pair: no instance $name or cell $cell"
    }
    if {[[$inst getMaster] getName] ne $cell} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch $held
      incr swapped
    }
  }
  # The tree's inverter that feeds the pair alone may take a chosen cell too.
  # A tree that gives the pair no inverter of its own keeps its leaf.
  set feed   [[[$block findInst [lindex $clock_out_cells 0]] findITerm A] getNet]
  set driver [$feed getFirstOutput]
  set loads  [expr {[llength [$feed getITerms]] - 1}]
  set own_leaf [expr {$driver ne "NULL" && $loads == 1 && [string match INV* [[[$driver getInst] getMaster] getName]]}]
  if {[info exists clock_out_leaf_cell] && !$own_leaf} {
    puts "clock output pair: the net in front of the pair has no inverter of its own, its leaf stays"
  }
  if {[info exists clock_out_leaf_cell] && $own_leaf} {
    set leaf [$driver getInst]
    if {[[$leaf getMaster] getName] ne $clock_out_leaf_cell} {
      set held [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      $leaf swapMaster [[ord::get_db] findMaster $clock_out_leaf_cell]
      $leaf setDoNotTouch $held
      incr swapped
    }
    puts "clock output pair: [$leaf getName] in front of it ([[$leaf getMaster] getName])"
  }
  if {$swapped} {
    foreach name $clock_out_cells {
      [$block findInst $name] setPlacementStatus PLACED
    }
    detailed_placement
    foreach name $clock_out_cells {
      [$block findInst $name] setPlacementStatus FIRM
    }
    check_placement -verbose
  }
  foreach name $clock_out_cells {
    set inst [$block findInst $name]
    set dbu  [$block getDbUnitsPerMicron]
    puts [format "clock output pair: %s (%s) at %.3f %.3f um" $name [[$inst getMaster] getName] \
            [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
  }
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
file mkdir $::env(OUT)/reports
set drc_report $::env(OUT)/reports/route_drc.rpt
file delete -force $drc_report
detailed_route -bottom_routing_layer $low_layer -top_routing_layer $high_layer \
  -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1

write_db  $::env(OUT)/8_route.odb
write_def $::env(OUT)/8_route.def

# -----------------------------------------------------------------------------
# Violations left
# -----------------------------------------------------------------------------
# The router writes its report only when violations remain, so a missing
# report means a clean route and an unreadable one fails the stage.
set violations 0
if {[file exists $drc_report]} {
  set text [read [open $drc_report]]
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "no violation found in the non-empty report $drc_report"
  }
}
puts "router violations: $violations"
if {$violations} {
  error "$violations routing violations remain, see $drc_report"
}
