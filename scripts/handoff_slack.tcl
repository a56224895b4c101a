# =============================================================================
# handoff_slack.tcl : worst setup and hold slack of one mode at one corner
# =============================================================================

source scripts/handoff_design.tcl

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The project's constraints need the sign-off command's helper and a built
# tree. The standalone ones must be read without either, so a file that
# still leans on the helper fails here.
set project [expr {$::env(KIND) eq "project"}]
if {$project} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
}
foreach sdc [env_words SDC] {
  uplevel #0 [list source $sdc]
}

# As sign-off times a routed level.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SPEF)

# -----------------------------------------------------------------------------
# Worst slack
# -----------------------------------------------------------------------------
set stream [open $::env(OUT) w]
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set slack [worst_slack -$side -scene $corner]
    set path [lindex [find_timing_paths -path_delay $side -scene $corner -group_path_count 1 -sort_by_slack] 0]
    set endpoint [expr {$path eq "" ? "-" : [get_full_name [get_property $path endpoint]]}]
    puts $stream [format "%s %s %.4f %s" $corner $check $slack $endpoint]
  }
}
close $stream
puts "worst slack:\n[exec cat $::env(OUT)]"
