# =============================================================================
# scan_capture_hold_uncertainty.sdc : hold uncertainty beyond every path
# =============================================================================

# Read after the capture constraints. Every clock wants more hold than any
# register path gives, so every register path misses hold.
set_clock_uncertainty -hold 3000.0 [all_clocks]
