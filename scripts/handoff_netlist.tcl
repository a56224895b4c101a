# =============================================================================
# handoff_netlist.tcl : logical and physical netlists of a routed level
# =============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Physical cells
# -----------------------------------------------------------------------------
# Fill, decap and tap cells have supply pins alone, so any master without a
# signal pin is left out of the logical netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}

set counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr counts $name
  }
}
dict for {name count} $counts {
  puts [format "physical cell %-28s %7d" $name $count]
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
write_verilog -remove_cells [dict keys $counts] $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
