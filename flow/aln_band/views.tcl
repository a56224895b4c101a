# =============================================================================
# views.tcl : band partition abstract and timing view of one corner
# =============================================================================

source flow/settings.tcl
source flow/checks.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(OUT)/final.odb

# The constraints leave the input driver out while views are written, since
# the view writer would add its delay to every arc. The routed tree's
# latency goes into the view.
set writing_views 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
# The functional constraints hold the scan inputs at 0, which would leave
# their arcs out of the view, and the top's scan modes time its scan inputs
# into the partition through them.
unset_case_analysis [get_ports scan_in*]
read_spef $::env(OUT)/final.spef

file mkdir $::env(OUT)/views
write_timing_model -library_name aln_band_$corner $::env(OUT)/views/aln_band_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/views/aln_band.lef
}
