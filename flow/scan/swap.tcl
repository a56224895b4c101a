# =============================================================================
# swap.tcl : replace every flop by its scan twin
# =============================================================================

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ASAP7's scan flops have only QN, as the plain DFFHQN and DFFLQN cells that
# synthesis maps to, so the twin takes over D, CLK and QN and adds SE and SI.
# The masters differ in pins, so each flop is rebuilt under its own name.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge size suffix]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}

puts "scan flops: $swapped"
puts "registers left out of scan: [llength $unscanned]"
foreach name $unscanned {
  puts "  $name"
}
