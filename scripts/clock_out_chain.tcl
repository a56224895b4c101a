# =============================================================================
# clock_out_chain.tcl : clk_core_out's chain delays per choice of its cells
# =============================================================================
# Reads the routed top with its partitions at one corner, as write_sdf.tcl
# does for the SDF, swaps every combination of candidate cells into the
# chain in front of clk_core_out (clock_out_feed, clock_out_leaf and the
# pair) and writes, for each, the delay of both clk_fast edges from the input
# of the tree inverter that feeds clock_out_feed to the port: late at SS and
# early at FF, as the rate switch run takes them from the SDF. The wires keep
# their routed parasitics. The ranking is made by
# scripts/clock_out_chain_rank.py.
#
# INPUTS names the leaf's inputs that stay on clock_out_feed's net; the
# others are taken off it, as a tie cell holds them in the layout. A pin put
# on that net has no parasitics, so a set of inputs that the routed top does
# not have there is not timed, and the file says so.

source flow/settings.tcl

proc chain_fail {text} {
  puts "clock_out_chain: FAIL $text"
  exit 1
}

foreach name {TOP_NETLIST BAND_NETLIST TOP_SPEF BAND_SPEF CORNER OUT FEEDS LEAFS FIRSTS SECONDS INPUTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    chain_fail "$name is not set"
  }
}
foreach name {TOP_NETLIST BAND_NETLIST TOP_SPEF BAND_SPEF} {
  if {![file exists $::env($name)]} {
    chain_fail "$::env($name) is missing"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  chain_fail "corner $corner is neither SS nor FF"
}
set bands {u_band_0 u_band_1 u_band_2 u_band_3}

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
read_verilog $::env(BAND_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier langur_aln
read_spef $::env(TOP_SPEF)
foreach band $bands {
  read_spef -path $band $::env(BAND_SPEF)
}

# The same clocks, loads and drivers as the SDF's session, at full rate in a
# functional mode.
create_clock -name clk_fast -period 888.9 [get_ports clk_fast]
create_clock -name clk_slow -period 1333.3 [get_ports clk_slow]
create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set mux u_clk_ctrl.u_clk_mux
set_case_analysis 1 [get_pins $mux.u_fast_gate/B]
set_case_analysis 0 [get_pins $mux.u_slow_gate/B]
set_case_analysis 0 [get_ports test_mode]

set chain [list clock_out_feed clock_out_leaf {*}$clock_out_cells]
foreach name $chain {
  if {[get_cells -quiet $name] eq ""} {
    chain_fail "no instance $name in the routed top"
  }
}
set tree_pin [get_pins -of_objects [get_nets -of_objects [get_pins clock_out_feed/A]] -filter "direction == output"]
if {[llength $tree_pin] != 1} {
  chain_fail "clock_out_feed's input has no single driver"
}
set reference [get_pins -of_objects [get_cells -of_objects $tree_pin] -filter "direction == input"]
if {[llength $reference] != 1} {
  chain_fail "the tree cell in front of clock_out_feed has no single input"
}
set port [get_ports clk_core_out]
set pick [expr {$corner eq "SS" ? 1 : 0}]

# Leaf inputs on the feed's net
set feed_net [get_nets -of_objects [get_pins clock_out_feed/Y]]
set held_inputs {}
foreach pin [get_pins -of_objects [get_cells clock_out_leaf] -filter "direction == input"] {
  if {[get_full_name [get_nets -quiet -of_objects $pin]] eq [get_full_name $feed_net]} {
    lappend held_inputs [get_property $pin lib_pin_name]
  }
}
set inputs [split $::env(INPUTS) ,]
foreach name $inputs {
  if {$name ni $held_inputs} {
    set out [open $::env(OUT) w]
    puts $out "# not timed: leaf inputs [join $inputs ,], as the routed top has only [join $held_inputs ,] of\
               clock_out_leaf on [get_full_name $feed_net]"
    close $out
    puts "clock_out_chain: PASS $corner, leaf inputs [join $inputs ,] not timed: only [join $held_inputs ,] on the feed's net"
    exit 0
  }
}
foreach name $held_inputs {
  if {$name ni $inputs} {
    disconnect_pin [get_full_name $feed_net] [get_pins clock_out_leaf/$name]
  }
}

# The leaf's other inputs come off the tie cell, which holds the value of
# the leaf in the layout, and take each candidate's own non-controlling
# value by case analysis: 1 on a NAND and 0 on a NOR. A NOR behind the
# layout's tie-high would pass no edge.
set tied_pins {}
foreach pin [get_pins -of_objects [get_cells clock_out_leaf] -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {$name in $inputs} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    disconnect_pin [get_full_name $net] $pin
  }
  lappend tied_pins $name
}

# Arrivals of the clk_fast rise and fall at an object, early or late, and
# the transition that each makes there.
proc edge_arrivals {object {transitions_name ""}} {
  global pick
  if {$transitions_name ne ""} {
    upvar 1 $transitions_name transitions
  }
  set transitions {}
  sta::redirect_string_begin
  report_arrival -digits 4 $object
  set text [sta::redirect_string_end]
  set found {}
  foreach edge {^ v} {
    set quoted [expr {$edge eq "^" ? "\\^" : $edge}]
    set pattern [format {\(clk_fast %s\) r (\S+):(\S+) f (\S+):(\S+)} $quoted]
    if {![regexp -line $pattern $text -> rise_early rise_late fall_early fall_late]} {
      chain_fail "no arrival of clk_fast $edge at [get_full_name $object]:\n$text"
    }
    set kept {}
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] transition {r f} {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend kept [expr {$pick ? $late : $early}]
        lappend transitions $transition
      }
    }
    if {[llength $kept] != 1} {
      chain_fail "clk_fast $edge makes [llength $kept] transitions at [get_full_name $object]"
    }
    lappend found [lindex $kept 0]
  }
  return $found
}

