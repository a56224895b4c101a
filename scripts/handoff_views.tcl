# =============================================================================
# handoff_views.tcl : abstract and timing view of a routed level
# =============================================================================

source flow/settings.tcl
source flow/checks.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses above this level. The macros'
# views of the same corner are read beside the cells.
set corner $::env(CORNER)
foreach lib [concat [corner_libs $corner] [split [string trim $::env(MACRO_LIBS)]]] {
  read_liberty $lib
}
read_db $::env(ODB)

# The driver stays off the ports while a view is written, since the writer
# would add its delay to every arc. The routed tree's latency goes into the
# view.
set writing_views 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(SPEF)

set level [[ord::get_db_block] getName]
if {[info exists ::env(LIB)]} {
  write_timing_model -library_name ${level}_$corner $::env(LIB)
}
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
