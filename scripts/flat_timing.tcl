# =============================================================================
# flat_timing.tcl : setup and hold across the hierarchy, one scene
# =============================================================================

# The scan capture check runs this script under its own name.
set check_name [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "flat_timing"}]
source scripts/flat_design.tcl

set report $::env(REPORT)
file mkdir [file dirname $report]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
# An endpoint without a path would read as zero slack, so the count of timed
# endpoints must be positive on both sides.
set figures {}
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    flat_fail "$mode $corner: no $side path is timed"
  }
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    flat_fail "$mode $corner: unreadable $side slack ($worst, $total)"
  }
  dict set figures $side [list $worst $total]
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
set out [open $report w]
puts $out "Flat timing, mode $mode, corner $corner"
puts $out "top $::env(TOP_NETLIST), partitions $::env(BAND_NETLIST)"
puts $out "parasitics $::env(TOP_SPEF), $::env(BAND_SPEF) under $bands"
puts $out "$unannotated drivers of $net_count nets without parasitics, $partial partly"
puts $out ""
dict for {side values} $figures {
  puts $out [format "%-6s WNS %10.2f ps   TNS %12.2f ps" $side {*}$values]
}
close $out
foreach delay {max min} {
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  }
  set out [open $report a]
  puts $out "\n[string repeat = 79]\n[expr {$delay eq "max" ? "Setup" : "Hold"}] paths\n[string repeat = 79]"
  puts $out $text
  close $out
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
lassign [dict get $figures setup] setup_wns setup_tns
lassign [dict get $figures hold] hold_wns hold_tns
set line [format "%s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" \
            $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "$check_name: FAIL negative slack, $line"
  exit 1
}
puts "$check_name: PASS $line"
exit 0
