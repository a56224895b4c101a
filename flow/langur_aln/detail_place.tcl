# =============================================================================
# detail_place.tcl : top repair and legal placement
# =============================================================================

source flow/load.tcl

read_db $::env(OUT)/4_global_place.odb
read_constraints $::env(SDC)
set_dont_use $dont_use
source $platform/setRC.tcl

# Long nets climb over the partitions on M6 and M7, so their estimates take
# those layers rather than the partition's M3.
set_wire_rc -signal -layers {M6 M7}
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
check_macros
check_supplies
estimate_parasitics -placement
source flow/report_timing.tcl
set report_name placed
source flow/report_floorplan.tcl

write_db  $::env(OUT)/5_place.odb
write_def $::env(OUT)/5_place.def
write_verilog $::env(OUT)/5_place.v
