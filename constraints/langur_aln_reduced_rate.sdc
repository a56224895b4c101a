# =============================================================================
# langur_aln_reduced_rate.sdc : top level at the reduced acquisition rate
# =============================================================================

set core_clock  clk_slow
set idle_clock  clk_fast
set core_period 1333.3
set adc_period  1333.3

set constraints [file dirname [info script]]
source $constraints/langur_aln_functional.sdc
