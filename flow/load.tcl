# =============================================================================
# load.tcl : settings, checks and slow-corner Liberty
# =============================================================================

source flow/settings.tcl
source flow/checks.tcl
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

foreach lib [corner_libs SS] {
  read_liberty $lib
}
foreach lib [split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]] {
  read_liberty $lib
}
