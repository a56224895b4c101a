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

# -----------------------------------------------------------------------------
# Rate switch on the routed netlist with delays
# -----------------------------------------------------------------------------
# Fields in braces are filled in by scripts/rate_switch_sdf.py, which gives
# one delay option for each SDF file, later files overriding earlier ones.
# The cells keep their specify paths, so the SDF delays act, and the wires
# that end at a port of the top take theirs too. Timing checks are off,
# because the first stage of each synchronizer samples another clock by
# design, and its notifier would turn the stage to X.
RATE_SWITCH_SIM   = $(SIM_TOOL) sim --threads $(OWN_CHECK_THREADS) --seed 1 --timescale 1ns/1fs -notimingchecks \
                    -sdf_port_wires -f {files} --top {top} {delays} +test=rate_switch {plusargs}
RATE_SWITCH_DELAY = -sdf {pick}:langur_tb.dut={sdf}
