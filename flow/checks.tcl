# =============================================================================
# checks.tcl : stage checks that stop the flow
# =============================================================================

# Constraints that match nothing are only warnings to the timer, so the
# reader's output is captured and any such warning ends the stage.
proc read_constraints {path} {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(not found|matches nothing|no objects).*$} $messages]
  if {[llength $misses]} {
    error "constraints in $path match nothing:\n[join $misses \n]"
  }

  # The constraints run in the global namespace and may reuse a settings
  # name, so the settings are read again.
  uplevel #0 {source flow/settings.tcl}
}

# An output port that carries a forwarded clock is that clock's source, not
# an open endpoint, so it is taken off the timer's list.
proc check_constrained {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  set open {}
  foreach line [split $messages \n] {
    set item [string trim $line]
    if {$item eq "" || $item in $clock_ports
        || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $item]} {
      continue
    }

    # Scan inputs of a partition held by case analysis are a note, not an
    # open endpoint.
    if {[regexp {^\[WARNING STA-3793\] tied pins} $item]} {
      continue
    }

    # An input that drives nothing has no path to time.
    set ports [get_ports -quiet $item]
    if {[llength $ports] && [get_property $ports direction] eq "input"} {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $ports]]
      if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        continue
      }
    }

    # An endpoint that a delay bound reaches still has a timed path.
    set pins [get_pins -quiet $item]
    if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
      continue
    }
    lappend open $item
  }
  if {[llength $open]} {
    error "timing setup is incomplete:\n[join $open \n]"
  }
}

# Before legal placement the cells are off their rails, so only the grid
# itself is traced then.
proc check_supplies {{stage placed}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {$stage eq "placed"} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# Every macro and partition lies inside the core, on the manufacturing grid,
# in an allowed orientation and clear of every other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend faults "$name stands in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
}

# -----------------------------------------------------------------------------
# Clock polarity
# -----------------------------------------------------------------------------
# The trees are built of inverters, so every sink must see an even count of
# them from its clock's root: register and SRAM clock pins, clock gates,
# partition pins and output ports. The walk goes through buffers, inverters
# and the gates' clock pins, and stops at any other cell.
# A NAND or NOR gate whose signal inputs all sit on one net, or on one net
# and a tie cell that lets it through (high for a NAND, low for a NOR), acts
# as an inverter in a clock path (clk_core_out's chain uses one).
proc tied_inputs {inst} {
  set nets {}
  set passing [expr {[string match NAND* [[$inst getMaster] getName]] ? "TIEHI*" : "TIELO*"}]
  set tied 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 0
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        if {![string match $passing [[[$driver getInst] getMaster] getName]]} {
          return 0
        }
        incr tied
        continue
      }
      lappend nets [$net getName]
    }
  }
  return [expr {[llength $nets] + $tied > 1 && [llength [lsort -unique $nets]] == 1}]
}

proc clock_sink_parities {net} {
  set sinks {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current parity
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] $parity
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list [$bterm getName] $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^INV} $master] || [regexp {^(NAND|NOR)[23]x} $master] && [tied_inputs $inst]} {
        set step 1
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set step 0
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [list [$inst getName]/CLK $parity]
        set step 0
      } else {
        lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $parity]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {($parity + $step) % 2}]]
        }
      }
    }
  }
  return $sinks
}

proc check_clock_polarity {root_pins} {
  set block [ord::get_db_block]
  set inverted {}
  set count 0
  foreach root $root_pins {
    if {[string first / $root] < 0} {
      set net [[$block findBTerm $root] getNet]
    } else {
      lassign [split $root /] name pin
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
    foreach sink [clock_sink_parities $net] {
      incr count
      if {[lindex $sink 1]} {
        lappend inverted "$root -> [lindex $sink 0]"
      }
    }
  }
  if {[llength $inverted]} {
    error "clock polarity: [llength $inverted] of $count sinks take the inverted clock:\n[join [lrange $inverted 0 19] \n]"
  }
  puts "clock polarity: $count sinks under [llength $root_pins] roots take the true clock"
}
