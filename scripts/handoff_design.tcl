# =============================================================================
# handoff_design.tcl : routed level for the timer, by corner
# =============================================================================

source flow/settings.tcl

proc env_words {name} {
  expr {[info exists ::env($name)] ? [split [string trim $::env($name)]] : {}}
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The timer reads the routed DEF, because the layout tool's database is of a
# newer schema than the timer reads.
read_lef $tech_lef
foreach lef [concat $cell_lefs [env_words EXTRA_LEFS]] {
  read_lef $lef
}
read_def $::env(DEF)

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
# Each corner takes its own cells and the macros' views of that corner, named
# in LIBS_SS, LIBS_TT and LIBS_FF.
set corners [env_words CORNERS]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] [env_words LIBS_$corner]] {
    read_liberty -corner $corner $lib
  }
}

read_spef $::env(SPEF)
