# =============================================================================
# handoff_hold_uncertainty.sdc : hold uncertainty written 0.2 ps short
# =============================================================================

# Read after a standalone file. A writer that rounded the hold margin down
# would leave every hold check 0.2 ps looser than the project's.
set_clock_uncertainty -hold 7.8 [all_clocks]
