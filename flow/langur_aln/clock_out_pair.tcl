# =============================================================================
# clock_out_pair.tcl : cells of clk_core_out's chain
# =============================================================================

# The pair, the leaf in front of it and that leaf's own feeding inverter,
# which the detailed route stage adds beside the tree inverter that fed the
# leaf. Ranked by make clock-out-chain-choice's timer on the routed top of
# run 16 and taken from the best-centred combination, which the rate switch
# run confirms, since the timer takes the worse arc of the tied NAND gate and
# the simulation the arc of the input that changes.
set clock_out_feed_cell INVx4_ASAP7_75t_SL
set clock_out_leaf_cell NAND2x2_ASAP7_75t_L
set clock_out_pair {INVx2_ASAP7_75t_R INVx13_ASAP7_75t_R}
