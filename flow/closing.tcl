# =============================================================================
# closing.tcl : Liberty at both corners and the modes for repair
# =============================================================================

source flow/settings.tcl
source flow/checks.tcl
source flow/settings_closing.tcl

proc env_list {name} {
  expr {[info exists ::env($name)] ? [split [string trim $::env($name)]] : {}}
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves both corners.
define_corners slow fast
set slow_libs [concat [corner_libs SS] [env_list EXTRA_LIBS]]
set fast_libs [concat [corner_libs FF] [env_list FAST_LIBS]]
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# The main mode is timed at both corners. Shift and capture under scan_clk
# are timed at the fast corner only, where their hold checks bind, so that
# repair pads the scan paths and the crossings that the main mode bounds.
proc read_main_mode {} {
  set_mode main
  read_constraints $::env(SDC)
}

# The scene comes before the constraints, because the port budgets count
# from the mean clock arrival in the mode's own scene. Without it they would
# count from the clock's source, and repair would pad every scan and test
# port for hold misses that sign-off never sees.
proc read_hold_modes {} {
  foreach sdc [env_list HOLD_SDCS] {
    set mode [file rootname [file tail $sdc]]
    set_mode $mode
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    read_constraints $sdc
  }
  set_mode main
}

proc read_wires {} {
  source $::platform/setRC.tcl
  if {[[ord::get_db_block] getName] eq "langur_aln"} {
    set_wire_rc -signal -layers $::top_signal_wire_layers
  } else {
    set_wire_rc -signal -layer $::signal_wire_layer
  }
  set_wire_rc -clock -layer $::clock_wire_layer
}

# -----------------------------------------------------------------------------
# Test strap
# -----------------------------------------------------------------------------
# test_mode is held by case analysis in every mode, so repair would leave its
# net, which at the top runs to every test mux and partition, far over the
# slew limit. There it is repaired with the case analysis lifted in every
# mode, since one mode that holds it keeps repair off the net, and the
# strap's value is set again afterwards: 0 in function, 1 in the scan views.
proc repair_test_strap {} {
  if {[[ord::get_db_block] getName] ne "langur_aln"} {
    return
  }
  set hold_modes [lmap sdc [env_list HOLD_SDCS] {file rootname [file tail $sdc]}]
  foreach mode [concat $hold_modes main] {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
  }
  repair_design
  foreach mode $hold_modes {
    set_mode $mode
    set_case_analysis 1 [get_ports test_mode]
  }
  set_mode main
  set_case_analysis 0 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Delay cells on long nets
# -----------------------------------------------------------------------------
# Hold repair may use the library's delay cells, and at the top it also
# turns buffers on the scan_en and test_mode trees into them. Their tables
# give an HB1xp67 about 400 ps of slew into 19 fF at SS, against a 320 ps
# limit, but the layout's timer read 44 ps there, so no repair saw it. Each
# delay cell whose net spans more than hold_cell_span across its pins becomes
# a BUFx2 again, and hold is repaired once more with buffers alone.
proc restore_hold_cell_drive {estimate {margin ""}} {
  if {$margin eq ""} {
    set margin $::hold_margin
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set span  [expr {$::hold_cell_span * $dbu}]
  set buffer [[ord::get_db] findMaster $::hold_cell_driver]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height > $span} {
      $inst swapMaster $buffer
      incr swapped
    }
  }
  puts "delay cells on nets over $::hold_cell_span um: $swapped made $::hold_cell_driver again"
  set_dont_use $::hold_cells
  if {$swapped} {
    estimate_parasitics $estimate
    repair_design
    repair_timing -hold -hold_margin $margin
  }
}
