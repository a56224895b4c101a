# =============================================================================
# detail_place.tcl : band partition repair and legal placement
# =============================================================================

source flow/load.tcl

read_db $::env(OUT)/4_global_place.odb
read_constraints $::env(SDC)
set_dont_use $dont_use
source $platform/setRC.tcl
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer

# -----------------------------------------------------------------------------
# Repair on estimated wires
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
check_constrained
check_supplies
estimate_parasitics -placement
source flow/report_timing.tcl
set report_name placed
source flow/report_floorplan.tcl

write_db  $::env(OUT)/5_place.odb
write_def $::env(OUT)/5_place.def
write_verilog $::env(OUT)/5_place.v
