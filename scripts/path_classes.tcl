# =============================================================================
# path_classes.tcl : worst flat path of each class, one scene
# =============================================================================

set check_name path_classes
source scripts/flat_design.tcl

set report $::env(REPORT)
file mkdir [file dirname $report]
if {$mode ni {full_rate reduced_rate}} {
  flat_fail "$mode: the classes are defined for the functional modes only"
}
set core_name [get_name $core_clock]
set srams [get_cells -filter "ref_name =~ fake*"]
if {[llength $srams] != 6} {
  flat_fail "$mode $corner: [llength $srams] SRAMs found, 6 expected"
}
set sram_inputs  [get_pins -of_objects $srams -filter "direction == input"]
set sram_masters [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# Each class is a selection for the timer's path search. The partitions'
# pins are hierarchical, so paths across them are found through those pins.
set band_inputs  {}
set band_outputs {}
foreach band $bands {
  foreach pin [get_pins $band/*] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend band_inputs $pin
    } else {
      lappend band_outputs $pin
    }
  }
}

set classes [list \
  "pass-through inputs"    [list -from [get_ports {pt_in_valid pt_in_data*}]] \
  "pass-through stages"    [list -from [get_cells u_pt_stage1.*] -to [get_cells u_pt_stage2.*]] \
  "pass-through outputs"   [list -to [get_ports {pt_out_valid pt_out_data*}]] \
  "SRAM read"              [list -from $srams] \
  "SRAM write"             [list -to $sram_inputs] \
  "band data inputs"       [list -from [get_ports adc_data*]] \
  "aligned outputs"        [list -to [get_ports aln_data*]] \
  "AXI inputs"             [list -from [get_ports s_axi_*]] \
  "AXI outputs"            [list -to [get_ports s_axi_*]] \
  "core to aclk"           [list -from [get_clocks $core_name] -to [get_clocks aclk]] \
  "aclk to core"           [list -from [get_clocks aclk] -to [get_clocks $core_name]] \
  "into partitions"        [list -through $band_inputs] \
  "out of partitions"      [list -through $band_outputs] \
  "inside partitions"      [list -from [get_cells u_band_*/*] -to [get_cells u_band_*/*]] \
  "clock-mux control"      [list -to [get_pins u_clk_ctrl.u_clk_mux.u_*/D]] \
  "filter arithmetic"      [list -from [get_cells u_ekf.*] -to [get_cells u_ekf.*]] \
  "all paths"              {} \
]

# -----------------------------------------------------------------------------
# Path search
# -----------------------------------------------------------------------------
# One row a class and side: slack, start and end. A class that the search
# finds no path for fails the run, since its row would otherwise be blank.
proc worst_path {selection delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$selection]
  set best {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$best eq {} || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}

set rows {}
set failures {}
foreach {name selection} $classes {
  foreach {side delay} {setup max hold min} {
    set worst [worst_path $selection $delay]
    if {$worst eq {}} {
      lappend failures "$name $side: no path found"
      continue
    }
    lappend rows [list $name $side {*}$worst]
  }
}

# -----------------------------------------------------------------------------
# SRAM typical view
# -----------------------------------------------------------------------------
# The constraints derate the SRAMs' cell delays 10% each way. Their rows are
# timed again without that derate, and with their setup and hold times 10%
# longer as well, to show how far the typical view moves them.
set sram_rows {}
set sram_classes [list "SRAM read" [list -from $srams] "SRAM write" [list -to $sram_inputs]]
foreach variant {none checks} {
  if {$variant eq "none"} {
    set_timing_derate -early 1.00 -cell_delay $sram_masters
    set_timing_derate -late  1.00 -cell_delay $sram_masters
  } else {
    set_timing_derate -early 0.90 -cell_delay $sram_masters
    set_timing_derate -late  1.10 -cell_delay $sram_masters
    set_timing_derate -early 1.10 -cell_check $sram_masters
    set_timing_derate -late  1.10 -cell_check $sram_masters
  }
  foreach {name selection} $sram_classes {
    foreach {side delay} {setup max hold min} {
      set worst [worst_path $selection $delay]
      if {$worst eq {}} {
        lappend failures "$name $side without derate: no path found"
        continue
      }
      dict set sram_rows "$name $side" $variant [lindex $worst 0]
    }
  }
}
set_timing_derate -early 1.00 -cell_check $sram_masters
set_timing_derate -late  1.00 -cell_check $sram_masters

