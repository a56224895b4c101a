# =============================================================================
# handoff_pins.tcl : pin order of a routed level, by edge
# =============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set buses [split [string trim $::env(BUSES)]]

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------
# Each pin goes to the edge nearest its shape. Positions run along the edge
# from south to north on the west and east edges, and from west to east on
# the north and south edges.
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict incr supplies "$name $layer"
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
      set distances [dict create \
        W [expr {$x - [$die xMin]}] \
        N [expr {[$die yMax] - $y}] \
        E [expr {[$die xMax] - $x}] \
        S [expr {$y - [$die yMin]}]]
      set edge W
      dict for {side distance} $distances {
        if {$distance < [dict get $distances $edge]} {
          set edge $side
        }
      }
      if {$edge in {W E}} {
        set along $y
        set width [expr {[$shape yMax] - [$shape yMin]}]
      } else {
        set along $x
        set width [expr {[$shape xMax] - [$shape xMin]}]
      }
      lappend rows [list $edge $along $name $layer $width $x $y [$bterm getIoType]]
    }
  }
}

set edge_rank {W 0 N 1 E 2 S 3}
set ordered [lsort -command {apply {{a b} {
  set by_edge [expr {[dict get $::edge_rank [lindex $a 0]] - [dict get $::edge_rank [lindex $b 0]]}]
  if {$by_edge} {
    return $by_edge
  }
  set by_place [expr {[lindex $a 1] - [lindex $b 1]}]
  expr {$by_place < 0 ? -1 : $by_place > 0 ? 1 : [string compare [lindex $a 2] [lindex $b 2]]}
}}} $rows]

# -----------------------------------------------------------------------------
# Bus order
# -----------------------------------------------------------------------------
# A named bus may carry a band suffix (adc_data_0). For each, the bit met
# first along its edge and the direction in which the index runs from there.
set bus_bits {}
foreach row $ordered {
  lassign $row side along name
  if {![regexp {^(.+)\[(\d+)\]$} $name -> base index]} continue
  foreach bus $buses {
    if {[regexp "^${bus}(_\\d+)?\$" $base]} {
      dict lappend bus_bits $base [list $index $side]
    }
  }
}

proc bus_order {base bits} {
  set edges [lsort -unique [lmap bit $bits { lindex $bit 1 }]]
  set indices [lmap bit $bits { lindex $bit 0 }]
  if {$indices eq [lsort -integer $indices]} {
    set order ascending
  } elseif {$indices eq [lsort -integer -decreasing $indices]} {
    set order descending
  } else {
    set order mixed
  }
  format "%-14s %-4s %4d  %5d %5d  %s" \
    $base [join $edges ,] [llength $bits] [lindex $indices 0] [lindex $indices end] $order
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set stream [open $::env(OUT) w]
puts $stream "# Pin order of [$block getName], from the routed layout"
puts $stream "# Die: [microns [$die xMin]] [microns [$die yMin]] to [microns [$die xMax]] [microns [$die yMax]] um"
puts $stream "# Along each edge: south to north on W and E, west to east on N and S."
puts $stream "# Width is the pin's extent along the edge, x and y its centre, in um. A bus"
puts $stream "# index is ascending when it grows in that direction."
puts $stream ""
puts $stream "# Bus order"
puts $stream [format "#    %-14s %-4s %4s  %5s %5s  %s" bus edge bits first last index]
foreach base [lsort -dictionary [dict keys $bus_bits]] {
  puts $stream "bus  [bus_order $base [dict get $bus_bits $base]]"
}
foreach bus $buses {
  if {![llength [lsearch -all -regexp [dict keys $bus_bits] "^${bus}(_\\d+)?\$"]]} {
    puts $stream [format "bus  %-14s none at this level" $bus]
  }
}
puts $stream ""
puts $stream [format "# %-4s %-5s %-24s %-9s %-5s %7s %10s %10s" edge order pin direction layer width x y]
set edge ""
set count 0
foreach row $ordered {
  lassign $row side along name layer width x y direction
  if {$side ne $edge} {
    set edge $side
    set count 0
  }
  incr count
  puts $stream [format "pin  %-4s %5d %-24s %-9s %-5s %7s %10s %10s" \
    $side $count $name [string tolower $direction] $layer [microns $width] [microns $x] [microns $y]]
}
puts $stream ""
puts $stream "# Supply pins, not on an edge"
dict for {key shapes} $supplies {
  lassign $key name layer
  puts $stream [format "supply %-6s %-5s %5d shapes" $name $layer $shapes]
}
close $stream

foreach side {W N E S} {
  puts "$side edge: [llength [lsearch -all -index 0 $ordered $side]] pins"
}
