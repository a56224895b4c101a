# =============================================================================
# handoff_sdc_write.tcl : standalone constraints from the corners' records
# =============================================================================

set level   $::env(LEVEL)
set mode    $::env(MODE)
set target  $::env(OUT)
set records [split [string trim $::env(RECORDS)]]

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
# Every corner must have read the same commands with the same figures. Only
# the reference pins may differ, since the project picks one at each corner.
proc masked {calls} {
  lmap call $calls {
    set words [lindex $call 2]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
      lset words $at+1 REFERENCE
    }
    lreplace $call 2 2 $words
  }
}

set corners {}
foreach record $records {
  source $record
  lappend corners $corner
  set corner_calls($corner) $calls
  set corner_references($corner) $references
}
set first [lindex $corners 0]
foreach corner [lrange $corners 1 end] {
  if {[masked $corner_calls($corner)] ne [masked $corner_calls($first)]} {
    error "the constraints read differently at $first and $corner beyond their reference pins"
  }
}
set calls $corner_calls($first)

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------
# One register for every corner: of the registers of the clock, the one whose
# early and late arrivals lie nearest the project's own pick at each corner.
proc apart {clock corner pin} {
  set entry [dict get $::corner_references($corner) $clock]
  set arrivals [dict get $entry arrivals]
  if {![dict exists $arrivals $pin]} {
    return Inf
  }
  lassign [dict get $arrivals $pin] early late
  lassign [dict get $arrivals [dict get $entry pick]] pick_early pick_late
  expr {max(abs($early - $pick_early), abs($late - $pick_late))}
}

set chosen {}
dict for {clock entry} $corner_references($first) {
  set best ""
  foreach pin [lsort [dict keys [dict get $entry arrivals]]] {
    set off [tcl::mathfunc::max {*}[lmap corner $corners { apart $clock $corner $pin }]]
    if {$best eq "" || $off < [lindex $best 1]} {
      set best [list $pin $off]
    }
  }
  dict set chosen $clock $best
}

# -----------------------------------------------------------------------------
# Comments of the source lines
# -----------------------------------------------------------------------------
proc lines {file} {
  global files
  if {![info exists files($file)]} {
    set stream [open $file]
    set files($file) [split [read $stream] \n]
    close $stream
  }
  return $files($file)
}

proc ruler {line} {
  regexp {^#\s*([-=])\1{20,}\s*$} [string trim $line]
}

# The ruled titles above a line, {major minor}. The file banner is none.
proc titles {file line} {
  set lines [lines $file]
  set major ""
  set minor ""
  for {set index [expr {$line - 2}]} {$index >= 2} {incr index -1} {
    if {![ruler [lindex $lines $index]] || ![ruler [lindex $lines $index-2]]} continue
    if {$index == 2} break
    set title [string trim [string range [string trim [lindex $lines $index-1]] 1 end]]
    if {[string match "*=*" [string trim [lindex $lines $index]]]} {
      set major [list $file $index $title]
      break
    }
    if {$minor eq ""} {
      set minor [list $file $index $title]
    }
  }

  # Under no major title, the file's banner names the section.
  if {$major eq "" && [regexp {^#\s*\S+\s*:\s*(.+)$} [lindex $lines 1] -> description]} {
    set major [list $file 0 [string toupper $description 0 0]]
  }
  list $major $minor
}

# The comment lines of the paragraph that holds the call, above the call.
proc paragraph {file line} {
  set lines [lines $file]
  set start [expr {$line - 1}]
  while {$start > 0 && [string trim [lindex $lines $start-1]] ne ""} {
    incr start -1
  }
  set found {}
  for {set index $start} {$index < $line - 1} {incr index} {
    set text [string trim [lindex $lines $index]]
    if {![string match "#*" $text] || [ruler $text]} continue
    if {[ruler [lindex $lines $index-1]] && [ruler [lindex $lines $index+1]]} continue
    lappend found [list $index $text]
  }
  return $found
}

# -----------------------------------------------------------------------------
# Standalone file
# -----------------------------------------------------------------------------
set stream [open $target.new w]
set rule [string repeat - 77]
set banner [string repeat = 77]
puts $stream "# $banner"
puts $stream "# [file tail $target] : $level constraints, $mode mode, standalone"
puts $stream "# $banner"
puts $stream ""
puts $stream "# Written from [string map [list [pwd]/ ""] $source] on the routed layout,"
puts $stream "# with every figure resolved. The clock tree is built, so every clock is"
puts $stream "# propagated."

if {[dict size $chosen]} {
  puts $stream "#"
  puts $stream "# A port delay with a reference pin counts from its clock's arrival at that"
  puts $stream "# register. The project's own constraints pick, at each corner alone, the"
  puts $stream "# register nearest the clock's mean insertion delay, so no one register is"
  puts $stream "# theirs at every corner. This file names the register whose early and late"
  puts $stream "# arrivals lie nearest those picks at [join $corners { and }], and a port path's slack"
  puts $stream "# can differ from the project's by up to their distance (apart). Arrivals are"
  puts $stream "# from the clock port, early and late, in ps."
  dict for {clock best} $chosen {
    lassign $best pin off
    puts $stream "#"
    puts $stream "# reference $clock $pin"
    foreach corner $corners {
      set entry [dict get $corner_references($corner) $clock]
      set arrivals [dict get $entry arrivals]
      set pick [dict get $entry pick]
      puts $stream [format "# at %s %s %s, project %s %s %s, apart %.4f" $corner \
        {*}[dict get $arrivals $pin] $pick {*}[dict get $arrivals $pick] [apart $clock $corner $pin]]
    }
  }
}
puts $stream ""
puts $stream "set_units -time ps -capacitance fF"

set major ""
set minor ""
set said {}
foreach call $calls {
  lassign $call file line words
  lassign [titles $file $line] call_major call_minor

  # A call under no minor title after one that had one, such as the margins
  # set after the shared file is read, goes under its major title again.
  if {$call_major ne "" && ($call_major ne $major || ($call_minor eq "" && $minor ne ""))} {
    set major $call_major
    set minor ""
    puts $stream "\n# $banner\n# [lindex $major 2]\n# $banner"
  }
  if {$call_minor ne "" && $call_minor ne $minor} {
    set minor $call_minor
    puts $stream "\n# $rule\n# [lindex $minor 2]\n# $rule"
  }
  set comment {}
  foreach item [paragraph $file $line] {
    lassign $item index text
    if {[dict exists $said $file,$index]} continue
    dict set said $file,$index 1
    lappend comment $text
  }
  if {[llength $comment]} {
    puts $stream "\n[join $comment \n]"
  }

  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    set clock [lindex $words [lsearch -exact $words -clock]+1]
    lset words $at+1 "\[get_pins \{[lindex [dict get $chosen $clock] 0]\}\]"
  }
  puts $stream [join $words " "]

  # A clock of the routed tree is propagated as soon as it exists.
  if {[lindex $words 0] in {create_clock create_generated_clock}} {
    set at [lsearch -exact $words -name]
    if {$at < 0} {
      error "a clock without -name at [file tail $file]:$line"
    }
    puts $stream "set_propagated_clock \[get_clocks [lindex $words $at+1]\]"
  }
}
close $stream
file rename -force $target.new $target
puts "standalone constraints: $target, [llength $calls] commands"
dict for {clock best} $chosen {
  puts [format "reference of %s: %s, at most %.4f ps from the project's" $clock {*}$best]
}
