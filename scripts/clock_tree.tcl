# =============================================================================
# clock_tree.tcl : clock insertion and skew from flat timing
# =============================================================================

set check_name clock_tree
source scripts/flat_design.tcl

set block [ord::get_db_block]
set negative_infinity -1e30

# -----------------------------------------------------------------------------
# Trees and limits
# -----------------------------------------------------------------------------
# Each tree is measured from its test mux output down, with arrivals taken
# from the clock's input pin. The core clock comes from clk_fast at the full
# rate and from clk_slow at the reduced rate.
if {$mode ni {full_rate reduced_rate}} {
  flat_fail "insertion and skew are judged in the functional modes, not in $mode"
}
set core_clock [dict get {full_rate clk_fast reduced_rate clk_slow} $mode]
# The AXI registers see the core clock as aclk, its divided copy.
set trees [list [list core [list $core_clock aclk] u_clk_ctrl.u_core_tmux.u_mux 600.0 100.0]]
foreach band {0 1 2 3} {
  lappend trees [list adc_clk_$band adc_clk_$band u_clk_ctrl.u_adc_tmux_$band.u_mux 550.0 80.0]
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# A pin's arrival properties also carry data arrivals, such as the clock
# mux's enable, which is launched on the falling edge and passes the mux's
# NAND gate. Only the arrivals of the tree's clocks from their rising source
# edge are taken, as the timer reports them by clock edge. A pin that none
# of them reaches stops the check.
proc arrivals {pin edge} {
  global mode corner tree_clocks
  with_output_to_variable text {
    report_arrival -digits 3 $pin
  }
  foreach clock $tree_clocks {
    set pattern [format {\(%s \^\) r (\S+):(\S+) f (\S+):(\S+)} $clock]
    if {[regexp -line $pattern $text -> rise_early rise_late fall_early fall_late]} {
      lassign [expr {$edge eq "rise" ? [list $rise_late $rise_early] : [list $fall_late $fall_early]}] late early
      if {[string is double -strict $late] && [string is double -strict $early]} {
        return [list $late $early]
      }
    }
  }
  flat_fail "$mode $corner: no $edge arrival of [join $tree_clocks { or }] at [get_full_name $pin]"
}

# -----------------------------------------------------------------------------
# Tree walk
# -----------------------------------------------------------------------------
# The walk returns the latest late and earliest early arrival below a driver
# pin and the worst skew between two registers below it. Two registers whose
# clock paths part at a pin are credited that pin's late-early difference,
# which both paths share (clock reconvergence pessimism removal).
proc carries_tree_clock {pin} {
  global tree_clocks
  with_output_to_variable text {
    report_arrival -digits 3 $pin
  }
  foreach clock $tree_clocks {
    if {[regexp -line [format {\(%s [\^v]\) r} $clock] $text]} {
      return 1
    }
  }
  return 0
}

proc walk {driver inverted} {
  global visited counts negative_infinity
  set edge [expr {$inverted ? "fall" : "rise"}]
  set children {}
  foreach load [[$driver getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [[$load getMTerm] getName]
    if {[$master isBlock] || [string match fake* $name]} {
      dict incr counts macros
    } elseif {[regexp {^(SDFH|DFFH|DFFASRHQN)} $name]} {
      if {$pin ne "CLK"} {
        dict incr counts data_loads
        continue
      }
      lassign [arrivals [sta::db_to_sta_pin $load] rise] late early
      lappend children [list $late $early $negative_infinity]
      dict incr counts registers
    } elseif {[string match ICG* $name]} {
      if {$pin ne "CLK"} {
        dict incr counts data_loads
        continue
      }
      lappend children [walk [$inst findITerm GCLK] $inverted]
    } elseif {[$master isSequential]} {
      dict incr counts other_sequential
    } else {
      if {[info exists visited($inst)]} {
        continue
      }
      set visited($inst) 1
      set flips [regexp {^(INV|CKINV|NAND|NOR|AOI|OAI)} $name]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          # A test mux passes the core clock only under test, so the case
          # analysis of a functional mode stops the tree there.
          if {![carries_tree_clock [sta::db_to_sta_pin $output]]} {
            dict incr counts blocked
            continue
          }
          lappend children [walk $output [expr {$inverted ^ $flips}]]
        }
      }
    }
  }
  set children [lsearch -all -inline -not -exact $children {}]
  if {[llength $children] == 0} {
    return {}
  }

  # Worst pair in different branches: the latest late arrival of one branch
  # against the earliest early arrival of another.
  set by_late  [lsort -real -decreasing -index 0 [lmap child $children {list [lindex $child 0] [incr index_late]}]]
  set by_early [lsort -real -increasing -index 0 [lmap child $children {list [lindex $child 1] [incr index_early]}]]
  set best [tcl::mathfunc::max {*}[lmap child $children {lindex $child 2}]]
  if {[llength $children] > 1} {
    lassign [lindex $by_late 0] late_1 late_branch
    lassign [lindex $by_early 0] early_1 early_branch
    if {$late_branch != $early_branch} {
      set cross [expr {$late_1 - $early_1}]
    } else {
      set cross [expr {max($late_1 - [lindex $by_early 1 0], [lindex $by_late 1 0] - $early_1)}]
    }
    lassign [arrivals [sta::db_to_sta_pin $driver] $edge] common_late common_early
    set best [expr {max($best, $cross - ($common_late - $common_early))}]
  }
  list [lindex $by_late 0 0] [lindex $by_early 0 0] $best
}

