# =============================================================================
# langur_aln_scan_capture.sdc : top level capture view for hold repair
# =============================================================================

# This view is read by the layout flow and the project's scan capture check,
# and is no sign-off mode. With scan_en low and every domain on scan_clk, the
# paths between domains that the functional modes bound as crossings get a
# hold check, which the flow must repair.

set constraints [file dirname [info script]]

set_case_analysis 0 [get_ports scan_en]

# The clock mux's control flops are not scanned. Their clocks run here in step
# with scan_clk, so that these flops are clocked and the paths into them get
# hold repair like the rest.
create_clock -name clk_fast -period 5000.0 [get_ports clk_fast]
create_clock -name clk_slow -period 5000.0 [get_ports clk_slow]

source $constraints/langur_aln_scan.sdc

# The tester drives the functional inputs half a scan period after each
# capture edge, so they take neither setup nor hold from their own edge.
set_input_delay  {*}$scan_reference 2500.0 $functional_inputs

# The tester strobes the functional outputs 2000 ps before each capture edge,
# so what that edge launches changes after the strobe, and the outputs take
# no hold from their own edge. A minimum of 0 made the flow pad the
# pass-through outputs with about 190 ps of hold buffers at SS, which was then
# the worst functional setup path.
set_output_delay {*}$scan_reference -max 2000.0 $functional_outputs
set_output_delay {*}$scan_reference -min 2000.0 $functional_outputs
