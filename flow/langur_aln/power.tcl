# =============================================================================
# power.tcl : top rails, straps, mesh and partition feeds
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
# Top grid
# -----------------------------------------------------------------------------
# Rails and M5/M6 straps serve the top's own rows. M7 straps run north to
# south over the partitions and cross their M6 supply pins, and the M8/M9
# mesh above carries the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing 0.32 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# -----------------------------------------------------------------------------
# Partitions and SRAMs
# -----------------------------------------------------------------------------
set partition_masters {}
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $sram_masters} {
    lappend sram_cells $name
  } elseif {[[$inst getMaster] isBlock]} {
    lappend partition_masters $name
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partition_masters] \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM supplies run on M4. Each SRAM draws as much as a few thousand cells
# through its own outline, so it gets dense M5 and M6 straps of its own, which
# reach the top's M7.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $sram_cells] \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $sram_halo]
add_pdn_stripe -grid srams -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing -pitch $sram_m5_pitch -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width $sram_m6_width -spacing $sram_m6_spacing -pitch $sram_m6_pitch -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
pdngen

# M8 and M9 have no resistance in the kit's database, which stops the grid
# check. The extraction rules' values stand in.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_supplies floorplan
write_db $::env(OUT)/3_power.odb
