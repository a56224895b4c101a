# =============================================================================
# floorplan.tcl : top outline from the partition stack
# =============================================================================

source flow/load.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [split [string trim $::env(EXTRA_LEFS)]]] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design langur_aln
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc dbu {value} {
  expr {round($value * $::dbu)}
}
proc um {value} {
  expr {$value / double($::dbu)}
}

# -----------------------------------------------------------------------------
# Partitions and SRAMs by query
# -----------------------------------------------------------------------------
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "aln_band"} {
    lappend partitions $inst
  } elseif {[$master getName] in $sram_masters} {
    lappend srams $inst
  }
}
if {[llength $partitions] != 4 || [llength $srams] != 6} {
  error "expected 4 partitions and 6 SRAMs, found [llength $partitions] and [llength $srams]"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# -----------------------------------------------------------------------------
# Outline from the stack
# -----------------------------------------------------------------------------
# The partitions span the die less a margin for the port buffers, and the die
# is 1.5 times as tall as wide. Whatever the four partitions and five channels
# leave below them is the SRAM strip.
set band_master  [[lindex $partitions 0] getMaster]
set band_width   [um [$band_master getWidth]]
set band_height  [um [$band_master getHeight]]
set sram_width   0.0
set sram_height  0.0
foreach sram $srams {
  set sram_width  [expr {max($sram_width, [um [[$sram getMaster] getWidth]])}]
  set sram_height [expr {max($sram_height, [um [[$sram getMaster] getHeight]])}]
}
set die_width  [expr {ceil(($band_width + 2 * $partition_margin + 2 * $core_margin) / $site_width) * $site_width}]
set die_height [expr {ceil($aspect * $die_width / $row_height) * $row_height}]
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$die_width - $core_margin}]
set core_top    [expr {$die_height - $core_margin}]

# Channels keep their planned widths, and the strip takes the rest of the
# height. The partition's width was chosen so that it holds the SRAM row and
# the top's cells. Channel 0 lies below band 0 and channel b + 1 above band b.
set channels [lmap width $channel_widths {expr {round($width / $row_height) * $row_height}}]
set strip_height [expr {$core_top - $core_bottom - 4 * $band_height - [tcl::mathop::+ {*}$channels]}]
foreach channel $channels {
  if {$channel > $channel_max} {
    error [format "channel of %.3f um is over %.1f um" $channel $channel_max]
  }
}
if {$strip_height < $sram_height + 2 * $strip_margin} {
  error [format "strip of %.3f um cannot hold the SRAM row" $strip_height]
}
puts [format "die %.3f x %.3f um, channels %s um, strip %.3f um" $die_width $die_height \
        [join [lmap channel $channels {format %.3f $channel}] {, }] $strip_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $top_signal_layers -clock $clock_layers_min-[lindex [split $top_signal_layers -] 1]

# -----------------------------------------------------------------------------
# Partition stack
# -----------------------------------------------------------------------------
# Band 0 stands lowest, every copy in R0, centred across the die. Each copy
# is moved onto the routing tracks, so that its pins lie on the top's tracks.
set band_box {}
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> band
  set y [expr {$core_bottom + $strip_height + [tcl::mathop::+ {*}[lrange $channels 0 $band]] + $band * $band_height}]
  place_macro -macro_name [$inst getName] -location [list [expr {($die_width - $band_width) / 2}] $y] -orientation R0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  dict set band_box $band [list [um [$box yMin]] [um [$box yMax]]]
  set band_x [um [$box xMin]]
}

# The margins beside the stack hold the band ports' buffers. Global placement
# keeps the top's logic out of them, because their few vertical tracks were
# taken by repeaters of nets bound elsewhere and the global route overflowed.
lassign [dict get $band_box 0] stack_bottom
set stack_top [lindex [dict get $band_box 3] 1]
foreach {left right} [list $core_left $band_x [expr {$band_x + $band_width}] $core_right] {
  set margin [odb::dbBlockage_create $block [dbu $left] [dbu $stack_bottom] [dbu $right] [dbu $stack_top]]
  $margin setSoft
}

