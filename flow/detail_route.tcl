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
# they were chosen against. Only the chain's cells move if they have to.
#
# A cell of the chain takes its chosen cell in place. An inverter takes
# another inverter's; a NAND or NOR gate stands in for one with all its
# inputs on the inverter's input net, and is made anew in its place.
proc clock_out_set_cell {inst cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock output pair: no cell $cell"
  }
  if {[[$inst getMaster] getName] eq $cell} {
    return 0
  }
  if {![regexp {^(INV|NAND[23]|NOR[23])x} $cell]} {
    error "clock output pair: $cell stands in for no inverter"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[string match INV* $cell] && [string match INV* [[$inst getMaster] getName]]} {
    $inst swapMaster $master
    $inst setDoNotTouch $held
    return 1
  }
  set block [ord::get_db_block]
  set name  [$inst getName]
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [clock_out_make $name $cell $input_net $output_net $x $y]
  $inst setOrient $orient
  $inst setDoNotTouch $held
  return 1
}

# A cell of the chain made at x, y, its inputs all on one net.
proc clock_out_make {name cell input_net output_net x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set iterm [$inst findITerm [$mterm getName]]
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input_net
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $output_net
    }
  }
  global_connect
  return $inst
}

set pair_file flow/$level/clock_out_pair.tcl
if {[file exists $pair_file]} {
  source $pair_file
  set block [ord::get_db_block]
  set swapped 0
  global_route -start_incremental
  foreach name $clock_out_cells cell $clock_out_pair {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock output pair: no instance $name"
    }
    incr swapped [clock_out_set_cell $inst $cell]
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
    set leaf_name [[$driver getInst] getName]
    # The tree inverter in front of that leaf drives other leaves too, and
    # its load skews its rise and fall unequally at the two corners: on the
    # tree of release 1.4 it moved the fall against the rise by 3.2 ps at SS
    # and 1.0 ps at FF, which left no choice of the three cells behind it
    # within the pulse window at FF (run 15). With a chosen feed the leaf
    # gets a feeding cell of its own, fed from that inverter's input and
    # placed beside it, so that the clock's polarity and the number of
    # stages stay. Its nets are routed globally here, and the tree before it
    # stays as built.
    if {[info exists clock_out_feed_cell]} {
      set leaf_input [[$block findInst $leaf_name] findITerm A]
      set shared_feed [[[$leaf_input getNet] getFirstOutput] getInst]
      if {![string match INV* [[$shared_feed getMaster] getName]]} {
        error "clock output pair: $leaf_name hangs on [$shared_feed getName], which is no inverter"
      }
      set feed_net [odb::dbNet_create $block clock_out_feed_net]
      $feed_net setSigType CLOCK
      lassign [$shared_feed getLocation] feed_x feed_y
      clock_out_make clock_out_feed $clock_out_feed_cell [[$shared_feed findITerm A] getNet] $feed_net \
        [expr {$feed_x + [[$shared_feed getMaster] getWidth]}] $feed_y
      $leaf_input disconnect
      $leaf_input connect $feed_net
      lappend clock_out_cells clock_out_feed
      incr swapped
      puts "clock output pair: clock_out_feed of its own ($clock_out_feed_cell), beside [$shared_feed getName]"
    }
    incr swapped [clock_out_set_cell [$driver getInst] $clock_out_leaf_cell]
    lappend clock_out_cells $leaf_name
    puts "clock output pair: $leaf_name in front of it ([[[$block findInst $leaf_name] getMaster] getName])"

    # With all its inputs on one net, the leaf's output follows whichever
    # input's wire the simulator finds the shorter, by femtoseconds: at FF
    # the two inputs' arcs of run 16's NAND2x2 leaf differ by 1.4 ps, and the
    # shorter wire, by 17 fs, took the faster one. A chosen input alone
    # therefore switches, and a tie cell beside the leaf holds the others at
    # the level that lets it through.
    if {[info exists clock_out_leaf_input]} {
      set leaf [$block findInst $leaf_name]
      set tie_cell [expr {[string match NAND* $clock_out_leaf_cell] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie_net  [odb::dbNet_create $block clock_out_tie_net]
      lassign [$leaf getLocation] leaf_x leaf_y
      clock_out_make clock_out_tie $tie_cell NULL $tie_net [expr {$leaf_x + [[$leaf getMaster] getWidth]}] $leaf_y
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $clock_out_leaf_input} {
          $iterm disconnect
          $iterm connect $tie_net
        }
      }
      lappend clock_out_cells clock_out_tie
      incr swapped
      puts "clock output pair: $leaf_name switches on $clock_out_leaf_input alone, the other inputs on clock_out_tie ($tie_cell)"
    }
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
  global_route -end_incremental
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
