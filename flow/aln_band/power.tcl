# =============================================================================
# power.tcl : band partition rails, straps and supply pins
# =============================================================================

source flow/load.tcl

read_db $::env(OUT)/2_floorplan.odb
read_constraints $::env(SDC)

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins. The top's M7 straps cross
# them at its own pitch and feed the partition there.
define_pdn_grid -name band -voltage_domains CORE -pins M6
add_pdn_stripe -grid band -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid band -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid band -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid band -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid band -layers {M1 M2}
add_pdn_connect -grid band -layers {M2 M5}
add_pdn_connect -grid band -layers {M5 M6}
pdngen

check_supplies floorplan
write_db $::env(OUT)/3_power.odb
