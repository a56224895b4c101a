# =============================================================================
# handoff_spef.tcl : parasitics of a routed level for each corner
# =============================================================================

source flow/settings.tcl

read_db $::env(ODB)

# The kit gives one set of extraction rules, with a single process corner, so
# every corner's file holds the same extraction, as the layout flow's own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set corners [split [string trim $::env(CORNERS)]]
set first [format $::env(SPEF) [lindex $corners 0]]
write_spef $first
foreach corner [lrange $corners 1 end] {
  file copy -force $first [format $::env(SPEF) $corner]
}
