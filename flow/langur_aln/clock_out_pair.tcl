# =============================================================================
# clock_out_pair.tcl : cells of clk_core_out's inverter pair
# =============================================================================

# Chosen by make clock-out-choice on the routed top of run 13. The ranking's
# timer takes the test mux's worst arc where the simulation takes the arc of
# its state, so its figures run 4.8 ps (SS) and 0.7 ps (FF) above the SDF's
# for every pair. With that offset this pair leaves the fall about 0.1 ps
# (SS) and 1.0 ps (FF) behind the rise; no pair kept both within 0 to 1 ps.
set clock_out_pair {INVx1_ASAP7_75t_R INVx2_ASAP7_75t_L}