# -----------------------------------------------------------------------------
# SRAM row
# -----------------------------------------------------------------------------
# Six SRAMs stand upright on the south core edge, pins on the west edge, so
# each faces the logic that serves it. The accumulators' memories come first
# from the west, in band order, then the filter's two near the middle. Gaps
# are wide enough for tapped rows.
set ordered [concat \
  [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap sram $srams {
     if {[[$sram getMaster] getName] ne [lindex $sram_masters 0]} continue
     set sram}]] \
  [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap sram $srams {
     if {[[$sram getMaster] getName] ne [lindex $sram_masters 1]} continue
     set sram}]]]
set pitch [expr {$sram_width + $sram_gap}]
set x [expr {$core_left + $sram_gap}]

# The SRAMs are moved onto the routing tracks too. They stand one M4 pitch
# above the core edge, so that the move cannot take them out of the core.
set sram_lift 0.048
foreach sram $ordered {
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$sram getName] -location [list $x [expr {$core_bottom + $sram_lift}]] -orientation R0
  $sram setPlacementStatus FIRM
  set x [expr {$x + $pitch}]
}
if {$x - $sram_gap > $core_right} {
  error "the SRAM row does not fit the strip"
}

# Keep-outs on the pin edge hold room for hold buffers.
foreach sram $ordered {
  set box [$sram getBBox]
  set keepout [odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $sram_keepout]}] [$box yMin] [$box xMin] [$box yMax]]
  $keepout setSoft
}

# -----------------------------------------------------------------------------
# Regions for the pass-through stages and the clock mux
# -----------------------------------------------------------------------------
proc region {name patterns x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name: no instance matches $patterns"
  }
  puts "region $name: $members instances"
}

# Regions are closed to every other cell, so each is kept to its job and to
# the lower half of its channel. Stage 1 of the pass-through bus stands in
# the channel between bands 2 and 3, stage 2 in the channel between bands 0
# and 1. The upper half of each channel stays open for the repeaters and
# pipeline registers that serve the south pins of the band above, and the
# strip stays open for the top's own logic.
set band0_top [lindex [dict get $band_box 0] 1]
set band2_top [lindex [dict get $band_box 2] 1]
set stage1_height [expr {floor([lindex $channels 3] / 2 / $row_height) * $row_height}]
set stage2_height [expr {floor([lindex $channels 1] / 2 / $row_height) * $row_height}]
region pt_stage1 $pt_stage1 $core_left $band2_top $core_right [expr {$band2_top + $stage1_height}]
region pt_stage2 $pt_stage2 $core_left $band0_top $core_right [expr {$band0_top + $stage2_height}]

# The clock mux stands at the foot of the SRAM gap nearest the die's centre
# line, over the clk_fast and clk_slow pins, so the tree's root is central.
lassign $clock_mux_box mux_width mux_height
set edges [list $core_left]
foreach sram $ordered {
  set box [$sram getBBox]
  lappend edges [expr {[um [$box xMin]] - $sram_keepout}] [expr {[um [$box xMax]] + $sram_halo}]
}
lappend edges $core_right
set mux_centre ""
foreach {left right} $edges {
  set middle [expr {($left + $right) / 2}]
  if {$right - $left >= $mux_width
      && ($mux_centre eq "" || abs($middle - $die_width / 2) < abs($mux_centre - $die_width / 2))} {
    set mux_centre $middle
  }
}
if {$mux_centre eq ""} {
  error "no SRAM gap holds the clock mux"
}
set mux_left [expr {$mux_centre - $mux_width / 2}]
region clock_mux $clock_mux $mux_left $core_bottom [expr {$mux_left + $mux_width}] [expr {$core_bottom + $mux_height}]

# -----------------------------------------------------------------------------
# Pins by edge
# -----------------------------------------------------------------------------
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

