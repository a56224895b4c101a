# =============================================================================
# detail_route.tcl : detailed route to a clean layout
# =============================================================================

source flow/closing.tcl

read_db $::env(OUT)/7_global_route.odb
set ::clock_tree_built 1
read_main_mode
read_hold_modes
set_dont_use $dont_use
read_wires

set level [[ord::get_db_block] getName]
lassign [split $signal_layers($level) -] low_layer high_layer

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
file mkdir $::env(OUT)/reports
set drc_report $::env(OUT)/reports/route_drc.rpt
file delete -force $drc_report
detailed_route -bottom_routing_layer $low_layer -top_routing_layer $high_layer \
  -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1

write_db  $::env(OUT)/8_route.odb
write_def $::env(OUT)/8_route.def

# -----------------------------------------------------------------------------
# Violations left
# -----------------------------------------------------------------------------
# The router writes its report only when violations remain, so a missing
# report means a clean route and an unreadable one fails the stage.
set violations 0
if {[file exists $drc_report]} {
  set text [read [open $drc_report]]
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "no violation found in the non-empty report $drc_report"
  }
}
puts "router violations: $violations"
if {$violations} {
  error "$violations routing violations remain, see $drc_report"
}
