# =============================================================================
# clock_tree_slow_cells.sdc : late clock cells half again as slow
# =============================================================================

# Read after the mode's constraints. The late derate on clock path cells
# stretches insertion by half and opens the skew between the late and early
# arrivals far beyond the specification's limits.
set_timing_derate -clock -late 1.5 -cell_delay
