# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

source flow/settings.tcl

set level $::env(LEVEL)
foreach lef [split [string trim $::env(LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses 0
proc miss {text} {
  puts "MISS  $text"
  incr ::misses
}
proc pass {text} {
  puts "ok    $text"
}
proc um {value} {
  expr {$value / double($::dbu)}
}
if {[$block getName] ne $level} {
  miss "design is [$block getName], expected $level"
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set sram_area 0.0
set footprint 0.0
set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] in $sram_masters} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {[$master isBlock]} {
    set footprint [expr {$footprint + $area}]
    lappend partitions $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$level eq "aln_band"} {
  set target [expr {100 * $partition_util}]
  set share  [expr {100 * $cell_area / $core_area}]
} else {
  set target [expr {100 * $top_util}]
  set share  [expr {100 * ($cell_area + $sram_area) / ($core_area - $footprint)}]
}
set text [format "utilization %.1f %% against %.0f %% (-%.0f/+%.0f)" $share $target $util_below $util_above]
if {$share > $target + $util_above || $share < $target - $util_below} {
  miss $text
} else {
  pass $text
}

# -----------------------------------------------------------------------------
# Macros: orientation and keep-outs
# -----------------------------------------------------------------------------
foreach inst $srams {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    miss "SRAM $name stands in [$inst getOrient]"
  } else {
    pass "SRAM $name stands in [$inst getOrient]"
  }

  # The pins face west in R0 and MX, east in R180 and MY. A soft blockage
  # of the keep-out width must lie on that side for the hold buffers.
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMax] >= $pin_x - 1 && [$area xMin] <= $pin_x + 1
        && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]
        && [um [expr {[$area xMax] - [$area xMin]}]] >= $sram_keepout - 0.01} {
      set found 1
    }
  }
  if {$found} {
    pass "SRAM $name has a keep-out on its pin edge"
  } else {
    miss "SRAM $name has no keep-out of $sram_keepout um on its pin edge"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      miss "[$other getName] overlaps SRAM $name"
    }
  }
}
foreach inst $partitions {
  if {[$inst getOrient] ne "R0"} {
    miss "partition [$inst getName] stands in [$inst getOrient]"
  } else {
    pass "partition [$inst getName] stands in R0"
  }
}

# -----------------------------------------------------------------------------
# Pin sides and layers
# -----------------------------------------------------------------------------
set die [$block getDieArea]
set wrong 0
set layer_limit [[[ord::get_db] getTech] findLayer $top_layer($level)]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $supply_layer($level)} {
          miss "supply pin $name on [[$shape getTechLayer] getName], expected $supply_layer($level)"
          incr wrong
        }
      }
    }
    continue
  }
  set expected ""
  foreach {edge patterns} $pin_edges($level) {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "pin $name is not placed"
    incr wrong
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set distances [list \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set edge west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  if {$expected eq ""} {
    miss "pin $name has no edge in the settings"
    incr wrong
  } elseif {$edge ne $expected} {
    miss "pin $name on the $edge edge, expected $expected"
    incr wrong
  }
  if {[[$shape getTechLayer] getRoutingLevel] > [$layer_limit getRoutingLevel]} {
    miss "pin $name on [[$shape getTechLayer] getName], above $top_layer($level)"
    incr wrong
  }
}
if {$wrong == 0} {
  pass "every pin on its edge and layer"
}

set signal_layers [expr {$level eq "aln_band" ? $partition_signal_layers : $top_signal_layers}]
if {[lindex [split $signal_layers -] 1] ne $top_layer($level)} {
  miss "signal layers $signal_layers end below or above $top_layer($level)"
} else {
  pass "signal layers $signal_layers"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each scan output is traced back through SI pins, lockup latches and
# buffers to a scan input.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

set chains 0
set own_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [set driver [driver_of $net]] eq ""} {
    miss "[$bterm getName] has no driver"
    continue
  }
  set end [$driver getInst]
  while {[$end findITerm A] ne "NULL" && [[$end findITerm A] getNet] ne "NULL"
         && [set driver [driver_of [[$end findITerm A] getNet]]] ne ""} {
    set end [$driver getInst]
  }
  set end_master [[$end getMaster] getName]
  if {[[$end getMaster] isBlock]} {
    incr chains
    continue
  }
  if {![string match SDF* $end_master] && ![string match DLL* $end_master]} {
    miss "[$bterm getName] is driven by [$end getName] ($end_master), not a scan cell"
    continue
  }
  foreach pattern $sync_first_stage {
    if {[string match $pattern [$end getName]]} {
      miss "[$bterm getName] ends on synchronizer first stage [$end getName]"
    }
  }
  set length 0
  set inst $end
  set start ""
  while {$length < 1000000} {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set pin SI
      incr length
    } elseif {[string match DLL* $master]} {
      set pin D
    } else {
      set pin A
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} break
    set start [input_port $net]
    if {$start ne ""} break
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
  }
  if {$start ne "scan_in\[$index\]"} {
    miss "[$bterm getName] traces back to '$start', not scan_in\[$index\]"
    continue
  }
  pass "chain $index: $length scan cells from $start"
  incr chains
  incr own_chains
}
set expected [expr {$level eq "aln_band" ? $band_chain_count : $top_chain_count}]
if {$own_chains != $expected} {
  miss "$own_chains chains of this level's own cells, expected $expected"
} else {
  pass "$chains chains, $own_chains through this level's own cells"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: every target met"
exit 0
