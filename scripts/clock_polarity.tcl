# =============================================================================
# clock_polarity.tcl : true clock at every clock sink of a routed level
# =============================================================================

source flow/settings.tcl
source flow/checks.tcl
source flow/settings_closing.tcl

read_db $::env(DB)
set block [ord::get_db_block]
if {[$block getName] eq "langur_aln"} {
  set roots $clock_roots
} else {
  set roots {clk_core adc_clk}
}

# The bad input puts one more inverter in front of a register's clock pin.
if {[info exists ::env(EXTRA_INVERTER)]} {
  set iterm  [[$block findInst $::env(EXTRA_INVERTER)] findITerm CLK]
  set net    [$iterm getNet]
  set master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
  set cell   [odb::dbInst_create $block $master polarity_bad_inverter]
  set added  [odb::dbNet_create $block polarity_bad_net]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $added
  $iterm connect $added
}

if {[catch {check_clock_polarity $roots} message]} {
  puts "clock_polarity: FAIL [$block getName]: $message"
  exit 1
}
puts "clock_polarity: PASS [$block getName]"
exit 0
