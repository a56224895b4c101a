# =============================================================================
# aln_band_functional.sdc : band clocks, budgets and crossings at speed
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name adc_clk  -period $adc_period  [get_ports adc_clk]

# test_mode is a strap and scan_en stays low in functional operation, so the
# scan muxes take D and the clock gates follow their enables. scan_in then
# carries no data and is held too, as at the top, whose functional
# constraints hold its scan_in ports, which drive these pins, at 0. Timed at
# 65% of the period into the first register of chain 0, which adc_clk
# clocks, the pin left that register's scan-shift hold path 12 to 14 ps of
# full_rate setup, too little for the delay that its hold needs (run 16).
# The timing views keep the pins' arcs for the top's scan modes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

source $constraints/margins.sdc

set_clock_uncertainty -setup [setup_margin $core_period] [get_clocks clk_core]
set_clock_uncertainty -setup [setup_margin $adc_period]  [get_clocks adc_clk]
set_clock_uncertainty -hold  8.0                         [all_clocks]

# =============================================================================
# Interfaces
# =============================================================================
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Band input (adc_clk)
# -----------------------------------------------------------------------------
# The clock is forwarded with the data, so the budget counts from the clock's
# edge at the pin, as at the top.
set band_inputs [get_ports {adc_valid adc_data*}]
set_input_delay -clock adc_clk -max [expr {0.40 * $adc_period}] $band_inputs
set_input_delay -clock adc_clk -min 0.0                         $band_inputs

# -----------------------------------------------------------------------------
# Core side (clk_core)
# -----------------------------------------------------------------------------
# A top register feeds each core-side input register directly, and each
# core-side output register feeds a top register. The top takes 65% of the
# core period for its trunk and the climb over the other bands on M7, and the
# partition keeps 35% for its port buffer, pin register and tree skew. The
# port delays here are the top's share. Between two bands on the nbr pins
# this leaves 30% for the channel.
set core_reference [at_mean_arrival clk_core]
set core_inputs    [get_ports {core_rst_n coef_* cfg_* nbr_in_*}]
set core_outputs   [get_ports {nbr_out_* sum_* stat_*}]
set_input_delay  {*}$core_reference -max [expr {0.65 * $core_period}] $core_inputs
set_input_delay  {*}$core_reference -min 0.0                          $core_inputs
set_output_delay {*}$core_reference -max [expr {0.65 * $core_period}] $core_outputs
set_output_delay {*}$core_reference -min 0.0                          $core_outputs

# The aligned outputs go straight to the top's east ports, whose budget is 45%
# of the period. The top keeps 5% for its port buffer and the east margin.
set aligned [get_ports {aln_valid aln_data*}]
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $aligned
set_output_delay {*}$core_reference -min 0.0                          $aligned

# -----------------------------------------------------------------------------
# Scan ports (clk_core)
# -----------------------------------------------------------------------------
# The chains run from the partition back to the top's pins without a
# register at the top, so the scan outputs take the core-side share too.
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_reference -max [expr {0.65 * $core_period}] $scan_outputs
set_output_delay {*}$core_reference -min 0.0                          $scan_outputs

# -----------------------------------------------------------------------------
# Asynchronous input
# -----------------------------------------------------------------------------
# adc_rst_n is asserted asynchronously and released through the band's reset
# synchronizer, so it is bounded to one adc period and not timed.
set_max_delay -ignore_clock_latency $adc_period -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]

# =============================================================================
# Crossings
# =============================================================================
set crossing_bound [expr {min($core_period, $adc_period)}]

# -----------------------------------------------------------------------------
# Writer to reader (adc_clk to clk_core)
# -----------------------------------------------------------------------------
set into_core [get_pins {u_fifo.g_write_ptr_sync*.u_sync.sync_q1*/D
                         u_fifo.u_ack_sync.sync_q1*/D
                         u_fifo.u_reset_sync.sync_q1*/D
                         u_fifo.u_adc_reset_sync.sync_q1*/D
                         u_fifo.u_overflow_sync.sync_q1*/D
                         u_fifo.word_valid*/D
                         u_fifo.word_data*/D}]

# The write pointer and the writer's levels enter two-stage synchronizers, and
# the read registers take a word only after its write pointer has passed one.
# Each path is bounded to one period, so that the pointer's Gray bits arrive
# within one cycle of each other, and its hold check is cut.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks adc_clk] -to $into_core
set_false_path -hold -from [get_clocks adc_clk] -to $into_core

# -----------------------------------------------------------------------------
# Reader to writer (clk_core to adc_clk)
# -----------------------------------------------------------------------------
set into_adc [get_pins {u_fifo.g_read_ptr_sync*.u_sync.sync_q1*/D
                        u_fifo.u_hold_sync.sync_q1*/D}]

# The read pointer and the hold level enter two-stage synchronizers. Each path
# is bounded to one period, so that the pointer's Gray bits arrive within one
# cycle of each other, and its hold check is cut.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to $into_adc
set_false_path -hold -from [get_clocks clk_core] -to $into_adc
