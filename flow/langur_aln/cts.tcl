# =============================================================================
# cts.tcl : top clock trees and repair at both corners
# =============================================================================

source flow/closing.tcl

read_db $::env(OUT)/5_place.odb
read_main_mode
set_dont_use $dont_use
read_wires

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that talk to them. Their clock pins are taken off
# here and hung on the register tree once it stands. Where a clock gate
# drives the pin, the gate's clock pin is taken off instead, and the gate
# stands in the place of the pin's buffer.
set sram_clocks {}
set sram_gates  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
      set iterm [$gate findITerm CLK]
      lappend sram_gates $iterm
    }
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks], [llength $sram_gates] of them through gates"

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# The core tree reaches the top's registers and the partitions' clk_core
# pins, whose own insertion the views give, and aclk below its clock gate.
# Each adc_clk runs from its test mux beside the west pin into its
# partition, and pt_clk reaches the two pass-through stages.
set mux_nets {}
foreach net [concat [get_nets -of_objects [get_pins $top_mux_pins]] [get_nets -of_objects [get_ports $top_mux_ports]]] {
  lappend mux_nets [get_full_name $net]
}
set_cts_config -skip_nets [lsort -unique $mux_nets]
estimate_parasitics -placement
# Sign-off holds the slew at every register clock pin to 60 ps at TT. The
# AXI status registers stand beside the partitions whose status they take,
# along the west edge, and one leaf of the aclk tree gathered 19 of them over
# 60 um, which routed to 88 ps at TT while the builder's estimate was 38 ps.
# Its clusters are therefore kept to 35 um across; at 30 um the builder
# stopped on later placements with CTS-0900 (run 14). The test muxes stay
# single: the builder had copied pt_clk's twice, whose outputs the polarity
# check does not start from, and the pin then met three cells unbuffered.
set top_clock_cluster_span 35.0
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $top_clock_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $top_clock_cluster_span -no_gate_clones

