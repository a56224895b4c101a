# =============================================================================
# view_timing_flat.tcl : flat boundary arcs of the top, one corner
# =============================================================================

# The hand-off views are written without a driver on the ports, so the ports
# are left ideal here too and every arc is taken at zero input slew.
set check_name view_timing_flat
set ::writing_views 1
source scripts/flat_design.tcl

set report $::env(REPORT)
file mkdir [file dirname $report]
set ports [get_ports [split [string trim $::env(PORTS)]]]
if {[llength $ports] == 0} {
  flat_fail "no port matches $::env(PORTS)"
}

# -----------------------------------------------------------------------------
# Arcs
# -----------------------------------------------------------------------------
# Each arc is kept under its port, clock, kind and the transition at the
# port. Setup and hold take the worst register behind an input, measured from
# the port's own arrival so that the input delay drops out. An output's delay
# counts from the clock's first rising edge, which lies at time zero for
# every boundary clock.
set arcs {}
proc keep_arc {key value worse} {
  global arcs
  if {![dict exists $arcs $key] || ($worse eq "max" && $value > [dict get $arcs $key])
      || ($worse eq "min" && $value < [dict get $arcs $key])} {
    dict set arcs $key $value
  }
}

foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach transition {rise fall} {
    foreach delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -path_delay $delay -${transition}_from $port \
                    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      } else {
        set ends [find_timing_paths -path_delay $delay -${transition}_to $port \
                    -group_path_count 10 -endpoint_path_count 10]
      }
      foreach end $ends {
        if {[$end is_path_delay] || [$end is_unconstrained]} {
          continue
        }
        set role [$end check_role]
        if {$direction eq "input" && [$end is_check] && $role in {setup hold}} {
          set port_arrival [[lindex [$end points] 0] arrival]
          set data [expr {[$end data_arrival_time] - $port_arrival}]
          set latency [$end target_clk_delay]
          set margin [$end margin]
          set clock [get_name [$end target_clk]]
          if {$role eq "setup"} {
            set value [expr {$data - $latency + $margin}]
          } else {
            set value [expr {$latency - $data + $margin}]
          }
          keep_arc [list $name $clock $role $transition] [expr {$value * 1e12}] max
        } elseif {$direction eq "output" && [$end is_output_delay]} {
          set clock [$end source_clk]
          if {[lindex [$clock waveform] 0] != 0.0} {
            flat_fail "$name: clock [get_name $clock] does not rise at time zero"
          }
          set kind [expr {$delay eq "max" ? "delay_max" : "delay_min"}]
          keep_arc [list $name [get_name $clock] $kind $transition] [expr {[$end data_arrival_time] * 1e12}] $delay
        }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set out [open $report w]
puts $out "# port clock kind transition value_ps"
dict for {key value} $arcs {
  puts $out [format "%s %.3f" [join $key " "] $value]
}
close $out

if {[dict size $arcs] == 0} {
  flat_fail "$corner: no timed arc at [llength $ports] ports"
}
puts "$check_name: PASS $corner [dict size $arcs] arcs at [llength $ports] ports"
exit 0
