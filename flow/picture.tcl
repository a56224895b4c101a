# =============================================================================
# picture.tcl : small PNG of a placed level
# =============================================================================

foreach lef [split [string trim $::env(LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)

# Supply nets and the upper layers would hide the cells.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M7 Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PNG)
