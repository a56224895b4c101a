# =============================================================================
# sim.mk : simulator command lines of the own checks
# =============================================================================

SIM_TOOL ?= poppy

# -----------------------------------------------------------------------------
# Two-state build for the scan shift
# -----------------------------------------------------------------------------
# Fields in braces are filled in by scripts/scan_shift.py. Registers start
# random, so nothing in a chain is known before the pattern reaches it.
SCAN_SIM_BUILD = $(SIM_TOOL) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                 --x-assign unique --x-initial unique -j $(OWN_CHECK_THREADS) \
                 -f {files} --top-module {top} -Mdir {build}
SCAN_SIM_RUN   = {build}/V{top} +verilator+rand+reset+2 +verilator+seed+1 {plusargs}

# -----------------------------------------------------------------------------
# Four-state runs through reset
# -----------------------------------------------------------------------------
# Fields in braces are filled in by scripts/reset_x.py. The kit's cell models
# carry zero-delay specify blocks, which the netlist run leaves out.
RESET_X_SIM         = $(SIM_TOOL) sim --threads 1 --seed 1 -f {files} --top {top}
RESET_X_NETLIST_SIM = $(SIM_TOOL) sim -nospecify --threads 1 --seed 1 -f {files} --top {top}
