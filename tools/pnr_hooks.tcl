# =============================================================================
# pnr_hooks.tcl : layout settings of the router's own
# =============================================================================

# Repair of the place-and-route tool also buffers nets into and over hardened
# blocks against crosstalk, which no limit of the specification asks for. At
# the top it took 3,468 buffers in 3,159 nets on one global route, and setup
# repair at placement from 373 to 2,951 buffers (run 16). The setting is kept
# in the database, so the later stages keep it.
proc hook_repair_settings {} {
  set_signoff_parts -noise_cures 0
}