# Each pass-through output bit stands under its input bit, on M7 over the
# partitions, spread across the die.
set track_pitch 0.064
set bits [concat [lmap bit [lsort -integer [lmap port [get_ports pt_in_data*] {
            regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {set bit "data\[$bit\]"}] valid]
set spacing [expr {floor(($core_right - $core_left - 4.0) / [llength $bits] / $track_pitch) * $track_pitch}]
set index 0
foreach suffix $bits {
  set x [expr {$core_left + 2.0 + $index * $spacing + 0.016}]
  place_pin -pin_name pt_in_$suffix  -layer $pt_layer -location [list $x $die_height] -pin_size {0.032 0.256} -force_to_die_boundary
  place_pin -pin_name pt_out_$suffix -layer $pt_layer -location [list $x 0]           -pin_size {0.032 0.256} -force_to_die_boundary
  incr index
}

# The clock pins stand under the mux.
set index 0
foreach name {clk_fast clk_slow} {
  set x [expr {round(($mux_centre - 0.5 + $index) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $name -layer $pin_ver_layer -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}

# Band inputs enter beside their band on the west edge, outputs leave beside
# it on the east edge.
dict for {band span} $band_box {
  lassign $span low high
  set range [format "%.3f-%.3f" $low $high]
  set_io_pin_constraint -region left:$range  -pin_names [port_names [list adc_clk_$band adc_rst_n_$band adc_valid_$band adc_data_$band*]]
  set_io_pin_constraint -region right:$range -pin_names [port_names [list aln_valid_$band aln_data_$band*]]
  set_io_pin_constraint -group -order -pin_names [port_names adc_data_$band*]
  set_io_pin_constraint -group -order -pin_names [port_names aln_data_$band*]
}
set_io_pin_constraint -region left:*  -pin_names [port_names adc_rate]
set_io_pin_constraint -region right:* -pin_names [port_names clk_core_out]
set fixed [port_names {pt_in_* pt_out_* clk_fast clk_slow adc_* aln_* clk_core_out}]
set south {}
foreach name [port_names *] {
  if {$name ni $fixed} {
    lappend south $name
  }
}
set_io_pin_constraint -region bottom:* -pin_names $south
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 1.0 -min_distance 0.192

# -----------------------------------------------------------------------------
# Taps and scan cells
# -----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo
source flow/scan/swap.tcl

# -----------------------------------------------------------------------------
# Clock mux cells by script
# -----------------------------------------------------------------------------
# Each row's cells stand side by side from a little left of the mux's centre,
# over the clk_fast pin, each on the first free sites past the one before.
# Placement moves none of them, and repair neither resizes nor buffers the
# held ones and their nets.
proc place_in_row {names row_index x_start} {
  set block [ord::get_db_block]
  set y [dbu [expr {$::core_bottom + $row_index * $::row_height}]]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $y && [$box xMin] <= [dbu $x_start] && [$box xMax] > [dbu $x_start]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "clock mux: no row $row_index under x = $x_start um"
  }
  set site  [[$row getSite] getWidth]
  set left  [[$row getBBox] xMin]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMax] > $y && [$box yMin] < $y + [dbu $::row_height]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set x [expr {$left + int(ceil(([dbu $x_start] - $left) / double($site))) * $site}]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock mux: no instance $name"
    }
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {$left + int(ceil(($high - $left) / double($site))) * $site}]
          set moved 1
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$name in $::clock_mux_held} {
      set_dont_touch [get_cells $name]
    }
    lappend taken [list $x [expr {$x + $width}]]
    puts [format "clock mux: %s (%s) at %.3f %.3f um" $name [[$inst getMaster] getName] [um $x] [um $y]]
    set x [expr {$x + $width}]
  }
}
foreach {row_index names} $clock_mux_rows {
  place_in_row $names $row_index [expr {$mux_centre - 1.0}]
}
set out_pin [[ord::get_db_block] findBTerm clk_core_out]
set out_row [expr {int(floor(([um [[$out_pin getBBox] yMin]] - $core_bottom) / $row_height))}]
place_in_row $clock_out_cells $out_row [expr {$core_right - $clock_out_offset}]
foreach pin $clock_mux_nets {
  set_dont_touch [get_nets -of_objects [get_pins $pin]]
}

check_macros
write_db $::env(OUT)/2_floorplan.odb
