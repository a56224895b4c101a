# =============================================================================
# estimate_parasitics.tcl : netlist and estimated SPEF of one layout
# =============================================================================

source flow/settings.tcl

foreach path [concat $::env(DEF) $::env(LEFS)] {
  if {![file exists $path]} {
    puts "estimate_parasitics: missing input $path"
    exit 1
  }
}

read_lef $tech_lef
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_def $::env(DEF)

# Clock wires are estimated on the layer that the tree will use, as in the
# flow's placement stages.
source $platform/setRC.tcl
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer

# The netlist is written from the same layout, so that both files name the
# same nets.
file mkdir [file dirname $::env(SPEF)]
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
foreach path [list $::env(SPEF) $::env(NETLIST)] {
  if {![file exists $path] || [file size $path] == 0} {
    puts "estimate_parasitics: nothing written to $path"
    exit 1
  }
}
puts "estimate_parasitics: $::env(DEF) written to $::env(NETLIST) and $::env(SPEF)"
