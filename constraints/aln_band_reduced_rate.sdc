# =============================================================================
# aln_band_reduced_rate.sdc : band partition at the reduced acquisition rate
# =============================================================================

set core_period 1333.3
set adc_period  1333.3

set constraints [file dirname [info script]]
source $constraints/aln_band_functional.sdc
