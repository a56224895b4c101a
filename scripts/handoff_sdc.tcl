# =============================================================================
# handoff_sdc.tcl : one mode's constraints as read at one corner
# =============================================================================

source scripts/handoff_design.tcl

set source [file normalize $::env(SDC)]

namespace eval ::handoff {
  variable calls    {}
  variable root     [file dirname $::source]
  variable commands {
    create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_clock_groups set_clock_sense set_sense
    set_case_analysis set_logic_zero set_logic_one set_input_delay set_output_delay
    set_load set_driving_cell set_drive set_input_transition set_timing_derate
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check
    set_data_check set_min_pulse_width set_max_time_borrow group_path set_ideal_network
  }
}

# -----------------------------------------------------------------------------
# Object names
# -----------------------------------------------------------------------------
proc ::handoff::object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $type
  }
  return ""
}

proc ::handoff::object_name {object type} {
  switch $type {
    Clock       { return [sta::get_name $object] }
    LibertyCell { return "[[$object liberty_library] name]/[$object name]" }
    default     { return [sta::get_full_name $object] }
  }
}

# A whole bus is written as its base name with [*], every other port by name.
proc ::handoff::port_patterns {names} {
  set patterns {}
  set buses {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict lappend buses $base $name
    } else {
      lappend patterns $name
    }
  }
  dict for {base bits} $buses {
    set whole [lsort [lmap port [get_ports -quiet "$base\[*\]"] { sta::get_full_name $port }]]
    if {$whole eq [lsort $bits]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$bits
    }
  }
  return $patterns
}

# Each word of a collection goes on its own line once the list is long.
proc ::handoff::braced {words} {
  set text [join $words " "]
  if {[string length $text] <= 70} {
    return "\{$text\}"
  }
  return "\{[join $words "\n    "]\}"
}

proc ::handoff::collection {objects} {
  set type [object_type [lindex $objects 0]]
  set names [lsort -dictionary -unique [lmap object $objects { object_name $object $type }]]
  switch $type {
    Port        { set command get_ports;     set names [port_patterns $names] }
    Pin         { set command get_pins }
    Clock       { set command get_clocks }
    Instance    { set command get_cells }
    Net         { set command get_nets }
    LibertyCell { set command get_lib_cells }
    LibertyPort { set command get_lib_pins }
    default     { error "no SDC name for objects of type $type" }
  }
  set text "\[$command [braced $names]\]"

  # The written query must find exactly the objects that the project's did.
  set found [lsort -dictionary -unique [lmap object [uplevel #0 [list eval [string range $text 1 end-1]]] {
    object_name $object $type
  }]]
  set wanted [lsort -dictionary -unique [lmap object $objects { object_name $object $type }]]
  if {$found ne $wanted} {
    error "$text finds [llength $found] objects where the constraints named [llength $wanted]"
  }
  return $text
}

proc ::handoff::word {argument} {
  if {![catch {llength $argument} size] && $size && [object_type [lindex $argument 0]] ne ""} {
    return [collection $argument]
  }
  if {[string is double -strict $argument] && ![string is integer -strict $argument]} {
    set number [format %.6f $argument]
    return [regsub {\.?0+$} $number ""]
  }
  if {$argument eq "" || [regexp {[\s\[\]\$\{\}\"\\;]} $argument]} {
    return "\{$argument\}"
  }
  return $argument
}

# -----------------------------------------------------------------------------
# Recording
# -----------------------------------------------------------------------------
# Every constraint command that the mode's files call is kept with its
# arguments as evaluated, and with the file and line that called it. The
# nearest frame with a file decides, so that the helper's own calls are left
# out and calls through eval or a proc of the constraints are kept.
proc ::handoff::record {command level arguments} {
  variable calls
  variable root
  for {} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} break
  }
  if {$level == 0} {
    return
  }
  set file [file normalize [dict get $frame file]]
  if {[file dirname $file] ne $root} {
    return
  }
  set words [list $command]
  foreach argument $arguments {
    lappend words [word $argument]
  }
  lappend calls [list $file [dict get $frame line] $words]
}

# The timer reads its own callers' frames as lists, so the wrapper's body is
# kept free of argument expansion.
foreach command $::handoff::commands {
  set origin [namespace origin ::$command]
  if {$origin eq "::$command"} {
    rename ::$command ::handoff::real_$command
    set origin ::handoff::real_$command
  } else {
    rename ::$command {}
  }
  proc ::$command {args} [format {
    ::handoff::record %s [expr {[info frame] - 1}] $args
    uplevel 1 [linsert $args 0 %s]
  } $command $origin]
}

# -----------------------------------------------------------------------------
# Project constraints
# -----------------------------------------------------------------------------
# The project's own reading: the tree is built, so every port budget counts
# from the mean clock arrival at this layout's registers.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $source]} message]} {
  puts $::errorInfo
  exit 1
}

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------
# For each clock that a port budget counts from, the register that the
# project's constraints picked at this corner, and the early and late clock
# arrival of every register that the pick was made from. A port path's slack
# moves with one or the other, by direction and check.
sta::worst_slack_cmd max
set corner [lindex $corners 0]
set references {}
foreach call $::handoff::calls {
  set words [lindex $call 2]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} continue
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  set pick [lindex [string range [lindex $words $at+1] 1 end-1] 1]
  if {[dict exists $references $clock]} {
    if {[dict get $references $clock pick] ne $pick} {
      error "$clock counts from two reference pins"
    }
    continue
  }
  set arrivals {}
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin unused} $pins {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] eq $name && [lindex $key 2] eq "rise"} {
          lappend times [format %.4f [expr {$seconds * 1e12}]]
        }
      }
    }
    if {[llength $times] == 2} {
      dict set arrivals [sta::get_full_name $pin] $times
    }
  }
  if {![dict exists $arrivals $pick]} {
    error "the reference pin $pick of $clock is not among its registers"
  }
  dict set references $clock [dict create pick $pick arrivals $arrivals]
}

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
set stream [open $::env(OUT).new w]
puts $stream [list set corner $corner]
puts $stream [list set source $source]
puts $stream [list set calls $::handoff::calls]
puts $stream [list set references $references]
close $stream
file rename -force $::env(OUT).new $::env(OUT)
puts "recorded [llength $::handoff::calls] commands and [dict size $references] reference clocks at $corner"
