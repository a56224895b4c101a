# =============================================================================
# flat_timing_uncertainty.sdc : setup uncertainty beyond every period
# =============================================================================

# Read after the mode's constraints. Every clock loses more than its period
# to uncertainty, so every register path misses setup.
set_clock_uncertainty -setup 6000.0 [all_clocks]
