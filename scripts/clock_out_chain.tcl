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

source flow/settings.tcl

proc chain_fail {text} {
  puts "clock_out_chain: FAIL $text"
  exit 1
}

foreach name {TOP_NETLIST BAND_NETLIST TOP_SPEF BAND_SPEF CORNER OUT FEEDS LEAFS FIRSTS SECONDS} {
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

# Arrivals of the clk_fast rise and fall at an object, early or late.
proc edge_arrivals {object} {
  global pick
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
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend kept [expr {$pick ? $late : $early}]
      }
    }
    if {[llength $kept] != 1} {
      chain_fail "clk_fast $edge makes [llength $kept] transitions at [get_full_name $object]"
    }
    lappend found [lindex $kept 0]
  }
  return $found
}

set out [open $::env(OUT) w]
puts $out "# corner feed leaf first second rise_ps fall_ps (from [get_full_name $reference] to clk_core_out)"
set count 0
set held [lmap name $chain {get_property [get_cells $name] ref_name}]
puts $out "# held [join $held { }]"
foreach feed_cell $::env(FEEDS) {
  replace_cell [get_cells clock_out_feed] $feed_cell
  foreach leaf_cell $::env(LEAFS) {
    replace_cell [get_cells clock_out_leaf] $leaf_cell
    foreach first_cell $::env(FIRSTS) {
      replace_cell [get_cells [lindex $clock_out_cells 0]] $first_cell
      foreach second_cell $::env(SECONDS) {
        replace_cell [get_cells [lindex $clock_out_cells 1]] $second_cell
        lassign [edge_arrivals $port] port_rise port_fall
        lassign [edge_arrivals $reference] ref_rise ref_fall
        puts $out [format "%s %s %s %s %s %.4f %.4f" $corner $feed_cell $leaf_cell $first_cell $second_cell \
                     [expr {$port_rise - $ref_rise}] [expr {$port_fall - $ref_fall}]]
        incr count
      }
    }
    flush $out
  }
}
close $out
puts "clock_out_chain: PASS $corner: $count combinations written to $::env(OUT)"
exit 0
