# =============================================================================
# clock_out_pair.tcl : cells of clk_core_out's chain
# =============================================================================

# The pair, the leaf in front of it and that leaf's own feeding inverter,
# which the detailed route stage adds beside the tree inverter that fed the
# leaf. Ranked by make clock-out-chain-choice's timer on the routed top of
# run 16, which takes the worse arc of the tied gate where the simulation
# takes the arc of the input that changes. The best-centred chain, with a
# NAND2x2 leaf, keeps 0.444 ns at SS and leaves 0.443 ns high at FF in the
# rate switch run; the best-centred chain with a NOR leaf left 0.443 ns at
# both corners.
set clock_out_feed_cell INVx4_ASAP7_75t_SL
set clock_out_leaf_cell NAND2x2_ASAP7_75t_L
set clock_out_pair {INVx2_ASAP7_75t_R INVx13_ASAP7_75t_R}
