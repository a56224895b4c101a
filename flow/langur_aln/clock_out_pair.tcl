# =============================================================================
# clock_out_pair.tcl : cells of clk_core_out's inverter pair
# =============================================================================

# The cells named in the RTL, until a choice on the routed layout replaces
# them (make clock-out-choice).
set clock_out_pair {INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R}
