# =============================================================================
# finish.tcl : fill, final views and extracted timing
# =============================================================================

source flow/closing.tcl

read_db $::env(OUT)/9_eco.odb
set ::clock_tree_built 1
read_main_mode
read_hold_modes
read_wires

set report_name final
source flow/report_floorplan.tcl

# The routed trees keep the polarity that the tree stage checked.
if {[[ord::get_db_block] getName] eq "langur_aln"} {
  check_clock_polarity $clock_roots
} else {
  check_clock_polarity {clk_core adc_clk}
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Every row is filled, decaps first, so that the wells run unbroken.
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supplies

# The decaps came after routing, so the layout is checked once more.
file mkdir $::env(OUT)/reports
set drc_report $::env(OUT)/reports/final_drc.rpt
drt::check_drc -output_file $drc_report
set markers [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
puts "design rule markers after fill: $markers"
if {$markers} {
  error "$markers design rule markers after fill, see $drc_report"
}

# -----------------------------------------------------------------------------
# Final database, DEF and netlist
# -----------------------------------------------------------------------------
write_db  $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v
write_verilog -include_pwr_gnd $::env(OUT)/final_pg.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
read_spef $::env(OUT)/final.spef
set report_name final
set report_parasitics "extracted parasitics"
source flow/report_closing.tcl
