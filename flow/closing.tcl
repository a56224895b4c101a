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
