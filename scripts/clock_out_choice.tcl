# =============================================================================
# clock_out_choice.tcl : clk_core_out path delays per output inverter pair
# =============================================================================
# Reads the routed top with its partitions at one corner, as write_sdf.tcl
# does for the SDF, swaps every pair of candidate cells into clk_core_out's
# two held inverters and writes the arrival of both edges of clk_fast at each
# pin of the path from the port to clk_core_out, early and late. The wires
# keep their routed parasitics. The ranking is made by
# scripts/clock_mux_choice.py with --path-file.

source flow/settings.tcl

proc choice_fail {text} {
  puts "clock_out_choice: FAIL $text"
  exit 1
}

set corner $::env(CORNER)
set bands  {u_band_0 u_band_1 u_band_2 u_band_3}
foreach name {TOP_NETLIST BAND_NETLIST TOP_SPEF BAND_SPEF OUT CANDIDATES} {
  if {![info exists ::env($name)]} {
    choice_fail "$name is not set"
  }
}
foreach name {TOP_NETLIST BAND_NETLIST TOP_SPEF BAND_SPEF} {
  if {![file exists $::env($name)]} {
    choice_fail "$::env($name) is missing"
  }
}

# -----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# -----------------------------------------------------------------------------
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

# The same clocks, loads and drivers as the SDF's session.
create_clock -name clk_fast -period 888.9 [get_ports clk_fast]
create_clock -name clk_slow -period 1333.3 [get_ports clk_slow]
create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# -----------------------------------------------------------------------------
# Path
# -----------------------------------------------------------------------------
set mux     u_clk_ctrl.u_clk_mux
set tmux    u_clk_ctrl.u_core_tmux.u_mux
set first   u_clk_ctrl.u_core_out_inv
set second  u_clk_ctrl.u_core_out_drv

# Full rate, functional: the fast branch open, the slow one shut, the test
# mux passing the core clock.
set_case_analysis 1 [get_pins $mux.u_fast_gate/B]
set_case_analysis 0 [get_pins $mux.u_slow_gate/B]
set_case_analysis 0 [get_ports test_mode]

# Back from the port through single-input cells to the test mux output.
set tail [list clk_core_out]
set net  [get_nets clk_core_out]
while 1 {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    choice_fail "no single driver of [get_full_name $pin]"
  }
  set name [get_full_name $driver]
  set tail [linsert $tail 0 $name]
  if {$name eq "$tmux/Y"} break
  set cell   [get_cells -of_objects $driver]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1 || [llength $tail] > 80} {
    choice_fail "the path to clk_core_out leaves single-input cells at $name"
  }
  set pin [lindex $inputs 0]
  set tail [linsert $tail 0 [get_full_name $pin]]
  set net [get_nets -of_objects $pin]
}
set pins [concat [list clk_fast $mux.u_fast_gate/A $mux.u_fast_gate/Y $mux.u_clk_join/A $mux.u_clk_join/Y $tmux/A1] $tail]
set path [open $::env(OUT).path w]
puts $path [join $pins \n]
close $path

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
proc edge_arrivals {pin} {
  if {[string first / $pin] < 0} {
    set object [get_ports $pin]
  } else {
    set object [get_pins $pin]
  }
  sta::redirect_string_begin
  report_arrival -digits 4 $object
  set text [sta::redirect_string_end]
  set found {}
  foreach edge {^ v} {
    set quoted [expr {$edge eq "^" ? "\\^" : $edge}]
    set pattern [format {\(clk_fast %s\) r (\S+):(\S+) f (\S+):(\S+)} $quoted]
    if {![regexp -line $pattern $text -> rise_early rise_late fall_early fall_late]} {
      choice_fail "no arrival of clk_fast $edge at $pin:\n$text"
    }
    set kept {}
    foreach {name early late} [list r $rise_early $rise_late f $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend kept $name $early $late
      }
    }
    if {[llength $kept] != 3} {
      choice_fail "clk_fast $edge makes [expr {[llength $kept] / 3}] transitions at $pin:\n$text"
    }
    lappend found $edge {*}$kept
  }
  return $found
}

# With LEAF_CANDIDATES, the tree's inverter that feeds the pair alone is
# swapped too, and its cell leads the first field.
set leaf_cells {""}
set leaf ""
if {[info exists ::env(LEAF_CANDIDATES)]} {
  set leaf_cells $::env(LEAF_CANDIDATES)
  set leaf_pin [get_pins -of_objects [get_nets -of_objects [get_pins $first/A]] -filter "direction == output"]
  set leaf [get_cells -of_objects $leaf_pin]
  if {[llength [get_pins -of_objects [get_nets -of_objects $leaf_pin] -filter "direction == input"]] != 1} {
    choice_fail "the inverter in front of $first drives more than the pair"
  }
}

set out [open $::env(OUT) w]
puts $out "# corner first second pin edge transition early late"
set count 0
foreach leaf_cell $leaf_cells {
  if {$leaf_cell ne ""} {
    replace_cell $leaf $leaf_cell
  }
  foreach first_cell $::env(CANDIDATES) {
    replace_cell [get_cells $first] $first_cell
    set label [expr {$leaf_cell eq "" ? $first_cell : "$leaf_cell+$first_cell"}]
    foreach second_cell $::env(CANDIDATES) {
      replace_cell [get_cells $second] $second_cell
      foreach pin $pins {
        foreach {edge transition early late} [edge_arrivals $pin] {
          puts $out "$corner $label $second_cell $pin $edge $transition $early $late"
        }
      }
      incr count
    }
    flush $out
  }
}
close $out
puts "clock_out_choice: PASS $corner: $count pairs over [llength $pins] pins written to $::env(OUT)"
exit 0
