# =============================================================================
# aln_band_scan.sdc : band clocks and ports under scan_clk
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================
# Both clock pins carry scan_clk from the top's test muxes, so the two clocks
# share one waveform and the paths between them are timed like any other.
create_clock -name clk_core -period 5000.0 [get_ports clk_core]
create_clock -name adc_clk  -period 5000.0 [get_ports adc_clk]

# test_mode is a strap and high under test.
set_case_analysis 1 [get_ports test_mode]

source $constraints/margins.sdc

set_clock_uncertainty -setup [setup_margin 5000.0] [all_clocks]
set_clock_uncertainty -hold  8.0                   [all_clocks]

# The top's test clock reaches adc_clk and clk_core up to 60 ps apart, either
# way and at any corner, so the FIFO crossings between the two carry that much
# more hold uncertainty.
set_clock_uncertainty -hold 68.0 -from [get_clocks adc_clk]  -to [get_clocks clk_core]
set_clock_uncertainty -hold 68.0 -from [get_clocks clk_core] -to [get_clocks adc_clk]

# =============================================================================
# Interfaces
# =============================================================================
source /opt/signoff/sdc.tcl

set scan_reference [at_mean_arrival clk_core]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The top gives its scan ports 40% of the period, and the route from a top pin
# to a partition pin takes at most another 10%.
set_input_delay  {*}$scan_reference -max 2500.0 [get_ports scan_in*]
set_input_delay  {*}$scan_reference -min 0.0    [get_ports scan_in*]
set_output_delay {*}$scan_reference -max 2500.0 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0.0    [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Asynchronous input
# -----------------------------------------------------------------------------
# adc_rst_n is released through the band's reset synchronizer, so it is
# bounded to one scan period and not timed.
set_max_delay -ignore_clock_latency 5000.0 -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------
set band_inputs        [get_ports {adc_valid adc_data*}]
set functional_inputs  [get_ports {core_rst_n coef_* cfg_* nbr_in_*}]
set functional_outputs [get_ports {aln_valid aln_data* nbr_out_* sum_* stat_*}]