# -----------------------------------------------------------------------------
# Clock-gating checks
# -----------------------------------------------------------------------------
# The mux's branch gates are AND cells whose enable changes while their clock
# is low. The timer infers a gating check on each: setup to the rising edge,
# hold to the falling edge. The idle branch's gate is held shut by case
# analysis and has no path, so only the mode's own branch must show one. The
# integrated gates are timed by their own setup and hold at ENA, and each
# falls in the first class whose pattern fits its name. A gate in no class,
# or a class without a gate, fails the run.
set idle_branch [dict get {full_rate slow reduced_rate fast} $mode]
set gating {}
foreach {gate pin} [list "fast branch gate" u_clk_ctrl.u_clk_mux.u_fast_gate/B \
                         "slow branch gate" u_clk_ctrl.u_clk_mux.u_slow_gate/B] {
  foreach {side delay} {setup max hold min} {
    set worst [worst_path [list -to [get_pins $pin]] $delay]
    if {$worst eq {}} {
      if {[string match "$idle_branch*" $gate]} {
        lappend gating [list $gate $side "held shut" $pin]
        continue
      }
      lappend failures "$gate $side: no gating check found at $pin"
      continue
    }
    lappend gating [list $gate $side [lindex $worst 0] [lindex $worst 1]]
  }
}

set gate_classes [list \
  "aclk divider gate"       {u_clk_ctrl.u_aclk_gate.u_icg} \
  "SRAM clock gates"        {*.u_sram.u_read_gate.u_icg *.u_sram.u_write_gate.u_icg *_ram.u_access_gate.u_icg} \
  "filter gates"            {u_ekf.*} \
  "accumulator gates"       {u_corr_accum_*} \
  "coefficient gates"       {u_coef_bcast.*} \
  "AXI register gates"      {u_axi_regs.*} \
  "rate switch gate"        {u_rate_ctrl.*} \
  "band FIFO gates"         {u_band_*/u_fifo.*} \
  "band sum bank gate"      {u_band_*/u_ship.*} \
  "band coefficient gates"  {u_band_*/u_coef.* u_band_*/u_delay.*} \
]
set gate_pins [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  set class ""
  foreach {candidate patterns} $gate_classes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set class $candidate
        break
      }
    }
    if {$class ne ""} {
      break
    }
  }
  if {$class eq ""} {
    lappend failures "clock gate $name is in no class"
    continue
  }
  dict lappend gate_pins $class [get_pins $name/ENA]
}
foreach {class patterns} $gate_classes {
  if {![dict exists $gate_pins $class]} {
    lappend failures "$class: no clock gate found"
    continue
  }
  set pins [dict get $gate_pins $class]
  foreach {side delay} {setup max hold min} {
    set worst [worst_path [list -to $pins] $delay]
    if {$worst eq {}} {
      lappend failures "$class $side: no gating check found at [llength $pins] gates"
      continue
    }
    lappend gating [list "$class ([llength $pins])" $side [lindex $worst 0] [lindex $worst 1]]
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set out [open $report w]
puts $out "# path classes, mode $mode, corner $corner"
puts $out "# class|side|slack_ps|startpoint|endpoint"
foreach row $rows {
  puts $out "class|[join $row |]"
}
dict for {key variants} $sram_rows {
  puts $out "sram|$key|[dict get $variants none]|[dict get $variants checks]"
}
foreach row $gating {
  puts $out "gating|[join $row |]"
}
close $out

set negative {}
foreach row [concat $rows $gating] {
  set slack [lindex $row 2]
  if {[string is double -strict $slack] && $slack < 0} {
    lappend negative "[lindex $row 0] [lindex $row 1] $slack"
  }
}
if {[llength $failures] > 0} {
  puts "$check_name: FAIL $mode $corner: [join $failures {; }]"
  exit 1
}
if {[llength $negative] > 0} {
  puts "$check_name: FAIL negative slack, $mode $corner: [join $negative {; }]"
  exit 1
}
puts "$check_name: PASS $mode $corner [llength $rows] class rows, [llength $gating] gating rows"
exit 0
