# =============================================================================
# langur_aln_scan_shift.sdc : top level while the scan chains shift
# =============================================================================

set constraints [file dirname [info script]]

# Every scan mux takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The PLL clocks are stopped under test. Holding them low stops the clock
# mux's control flops, which are not scanned.
set_case_analysis 0 [get_ports {clk_fast clk_slow}]

source $constraints/langur_aln_scan.sdc

# Functional ports carry no data while the chains shift. They get a nominal
# delay so that none is left without one, and false paths keep them out of
# timing.
set_input_delay  {*}$scan_reference 0.0 $functional_inputs
set_output_delay {*}$scan_reference 0.0 $functional_outputs
set_false_path -from $functional_inputs
set_false_path -to   $functional_outputs
