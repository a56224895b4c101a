# =============================================================================
# aln_band_full_rate.sdc : band partition at the full acquisition rate
# =============================================================================

set core_period 888.9
set adc_period  888.9

set constraints [file dirname [info script]]
source $constraints/aln_band_functional.sdc
