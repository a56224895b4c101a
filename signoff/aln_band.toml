# =============================================================================
# aln_band.toml : sign-off configuration of the band partition
# =============================================================================

# The drop is computed with feed points where the top's M7 straps cross the
# partition's M6 supply pins, from a file that make ir-sources generates.
include = ["signoff/aln_band.limits.toml", "signoff/aln_band_ir_sources.toml"]
design  = "designs/aln_band.json"

[files]
synth = "build/aln_band/synth.v"
def   = "build/aln_band/final.def"
gds   = "build/aln_band/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "full_rate"
sdc  = ["constraints/aln_band_full_rate.sdc"]

[[mode]]
name = "reduced_rate"
sdc  = ["constraints/aln_band_reduced_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/aln_band_scan_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The core period is split 65% to the top and 35% to the partition on every
# core-side port. The aligned outputs keep 50% outside, the top's 45% at its
# east ports and 5% for the route there.
[[timing.port]]
name      = ["adc_data*", "adc_valid"]
modes     = ["full_rate", "reduced_rate"]
input_pct = [0.0, 40.0]
against   = "pin"

[[timing.port]]
name      = ["core_rst_n", "coef_*", "cfg_*", "nbr_in_*", "scan_in*"]
modes     = ["full_rate", "reduced_rate"]
input_pct = [0.0, 65.0]

[[timing.port]]
name       = ["nbr_out_*", "sum_*", "stat_*", "scan_out*"]
modes      = ["full_rate", "reduced_rate"]
output_pct = [0.0, 65.0]

[[timing.port]]
name       = ["aln_data*", "aln_valid"]
modes      = ["full_rate", "reduced_rate"]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray_q", "u_fifo.read_gray_q"]
reason = "FIFO pointers in Gray code, each bit through a two-stage synchronizer, with their skew bounded to one period"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.state_q[1]", "u_fifo.hold_ack_q", "u_fifo.restart_q", "u_fifo.reset_q", "u_fifo.overflow_q"]
reason = "levels through two-stage synchronizers: hold (bit 1 of the hold state code) into the adc side, and its acknowledge, the writer's restart state, the adc side's reset and the sticky overflow flag back into the core"

[[crossing]]
scheme = "reset"
from   = ["adc_rst_n"]
modes  = ["full_rate", "reduced_rate"]
reason = "the adc reset is asserted asynchronously and released through the band's reset synchronizer on adc_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_word[*].word_q"]
reason = "a FIFO word is written before its write pointer passes the synchronizer into the core, and the reader selects only words below that pointer"

# -----------------------------------------------------------------------------
# Netlist structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no test mux of its own, since the top's test muxes drive its clock pins, and the pin stays for the port contract"

# -----------------------------------------------------------------------------
# Inserted logic
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"

# -----------------------------------------------------------------------------
# Partition bench
# -----------------------------------------------------------------------------
[[extra_bench]]
top      = "aln_band_tb"
files    = ["model/langur_model_pkg.sv", "tests/aln_band_tb.sv"]
plusargs = ["+test=sums", "+test=adc_reset_status", "+test=coarse_pending"]

# -----------------------------------------------------------------------------
# Memories of the top's bench
# -----------------------------------------------------------------------------
# The partition holds no memory, but its bench is the top's, whose SRAMs
# need their models here too.
[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# -----------------------------------------------------------------------------
# Scan lockup latches
# -----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch holds the last adc_clk flop's scan data for half a cycle where a chain passes into the clk_core flops"