# Delay of the leaf from an input to its output's rise or fall.
proc leaf_arc {pin transition} {
  global pick
  set name [expr {$transition eq "r" ? "rise" : "fall"}]
  foreach edge [get_timing_edges -from [get_pins clock_out_leaf/$pin] -to [get_pins clock_out_leaf/Y]] {
    foreach arc [$edge timing_arcs] {
      if {[$arc to_edge_name] eq $name} {
        return [expr {[$edge arc_delay $arc [sta::cmd_scene] [expr {$pick ? "max" : "min"}]] * 1e12}]
      }
    }
  }
  chain_fail "clock_out_leaf has no arc from $pin to the output's $name"
}

# The leaf's output arrival as the simulator takes it, and the gap between
# the tied inputs that decided it. The simulator delays the output by the
# input that made it change: the first input to arrive on the edge that a
# controlling value makes (a NAND's rise, a NOR's fall) and the last one on
# the other. It counts in whole femtoseconds, and of inputs that arrive in
# the same one it takes the smaller delay. The timer takes the later or
# earlier of the two arcs instead.
proc tied_leaf {leaf_cell} {
  global inputs
  set found {}
  set gaps {}
  lassign [edge_arrivals [get_pins clock_out_feed/Y]] feed_rise feed_fall
  lassign [edge_arrivals [get_pins clock_out_leaf/Y] transitions] output_rise output_fall
  foreach edge {0 1} feed_arrival [list $feed_rise $feed_fall] transition $transitions {
    set first [expr {($transition eq "r") == [string match NAND* $leaf_cell]}]
    set options {}
    foreach pin $inputs {
      set wire [expr {[lindex [edge_arrivals [get_pins clock_out_leaf/$pin]] $edge] - $feed_arrival}]
      set cell [leaf_arc $pin $transition]
      set arrival [expr {round($wire * 1000.0)}]
      lappend options [list [expr {$first ? $arrival : -$arrival}] [expr {round($cell * 1000.0)}] [expr {$wire + $cell}]]
    }
    set options [lsort -integer -index 0 [lsort -integer -index 1 $options]]
    lappend gaps [expr {abs([lindex $options 1 0] - [lindex $options 0 0])}]
    lappend found [expr {$feed_arrival + [lindex $options 0 2]}]
  }
  return [list [expr {[lindex $found 0] - $output_rise}] [expr {[lindex $found 1] - $output_fall}] \
            [tcl::mathfunc::min {*}$gaps]]
}

# A leaf with one input on the feed's net is named with that input, as the
# ranking and flow/langur_aln/clock_out_pair.tcl give it.
proc leaf_name {pins} {
  set leaf [get_cells clock_out_leaf]
  set all [get_pins -of_objects $leaf -filter "direction == input"]
  if {[llength $pins] == [llength $all]} {
    return [get_property $leaf ref_name]
  }
  return [get_property $leaf ref_name]/[join $pins ,]
}

proc swap_cell {name cell} {
  replace_cell [get_cells $name] $cell
  if {[get_property [get_cells $name] ref_name] ne $cell} {
    chain_fail "$name did not take $cell"
  }
}

set out [open $::env(OUT) w]
puts $out "# corner feed leaf first second rise_ps fall_ps race_fs (from [get_full_name $reference] to clk_core_out)"
set count 0
set held [lmap name $chain {get_property [get_cells $name] ref_name}]
lset held 1 [leaf_name $held_inputs]
puts $out "# held [join $held { }]"
foreach feed_cell $::env(FEEDS) {
  swap_cell clock_out_feed $feed_cell
  foreach leaf_cell $::env(LEAFS) {
    swap_cell clock_out_leaf $leaf_cell
    foreach name $tied_pins {
      set_case_analysis [expr {[string match NAND* $leaf_cell] ? 1 : 0}] [get_pins clock_out_leaf/$name]
    }
    set leaf [leaf_name $inputs]
    foreach first_cell $::env(FIRSTS) {
      swap_cell [lindex $clock_out_cells 0] $first_cell
      foreach second_cell $::env(SECONDS) {
        swap_cell [lindex $clock_out_cells 1] $second_cell
        lassign [edge_arrivals $port] port_rise port_fall
        lassign [edge_arrivals $reference] ref_rise ref_fall
        set race -
        if {[llength $inputs] > 1} {
          lassign [tied_leaf $leaf_cell] shift_rise shift_fall race
          set port_rise [expr {$port_rise + $shift_rise}]
          set port_fall [expr {$port_fall + $shift_fall}]
        }
        puts $out [format "%s %s %s %s %s %.4f %.4f %s" $corner $feed_cell $leaf $first_cell $second_cell \
                     [expr {$port_rise - $ref_rise}] [expr {$port_fall - $ref_fall}] $race]
        incr count
      }
    }
    flush $out
  }
}
close $out
puts "clock_out_chain: PASS $corner, leaf inputs [join $inputs ,]: $count combinations written to $::env(OUT)"
exit 0