# -----------------------------------------------------------------------------
# Measure
# -----------------------------------------------------------------------------
set report $::env(REPORT)
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Clock insertion and skew, mode $mode, corner $corner, late and early derates with CRPR"
puts $out ""
puts $out [format "%-10s %-10s %9s %9s %9s %9s %9s %6s" tree source registers insertion limit skew limit result]
set misses {}
set worst_lines {}
foreach tree $trees {
  lassign $tree label tree_clocks root insertion_limit skew_limit
  set source [lindex $tree_clocks 0]
  set counts [dict create registers 0 macros 0 data_loads 0 other_sequential 0 blocked 0]
  array unset visited
  set root_inst [$block findInst $root]
  if {$root_inst eq "NULL"} {
    flat_fail "$mode $corner: no clock root $root"
  }
  lassign [arrivals [get_ports $source] rise] port_late port_early
  set result [walk [$root_inst findITerm Y] 0]
  if {$result eq "" || [dict get $counts registers] == 0} {
    flat_fail "$mode $corner: no register found below $root"
  }
  lassign $result late early skew
  set insertion [expr {$late - $port_late}]
  set spread [expr {$late - $early}]
  set verdict ok
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set verdict MISS
    lappend misses "$label insertion [format %.1f $insertion] skew [format %.1f $skew]"
  }
  puts $out [format "%-10s %-10s %9d %9.1f %9.1f %9.1f %9.1f %6s" $label $source [dict get $counts registers] \
               $insertion $insertion_limit $skew $skew_limit $verdict]
  lappend worst_lines [format "  %-10s earliest early %.1f, skew without CRPR %.1f" \
                         $label [expr {$early - $port_early}] $spread]
  lappend worst_lines [format "  %-10s left out: %d macro pins, %d other sequential cells, %d data loads" \
                         "" [dict get $counts macros] [dict get $counts other_sequential] [dict get $counts data_loads]]
  dict set figures $label [list $insertion $skew]
}
puts $out ""
puts $out [join $worst_lines \n]
close $out

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
lassign [dict get $figures core] core_insertion core_skew
set adc_insertion [tcl::mathfunc::max {*}[lmap band {0 1 2 3} {lindex [dict get $figures adc_clk_$band] 0}]]
set adc_skew [tcl::mathfunc::max {*}[lmap band {0 1 2 3} {lindex [dict get $figures adc_clk_$band] 1}]]
set line [format "%s %s core insertion %.1f skew %.1f, adc insertion %.1f skew %.1f ps" \
            $mode $corner $core_insertion $core_skew $adc_insertion $adc_skew]
if {[llength $misses]} {
  puts "$check_name: FAIL over limit, $line"
  exit 1
}
puts "$check_name: PASS $line"
exit 0
