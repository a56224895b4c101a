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

# buffer_ports leaves out the scan inputs, which carry nothing in the main
# mode, so each gets its port buffer here.
set port_buffer BUFx4_ASAP7_75t_R
foreach port [get_ports scan_in*] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads]} {
    set name [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -buffer_cell $port_buffer -load_pins $loads -buffer_name input_$name -net_name ${name}_buffered
  }
}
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
