# =============================================================================
# stitch.tcl : scan chains by location and the scan_en tree
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock domain of each scan cell
# -----------------------------------------------------------------------------
# The clock pin is traced back through buffers, inverters and clock gates to
# the root of its tree: an input port, or a clock mux. That root names the
# domain.
proc clock_source {net} {
  global clock_source_of
  set start $net
  while {$net ne "NULL"} {
    if {[info exists clock_source_of($net)]} {
      set clock_source_of($start) $clock_source_of($net)
      return $clock_source_of($net)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_source_of($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
      set clock_source_of($start) [$driver getName]
      return [$driver getName]
    }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  error "no clock root found behind net [$start getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set cells_by_domain [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend cells_by_domain [clock_source [[$inst findITerm CLK] getNet]] $inst
  }
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# Domains are taken from west to east, and inside a domain the order snakes
# up and down columns, so that neighbours in a chain are neighbours on the die.
set column_width 6.0
proc snake {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set column [expr {int($x / $::column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

set domains {}
dict for {domain insts} $cells_by_domain {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [centre $inst] 0]}]
  }
  lappend domains [list $domain [expr {$sum / [llength $insts]}]]
}
set order {}
foreach item [lsort -real -index 1 $domains] {
  set domain [lindex $item 0]
  foreach inst [snake [dict get $cells_by_domain $domain]] {
    lappend order [list $inst $domain]
  }
}

# -----------------------------------------------------------------------------
# Cut into chains
# -----------------------------------------------------------------------------
# This level's own chains start at the scan inputs that drive nothing yet.
# At the top the others already run into the partitions.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chain_ports $index
    }
  }
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]
set expected [expr {[$block getName] eq "aln_band" ? $band_chain_count : $top_chain_count}]
if {$chain_count != $expected} {
  error "$chain_count free scan inputs, expected $expected"
}
# Where the level asks for it, each clock domain gets chains of its own, as
# many as keep its chains shortest.
set domain_names [lmap item [lsort -real -index 1 $domains] {lindex $item 0}]
set total [llength $order]
set groups {}
if {$chains_by_domain([$block getName]) && [llength $domain_names] <= $chain_count} {
  set shares [dict create]
  foreach domain $domain_names {
    dict set shares $domain 1
  }
  for {set spare [expr {$chain_count - [llength $domain_names]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    foreach domain $domain_names {
      set length [expr {double([llength [dict get $cells_by_domain $domain]]) / [dict get $shares $domain]}]
      if {$longest eq "" || $length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr shares $longest
  }
  # The domains take their chains in name order, so that each scan output
  # keeps its domain however the placement moves them. The constraints
  # name the domain of each output.
  foreach domain [lsort $domain_names] {
    set members [lsearch -all -inline -index 1 -exact $order $domain]
    set count [dict get $shares $domain]
    set size [llength $members]
    for {set part 0} {$part < $count} {incr part} {
      lappend groups [lrange $members [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
    }
  }
} else {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend groups [lrange $order [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  }
}

set chains {}
foreach members $groups {

  # A chain must not end on the first stage of a synchronizer, because its
  # captured value is not stable. Such a cell moves ahead of the last cell
  # that is not one.
  set end [expr {[llength $members] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    set name [[lindex $members $index 0] getName]
    set first_stage 0
    foreach pattern $sync_first_stage {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
  }
  if {$index < 0} {
    error "chain [llength $chains] holds only synchronizer first stages"
  }
  if {$index != $end} {
    set keeper [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $keeper]
  }
  lappend chains $members
}

# -----------------------------------------------------------------------------
# Connect
# -----------------------------------------------------------------------------
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

file mkdir [file dirname $::env(SCAN_CHAINS)]
set record [open $::env(SCAN_CHAINS) w]
puts $record [format "%-6s %-6s %-10s %-28s %s" chain index inversions domain cell]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [lindex $chain_ports $chain]
  set scan_input [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$port"]
    $scan_input connect $net
  }
  set previous ""
  set inversions 0
  set index 0
  foreach member [lindex $chains $chain] {
    lassign $member inst domain
    if {$previous ne "" && $domain ne [lindex $previous 1]} {

      # A lockup latch, open while the launching clock is low, holds the last
      # bit of one domain for half a cycle so the next domain cannot race it.
      set launcher [lindex $previous 0]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] "scan_lockup_$chain\_$lockups"]
      lassign [centre $launcher] x y
      $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launcher findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_$chain\_$lockups\_q"]
      [$latch findITerm Q] connect $net
      puts $record [format "%-6d %-6d %-10d %-28s %s" $port $index $inversions [lindex $previous 1] [$latch getName]]
      incr index
      incr lockups
    }
    set scan_data [$inst findITerm SI]
    $scan_data disconnect
    $scan_data connect $net
    puts $record [format "%-6d %-6d %-10d %-28s %s" $port $index $inversions $domain [$inst getName]]
    set net [output_net $inst QN]
    incr inversions
    incr index
    set previous $member
  }

  # The scan output leaves its tie-off and takes the chain's last QN.
  set scan_output [$block findBTerm "scan_out\[$port\]"]
  set tie_net [$scan_output getNet]
  if {$tie_net ne "NULL"} {
    $scan_output disconnect
    set readers 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_output connect $net
  puts $record [format "%-6d %-6s %-10d %-28s %s" $port end $inversions - "scan_out\[$port\]"]
}
close $record
puts "scan chains: $chain_count, cells: $total, lockup latches: $lockups"

# -----------------------------------------------------------------------------
# scan_en tree
# -----------------------------------------------------------------------------
# Every SE pin and clock-gate test enable hangs on scan_en. Its loads are
# grouped by location, each group behind one buffer, level by level, until
# the port drives no more than one group.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
puts "scan_en loads: [llength $loads]"
set level 0
while {[llength $loads] > $scan_fanout} {
  set keyed {}
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    set column [expr {int($x / ($column_width * 2))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $iterm]
  }
  set sorted [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
  set next {}
  for {set first 0} {$first < [llength $sorted]} {incr first $scan_fanout} {
    set group [lrange $sorted $first [expr {$first + $scan_fanout - 1}]]

    # A netlist cannot hold a cell and a net of one name.
    set tag "$level\_[llength $next]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] scan_en_buffer_$tag]
    set branch [odb::dbNet_create $block scan_en_tree_$tag]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
      lassign [centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation [expr {round($sum_x / [llength $group] * $dbu)}] [expr {round($sum_y / [llength $group] * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
  }
  set loads $next
  incr level
}
puts "scan_en tree: $level levels"
