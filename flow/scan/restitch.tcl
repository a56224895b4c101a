# =============================================================================
# restitch.tcl : scan chains reordered along the built clock tree
# =============================================================================

# The chains were stitched by location before the tree existed, so a shift
# hop often joined registers behind different clock gates or leaves, and
# hold repair padded each such hop (run 14, section 1). Once the tree is
# built, each run of a chain between its scan input, lockup latches and scan
# output keeps its cells but takes them gate by gate and leaf by leaf. The
# first and last cell of each run stay where they were, so the paths from the
# scan input and into a lockup latch or scan output keep their registers, and
# no chain ends on a synchronizer's first stage. A first cell behind another
# clock than the scan input's takes the crossing's hold uncertainty, which a
# short path from the pin could not meet without breaking its setup (run 14).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc restitch_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Leaf and gate of a register's clock
proc restitch_branch {inst} {
  set leaf [restitch_driver [[$inst findITerm CLK] getNet]]
  if {$leaf eq ""} {
    return [list - -]
  }
  set gate root
  set cell $leaf
  while {$cell ne ""} {
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$cell getName]
      break
    }
    if {![regexp {^(INV|BUF)} $master]} {
      break
    }
    set cell [restitch_driver [[$cell findITerm A] getNet]]
  }
  list $gate [$leaf getName]
}

# Nearest-first walk over items of {x y payload}, from a point
proc restitch_walk {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 2]
    lassign $item x y
  }
  return $order
}

proc restitch_group_walk {cells x y key_index} {
  set groups [dict create]
  foreach cell $cells {
    dict lappend groups [lindex $cell $key_index] $cell
  }
  set items {}
  dict for {key members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    lappend items [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
  }
  restitch_walk $items $x $y
}

# Cells of a run in gate, leaf and location order, from the run's entry
proc restitch_order {insts x y} {
  set cells {}
  foreach inst $insts {
    lassign [restitch_centre $inst] cell_x cell_y
    lassign [restitch_branch $inst] gate leaf
    lappend cells [list $cell_x $cell_y $gate $leaf $inst]
  }
  set order {}
  foreach gate_group [restitch_group_walk $cells $x $y 2] {
    foreach leaf_group [restitch_group_walk $gate_group $x $y 3] {
      set items [lmap cell $leaf_group {list [lindex $cell 0] [lindex $cell 1] $cell}]
      foreach cell [restitch_walk $items $x $y] {
        lappend order [lindex $cell 4]
        set x [lindex $cell 0]
        set y [lindex $cell 1]
      }
    }
  }
  return $order
}

# The first and last cell of a run, from the links in the layout, since the
# record may already hold an earlier reordering of the same run.
proc restitch_ends {insts} {
  set members [dict create]
  foreach inst $insts {
    dict set members $inst 1
  }
  set linked [dict create]
  set first {}
  foreach inst $insts {
    # Repair may have moved an SI pin behind buffers or an inverter pair
    # that carry the same value.
    set driver [restitch_driver [[$inst findITerm SI] getNet]]
    set inverted 0
    while {$driver ne "" && ![dict exists $members $driver] && [regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      if {$kind eq "INV"} {
        set inverted [expr {!$inverted}]
      }
      set driver [restitch_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [dict exists $members $driver]} {
      if {$inverted} {
        error "scan link into [$inst getName] takes the inverse of [$driver getName]'s output"
      }
      dict set linked $driver 1
    } else {
      lappend first $inst
    }
  }
  set last {}
  foreach inst $insts {
    if {![dict exists $linked $inst]} {
      lappend last $inst
    }
  }
  if {[llength $first] != 1 || [llength $last] != 1} {
    error "scan run of [llength $insts] cells from [[lindex $insts 0] getName] has [llength $first] heads and [llength $last] tails"
  }
  list [lindex $first 0] [lindex $last 0]
}

# A buffer or inverter left without loads by the new order goes, and so
# does the one before it if that is then bare too.
proc restitch_prune {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      return
    }
    set driver [restitch_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::restitch_pruned
    set net $input
  }
}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------
set record_path $::env(SCAN_CHAINS)
set chains [dict create]
set source [open $record_path]
gets $source header
while {[gets $source line] >= 0} {
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} [string trim $line] -> chain index inversions domain name]} {
    error "unparsed line in $record_path: $line"
  }
  if {$index eq "end"} continue
  dict lappend chains $chain [list $name $domain]
}
close $source

# -----------------------------------------------------------------------------
# Reorder each run
# -----------------------------------------------------------------------------
set ::restitch_pruned 0
set moved 0
set record [open $record_path w]
puts $record [format "%-6s %-6s %-10s %-28s %s" chain index inversions domain cell]
dict for {chain members} $chains {
  set runs {}
  set run {}
  foreach member $members {
    lassign $member name domain
    if {[string match scan_lockup_* $name]} {
      lappend runs $run
      lappend runs [list lockup $member]
      set run {}
    } else {
      lappend run $member
    }
  }
  lappend runs $run

  set index 0
  set inversions 0
  foreach run $runs {
    if {[lindex $run 0] eq "lockup"} {
      lassign [lindex $run 1] name domain
      set latch [$block findInst $name]
      puts $record [format "%-6s %-6d %-10d %-28s %s" $chain $index $inversions $domain $name]
      incr index
      continue
    }
    set insts [lmap member $run {$block findInst [lindex $member 0]}]
    if {"NULL" in $insts} {
      error "scan chain $chain names a cell that the layout lacks"
    }
    set domain [lindex $run 0 1]
    lassign [restitch_ends $insts] first last
    set head_net [[$first findITerm SI] getNet]
    set others [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $insts $last] $first]
    set order [concat [list $first] [restitch_order $others {*}[restitch_centre $first]] [list $last]]

    # Every SI pin leaves its net first, so that the nets that lose their
    # last load can be pruned once the new links stand.
    set old_nets {}
    foreach inst $order {
      set iterm [$inst findITerm SI]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
    set net $head_net
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $net
      if {$net ne [lindex $old_nets $position]} {
        incr moved
      }
      puts $record [format "%-6s %-6d %-10d %-28s %s" $chain $index $inversions $domain [$inst getName]]
      set net [[$inst findITerm QN] getNet]
      incr index
      incr inversions
      incr position
    }
    foreach old $old_nets {
      if {$old ne $head_net} {
        restitch_prune $old
      }
    }
  }
  set port "scan_out\[$chain\]"
  puts $record [format "%-6s %-6s %-10d %-28s %s" $chain end $inversions - $port]
}
close $record
puts "scan chains reordered along the tree: $moved links changed, $::restitch_pruned buffers pruned"
