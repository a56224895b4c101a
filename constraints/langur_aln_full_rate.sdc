# =============================================================================
# langur_aln_full_rate.sdc : top level at the full acquisition rate
# =============================================================================

set core_clock  clk_fast
set idle_clock  clk_slow
set core_period 888.9
set adc_period  888.9

set constraints [file dirname [info script]]
source $constraints/langur_aln_functional.sdc
