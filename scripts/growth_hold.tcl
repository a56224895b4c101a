# =============================================================================
# growth_hold.tcl : worst hold path through each hold cell, one mode
# =============================================================================

source flow/settings.tcl
source flow/checks.tcl

proc hold_fail {text} {
  puts "growth_hold: FAIL $text"
  exit 1
}

foreach name {DB SPEF SDC OUT} {
  if {![info exists ::env($name)]} {
    hold_fail "$name is not set"
  }
}
foreach path [concat $::env(DB) $::env(SPEF) $::env(SDC)] {
  if {![file exists $path]} {
    hold_fail "missing input $path"
  }
}

# -----------------------------------------------------------------------------
# Design at the fast corner
# -----------------------------------------------------------------------------
# Hold binds at the fast corner, and sign-off judges it at the slow one too.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(SPEF)
set mode [file rootname [file tail $::env(SDC)]]

# -----------------------------------------------------------------------------
# Clock branch of a path end
# -----------------------------------------------------------------------------
# The leaf is the cell that drives the clock pin. Walking up through the
# tree's inverters and buffers, the first clock gate met names the gate;
# without one the branch hangs from the root.
proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    if {[string tolower [$mterm getName]] in {clk wclk rclk}} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc branch {pin_name} {
  set block [ord::get_db_block]
  if {[string first / $pin_name] < 0} {
    return [list port $pin_name]
  }
  set inst_name [string map {\\ ""} [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    hold_fail "no instance $inst_name for pin $pin_name"
  }
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "aln_band"} {
    return [list partition $inst_name]
  }
  set clock_pin [clock_pin_of $inst]
  if {$clock_pin eq ""} {
    hold_fail "no clock pin on $inst_name ([[$inst getMaster] getName])"
  }
  set leaf [driver_of [$clock_pin getNet]]
  if {$leaf eq ""} {
    return [list root "-" "-"]
  }
  set gate root
  set cell $leaf
  while {$cell ne ""} {
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$cell getName]
      break
    }
    if {![string match INV* $master] && ![string match BUF* $master]} {
      break
    }
    set cell [driver_of [[$cell findITerm A] getNet]]
  }
  return [list register [$leaf getName] $gate]
}

# -----------------------------------------------------------------------------
# Hold cells
# -----------------------------------------------------------------------------
set out [open $::env(OUT) w]
puts $out [join {cell master slack start end start_kind start_leaf start_gate end_kind end_leaf end_gate start_clock end_clock} \t]
set count 0
set untimed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  incr count
  set master [[$inst getMaster] getName]
  set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    incr untimed
    puts $out [join [list $name $master - - - - - - - - - - -] \t]
    continue
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock   [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  lassign [branch $start] start_kind start_leaf start_gate
  lassign [branch $end] end_kind end_leaf end_gate
  if {$start_kind eq "port"} {
    set start_leaf -
    set start_gate -
  }
  if {$end_kind eq "port"} {
    set end_leaf -
    set end_gate -
  }
  if {$start_kind eq "partition"} {
    set start_gate -
  }
  if {$end_kind eq "partition"} {
    set end_gate -
  }
  puts $out [join [list $name $master [format %.1f $slack] $start $end \
                     $start_kind $start_leaf $start_gate $end_kind $end_leaf $end_gate $start_clock $end_clock] \t]
}
close $out
if {$count == 0} {
  hold_fail "[$block getName] $mode: no hold cell found"
}
puts "growth_hold: [$block getName] $mode $corner: $count hold cells, $untimed without a timed path, in $::env(OUT)"
exit 0
