# =============================================================================
# global_place.tcl : top global placement and scan stitching
# =============================================================================

source flow/load.tcl

read_db $::env(OUT)/3_power.odb
read_constraints $::env(SDC)
set_dont_use $dont_use
source $platform/setRC.tcl

# Long nets climb over the partitions on M6 and M7, so their estimates take
# those layers rather than the partition's M3.
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock  -layer $clock_wire_layer

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------
# Placement goes by wire length alone. Timed placement kept about 10,000
# repeaters on the long nets from the strip to the bands, which filled the
# channels, while repair after placement needs a few hundred.
# scan_en is left unbuffered here, so that its tree is built once the chains
# are stitched and every scan cell has its place.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -density $place_density

# -----------------------------------------------------------------------------
# Scan chains by location
# -----------------------------------------------------------------------------
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]
source flow/scan/stitch.tcl
global_connect
global_placement -incremental -density $place_density

# -----------------------------------------------------------------------------
# Checks and figures
# -----------------------------------------------------------------------------
check_constrained
check_macros
check_supplies floorplan
set report_name floorplan
source flow/report_floorplan.tcl

write_db  $::env(OUT)/4_global_place.odb
write_def $::env(OUT)/4_global_place.def
write_verilog $::env(OUT)/4_global_place.v

