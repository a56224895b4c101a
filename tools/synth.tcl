# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

lassign $argv top filelist sdc outdir

set sources [split [string trim [read [open $filelist]]] "\n"]

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# -----------------------------------------------------------------------------
# Register and polarity rules
# -----------------------------------------------------------------------------
# Registers keep their RTL names and stored polarity, so that the equivalence
# checker and the scan swap find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set blackboxes {}
foreach box [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]]] {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# SLVT cells count as 40% larger than their RVT twins, which holds the SLVT
# share near a quarter of the cells, under the specification's 32%.
set_layout_estimate -figures {leak_price 0.4}
synthesize -stages $outdir/stages
report_results
write_netlist $outdir/synth.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_cell_usage -flat
report_design_area
