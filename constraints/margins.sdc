# =============================================================================
# margins.sdc : port loads, drivers, OCV and setup margin
# =============================================================================

# -----------------------------------------------------------------------------
# Port loads and drivers
# -----------------------------------------------------------------------------
set_load 5.0 [all_outputs]

# The driver is left off while a partition's timing views are written, because
# the view writer would add it to every arc of the view.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Setup margin
# -----------------------------------------------------------------------------
# 3% of the period, rounded up to 0.1 ps so that the figure never falls below
# the specification's, which is rounded the same way.
proc setup_margin {period} {
  expr {ceil(0.3 * $period) / 10.0}
}
