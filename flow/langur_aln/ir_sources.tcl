# =============================================================================
# ir_sources.tcl : partition feed points under the top's M7 straps
# =============================================================================

source flow/settings.tcl

foreach lef [split [string trim $::env(LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Lowest partition and its M6 supply pins
# -----------------------------------------------------------------------------
# Every copy stands in R0 under the same straps, so the lowest serves all.
set partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $sram_masters} {
    if {$partition eq "" || [[$inst getBBox] yMin] < [[$partition getBBox] yMin]} {
      set partition $inst
    }
  }
}
if {$partition eq ""} {
  error "no partition in $::env(DEF)"
}
lassign [$partition getOrigin] origin_x origin_y
set box [$partition getBBox]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# A feed point lies at the middle of each crossing of a top M7 strap with a
# partition M6 pin of the same net, in the partition's own coordinates.
set out [open $::env(SOURCES) w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
      if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]} continue
      lappend straps [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
  }
  set rails {}
  foreach mterm [[$partition getMaster] getMTerms] {
    if {[$mterm getName] ne $net} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M6"} {
          lappend rails [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
        }
      }
    }
  }
  if {![llength $straps] || ![llength $rails]} {
    error "$net: [llength $straps] M7 straps and [llength $rails] M6 pins over the partition"
  }
  set points {}
  foreach x [lsort -integer -unique $straps] {
    foreach y [lsort -integer -unique $rails] {
      lappend points [format {["M6", %.3f, %.3f]} [expr {($x - $origin_x) / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
  puts "$net: [llength $points] feed points"
}
close $out
