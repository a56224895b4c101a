# =============================================================================
# clock_out_pair.tcl : cells of clk_core_out's inverter pair
# =============================================================================

# Chosen by make clock-out-choice on the routed top of run 13, with the tree
# inverter that feeds the pair alone chosen too (LEAF_CANDIDATES). The
# ranking's timer takes the test mux's worst arc where the simulation takes
# the arc of its state, so its figures run 4.8 ps (SS) and 0.7 ps (FF) above
# the SDF's for every choice. With that offset these cells leave the fall
# about 0.13 ps (SS) and 0.93 ps (FF) behind the rise.
set clock_out_leaf_cell INVx6_ASAP7_75t_SL
set clock_out_pair {INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R}
