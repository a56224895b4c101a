# =============================================================================
# report_closing.tcl : slack, hold and clock figures at both corners
# =============================================================================

file mkdir $::env(OUT)/reports
set report $::env(OUT)/reports/${report_name}_timing.txt
utl::redirectFileBegin $report
puts "$report_name: $report_parasitics, slow (SS) and fast (FF) corners"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  puts "\n$corner corner, worst setup and hold ends"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
foreach corner {slow fast} {
  puts "\n$corner corner, clock latency and skew"
  report_clock_latency -scenes $corner
  report_clock_skew -setup -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

utl::redirectFileBegin $::env(OUT)/reports/${report_name}_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

puts [read [open $report]]
