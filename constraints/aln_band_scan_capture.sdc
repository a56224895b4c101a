# =============================================================================
# aln_band_scan_capture.sdc : band capture view for hold repair
# =============================================================================

# This view is read by the layout flow alone and is no sign-off mode. With
# scan_en low and both clocks on scan_clk, the FIFO's synchronizer and read
# paths, which the functional modes bound as crossings, get a hold check that
# the flow must repair.

set constraints [file dirname [info script]]

set_case_analysis 0 [get_ports scan_en]

source $constraints/aln_band_scan.sdc

set_input_delay  -clock adc_clk     -max 2500.0 $band_inputs
set_input_delay  -clock adc_clk     -min 0.0    $band_inputs
set_input_delay  {*}$scan_reference -max 2500.0 $functional_inputs
set_input_delay  {*}$scan_reference -min 0.0    $functional_inputs
set_output_delay {*}$scan_reference -max 2500.0 $functional_outputs
set_output_delay {*}$scan_reference -min 0.0    $functional_outputs
