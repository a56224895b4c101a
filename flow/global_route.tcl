# =============================================================================
# global_route.tcl : global route, repair and the gate to routing
# =============================================================================

source flow/closing.tcl

read_db $::env(OUT)/6_cts.odb
set ::clock_tree_built 1
read_main_mode
read_hold_modes
set_dont_use $dont_use
read_wires

set level [[ord::get_db_block] getName]
lassign [split $signal_layers($level) -] low_layer high_layer
set_routing_layers -signal $signal_layers($level) -clock $clock_layers_min-$high_layer
set_global_routing_layer_adjustment $signal_layers($level) $layer_adjustment

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Overflow ends the stage here, with the congestion report left for the
# next floorplan or placement change.
file mkdir $::env(OUT)/reports
global_route -congestion_iterations 100 -congestion_report_file $::env(OUT)/reports/congestion.rpt
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_test_strap
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
restore_hold_cell_drive -global_routing

# Hold cells on multiplexers that a late path shares take its setup slack,
# and cells that made room for them moved; at the top the coefficient
# registers then missed setup by 50 ps (run 14, section 2). Setup is
# repaired once more, hold cells kept.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/reports/congestion.rpt
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
check_constrained
check_supplies
estimate_parasitics -global_routing
set report_name global_route
set report_parasitics "global route parasitics"
source flow/report_closing.tcl

write_db  $::env(OUT)/7_global_route.odb
write_def $::env(OUT)/7_global_route.def

# -----------------------------------------------------------------------------
# Gate to detailed routing
# -----------------------------------------------------------------------------
# Detailed routing takes most of the run and cannot mend a missed clock, so
# it starts only when setup is within reach.
set period [get_property [get_clocks $main_clock($level)] period]
with_output_to_variable text {report_worst_slack -max -digits 3}
if {![regexp {worst slack max\s+(-?[0-9.]+)} $text -> worst]} {
  error "worst setup slack not found in: $text"
}
if {$worst < -$route_gate_share * $period} {
  error [format "setup misses by %.1f ps, over %.0f%% of the %.1f ps period" \
           [expr {-$worst}] [expr {100 * $route_gate_share}] $period]
}
puts [format "worst setup slack %.1f ps against a gate of %.1f ps" $worst [expr {-$route_gate_share * $period}]]
