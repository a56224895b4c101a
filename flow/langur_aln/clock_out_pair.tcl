# =============================================================================
# clock_out_pair.tcl : cells of clk_core_out's chain
# =============================================================================

# The pair, the leaf in front of it and that leaf's own feeding inverter,
# which the detailed route stage adds beside the tree inverter that fed the
# leaf. Ranked by make clock-out-chain-choice on the routed top of run 18,
# which takes each edge through the leaf input that the simulator takes.
#
# The leaf switches on input B alone, and clock_out_tie holds A low, since a
# tied leaf follows whichever input's wire is the shorter by a few
# femtoseconds and a new route can turn that over. The chain ends in an
# INVx8, whose pulse moves little with the load on the pin, and ranked at
# 444.46 ps or more at both corners.
set clock_out_feed_cell  INVx8_ASAP7_75t_R
set clock_out_leaf_cell  NOR2x2_ASAP7_75t_L
set clock_out_leaf_input B
set clock_out_pair       {INVx13_ASAP7_75t_L INVx8_ASAP7_75t_L}