# -----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# -----------------------------------------------------------------------------
# Each pin joins the leaf net of the nearest register that its old net now
# reaches through the tree's buffers.
proc tree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getGeometries] ne ""} {
    set box [$iterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach item $sram_clocks {
  lassign $item iterm old_net
  lassign [pin_centre $iterm] x y
  set best ""
  set best_distance ""
  foreach net [tree_nets $old_net] {
    foreach sink [$net getITerms] {
      if {![string match SDF* [[[$sink getInst] getMaster] getName]]} continue
      lassign [pin_centre $sink] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no register on the tree of [$old_net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # The SRAM's own buffer or gate below takes the place of the two inverters
  # above the register, so the pin joins the net that feeds them, which
  # carries the true clock too. A pin one stage late wanted about 20 ps more
  # hold padding on the write data, which the slow corner then paid two and
  # a half times over in setup. Where the register's net has fewer than two
  # inverters above it, the pin stays on that net.
  set feed $best
  set climbed 0
  while {$climbed < 2} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^INV} [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set feed [$input getNet]
    incr climbed
  }
  set place "on the register's own net"
  if {$climbed == 2} {
    set best $feed
    set place "two inverters above the register"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %s, %.1f um from it" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [$best getName] $place [expr {$best_distance / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# clk_core_out's own leaf
# -----------------------------------------------------------------------------
# The pair's cells and the inverter in front of it are chosen together for
# their rise and fall delays, which needs an inverter that drives the pair
# alone. Where the builder hangs the pair on a leaf of registers, the pair
# gets an inverter of its own beside it, a copy of that leaf fed from the
# leaf's input, so the clock's polarity stays.
set pair_input [[$block findInst [lindex $clock_out_cells 0]] findITerm A]
set shared_leaf [[[$pair_input getNet] getFirstOutput] getInst]
if {![string match INV* [[$shared_leaf getMaster] getName]]} {
  error "clk_core_out's pair hangs on [$shared_leaf getName], which is no inverter"
}
if {[llength [[$pair_input getNet] getITerms]] > 2} {
  set own_leaf [odb::dbInst_create $block [$shared_leaf getMaster] clock_out_leaf]
  set own_net  [odb::dbNet_create $block clock_out_leaf_net]
  $own_net setSigType CLOCK
  [$own_leaf findITerm A] connect [[$shared_leaf findITerm A] getNet]
  [$own_leaf findITerm Y] connect $own_net
  set pair_first [$block findInst [lindex $clock_out_cells 0]]
  set held [$pair_first isDoNotTouch]
  $pair_first setDoNotTouch 0
  $pair_input disconnect
  $pair_input connect $own_net
  $pair_first setDoNotTouch $held
  lassign [[$block findInst [lindex $clock_out_cells 0]] getLocation] pair_x pair_y
  $own_leaf setLocation [expr {$pair_x - [[$own_leaf getMaster] getWidth]}] $pair_y
  $own_leaf setPlacementStatus PLACED
  global_connect
  detailed_placement
  puts "clk_core_out's pair: inverter clock_out_leaf of its own, fed beside [$shared_leaf getName]"
}

# Each ungated SRAM clock pin gets a buffer of its own, because its load
# alone slowed the leaf's edge at the registers beside it past the slew
# limit. A gate drives its pin alone.
set index 0
foreach item $sram_clocks {
  set pin [lindex $item 0]
  if {$pin in $sram_gates} continue
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  incr index
}

# The mux control flops stay off the core tree, each clock port driving them
# through one buffer of its own.
foreach port $top_mux_ports {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  set flops {}
  foreach load $loads {
    foreach pattern $top_mux_flops {
      if {[string match $pattern [get_full_name $load]]} {
        lappend flops $load
      }
    }
  }
  if {[llength $flops]} {
    insert_buffer -buffer_cell $top_root_buffer -load_pins $flops -buffer_name ${port}_flop_buffer -net_name ${port}_flops
  }
}

# pt_clk's pin gets a buffer of its own in front of its test mux, as a port
# that meets logic must.
insert_buffer -buffer_cell $top_root_buffer -load_pins [get_pins u_clk_ctrl.u_pt_tmux.u_mux/A1] \
  -buffer_name pt_clk_port_buffer -net_name pt_clk_port

source flow/scan/restitch.tcl

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives.
set ::clock_tree_built 1
read_main_mode
read_hold_modes
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------
# test_mode and its inverse reach the test muxes, which sit in clock paths,
# so their wires are priced like a clock's and their length goes unseen. A
# buffer beside each mux pin makes the long nets ordinary ones.
set test_mode_buffer BUFx4_ASAP7_75t_R
set index 0
foreach pin [get_pins u_clk_ctrl.u_*tmux*.u_mux/A2] {
  insert_buffer -buffer_cell $test_mode_buffer -load_pins [list $pin] -buffer_name test_mode_n_buffer_$index \
    -net_name test_mode_n_$index
  incr index
}
set index 0
foreach pin [get_pins u_clk_ctrl.u_*tmux*.u_mux/B2] {
  insert_buffer -buffer_cell $test_mode_buffer -load_pins [list $pin] -buffer_name test_mode_buffer_$index \
    -net_name test_mode_$index
  incr index
}
check_clock_polarity $clock_roots
repair_test_strap
read_main_mode
# Unlike the partition, the top repairs hold here too: with hold on global
# routes alone its rows had no room for the hold cells (run 14, section 4).
# Its aim is the global route's less the 30 ps by which placement estimates
# read a chain of hold cells fast (tree_hold_margin).
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $tree_hold_margin
restore_hold_cell_drive -placement $tree_hold_margin

# -----------------------------------------------------------------------------
# Test clock balance at the partitions
# -----------------------------------------------------------------------------
# Under scan_clk each partition's adc_clk and clk_core pins are one clock, and
# its FIFO paths between them keep their hold checks. The partition closed
# them for pins at most 60 ps apart. Both pins hang on the core tree here, the
# adc pin behind its test mux, so it trails; where it would still lead, the
# mux's scan input is delayed. The functional adc_clk, on the mux's other
# input, is left as it is.
proc scan_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene $::test_scene -digits 3 $pin
  }
  if {![regexp -line {\(scan_clk \^\) r (\S+):\S+} $text -> early] || ![string is double -strict $early]} {
    error "no scan_clk arrival at $pin"
  }
  return $early
}

set test_scene [file rootname [file tail [lindex [env_list HOLD_SDCS] 0]]]_fast
foreach band {0 1 2 3} {
  set mux_pin u_clk_ctrl.u_adc_tmux_$band.u_mux/B1
  set added 0
  while 1 {
    estimate_parasitics -placement
    set gap [expr {[scan_arrival u_band_$band/clk_core] + $test_clock_offset - [scan_arrival u_band_$band/adc_clk]}]
    if {$gap < $test_clock_step / 2.0 || $added >= $test_clock_max_cells} break
    insert_buffer -buffer_cell $test_clock_cell -load_pins [get_pins $mux_pin] \
      -buffer_name test_clock_${band}_$added -net_name test_clock_${band}_$added
    set_dont_touch [get_cells test_clock_${band}_$added]
    incr added
  }
  puts [format "partition %d: %d delay cells at its adc test mux, %.1f ps left" $band $added $gap]
}

# Later repair in the main mode, where scan_clk is no clock, would buffer its
# nets again and move the test clocks.
set scan_clock_nets {}
set queue [list [[$block findBTerm scan_clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net in $scan_clock_nets} continue
  lappend scan_clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
foreach net $scan_clock_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "scan_clk nets held: [llength $scan_clock_nets]"

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
check_clock_polarity $clock_roots
check_constrained
check_macros
check_supplies
estimate_parasitics -placement
set report_name cts
set report_parasitics "estimated placement parasitics"
source flow/report_closing.tcl

write_db  $::env(OUT)/6_cts.odb
write_def $::env(OUT)/6_cts.def
