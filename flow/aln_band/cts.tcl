# =============================================================================
# cts.tcl : band partition clock trees and repair at both corners
# =============================================================================

source flow/closing.tcl

read_db $::env(OUT)/5_place.odb
read_main_mode
set_dont_use $dont_use
read_wires

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# clk_core rises from its south pin into the whole partition. adc_clk stays
# near the west edge, where its capture registers and the FIFO's write side
# sit, so its tree is short.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $band_clock_skew -sink_clustering_size $clock_cluster_size

check_clock_polarity {clk_core adc_clk}

source flow/scan/restitch.tcl

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives.
set ::clock_tree_built 1
read_main_mode
read_hold_modes
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------
# Hold waits for the global routes. On placement estimates a chain of hold
# buffers read about 30 ps faster than routed, so the band inputs and the
# FIFO's test paths were padded far past the margin (run 14, section 2).
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
check_clock_polarity {clk_core adc_clk}
check_constrained
check_supplies
estimate_parasitics -placement
set report_name cts
set report_parasitics "estimated placement parasitics"
source flow/report_closing.tcl

write_db  $::env(OUT)/6_cts.odb
write_def $::env(OUT)/6_cts.def
