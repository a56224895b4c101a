# =============================================================================
# clock_out_pair.tcl : cells of clk_core_out's chain
# =============================================================================

# The pair, the leaf in front of it and that leaf's own feeding inverter,
# which the detailed route stage adds beside the tree inverter that fed the
# leaf. Ranked by make clock-out-chain-choice's timer on the routed top of
# run 15, and taken from the two best-centred combinations that the rate
# switch run was tried on, since the timer takes the worst arc of the tied
# NOR gate and the simulation the arc of the input that changes. The NOR
# gate's series pull-up slows its rise against its fall at FF more than any
# inverter's, which the pulse window at FF needs on this tree.
set clock_out_feed_cell INVx6_ASAP7_75t_R
set clock_out_leaf_cell NOR2x1_ASAP7_75t_SL
set clock_out_pair {INVx8_ASAP7_75t_SL INVx13_ASAP7_75t_R}
