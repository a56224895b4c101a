# =============================================================================
# report_timing.tcl : slack and worst paths at the slow corner
# =============================================================================

file mkdir $::env(OUT)/reports
utl::redirectFileBegin $::env(OUT)/reports/timing.txt
puts "slow corner (SS, 0.63 V, 100 C), full_rate, estimated placement parasitics"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

utl::redirectFileBegin $::env(OUT)/reports/paths.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

puts [read [open $::env(OUT)/reports/timing.txt]]
