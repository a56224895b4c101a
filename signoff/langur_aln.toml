# =============================================================================
# langur_aln.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/langur_aln.limits.toml"
design  = "design.json"

[files]
synth = "build/langur_aln/synth.v"
def   = "build/langur_aln/final.def"
gds   = "build/langur_aln/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "full_rate"
sdc  = ["constraints/langur_aln_full_rate.sdc"]

[[mode]]
name = "reduced_rate"
sdc  = ["constraints/langur_aln_reduced_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/langur_aln_scan_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan port budgets
# -----------------------------------------------------------------------------
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "aln_band"
lef  = "build/aln_band/views/aln_band.lef"
gds  = "build/aln_band/final.gds"
lib  = { slow = "build/aln_band/views/aln_band_SS.lib", typical = "build/aln_band/views/aln_band_TT.lib", fast = "build/aln_band/views/aln_band_FF.lib" }

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "aresetn"]
to     = ["u_clk_ctrl.u_fast_force"]
modes  = ["full_rate", "reduced_rate"]
reason = "the power-up reset sets the mux's request flop asynchronously, so that the mux is asked for clk_fast at once also while the core clock is stopped; the flop is released on a core edge once rate_ctrl selects clk_fast, and the branches take the request through their own synchronizers (specification, section 2.3)"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "aresetn", "pt_rst_n"]
modes  = ["full_rate", "reduced_rate"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer of its own domain, and core_rst_n with aresetn together also set the clock mux's request flop at once"

[[crossing]]
scheme = "other"
from   = ["adc_rst_n_*"]
modes  = ["full_rate", "reduced_rate"]
reason = "each band's adc reset goes straight to the partition's pin, and the partition's own reset synchronizer, checked at that level, takes it there"

[[crossing]]
scheme = "synchroniser"
from   = ["pilot_start"]
modes  = ["full_rate", "reduced_rate"]
reason = "the pilot start is a level from outside, taken through a two-stage synchronizer in the core domain"

[[crossing]]
scheme = "other"
from   = ["u_clk_ctrl.u_clk_mux.u_slow_enable", "u_clk_ctrl.u_clk_mux.u_slow_sync"]
to     = ["u_clk_ctrl.u_clk_mux.u_fast_meta", "u_clk_ctrl.u_clk_mux.u_fast_confirm_meta", "u_clk_ctrl.u_clk_mux.u_fast_recheck_meta"]
modes  = ["full_rate", "reduced_rate"]
reason = "the slow branch's second stage and enable reach the fast branch's three first stages through one OR; they change on opposite clk_slow edges, so the OR changes once a changeover, and the fast branch turns on only when all three stages have seen it low on three clk_fast edges in a row (specification, section 2.3)"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clk_ctrl.u_clk_mux.u_fast_enable"]
gated_by = ["u_rate_ctrl.select_fast", "u_clk_ctrl.u_fast_force"]
modes    = ["full_rate", "reduced_rate"]
reason   = "the fast branch's enable reaches the slow branch's synchronizer, gated by the mux request, and the rate controller's copy in the core domain"

[[crossing]]
scheme = "other"
from   = ["u_rate_ctrl.select_fast", "u_clk_ctrl.u_fast_force"]
modes  = ["full_rate", "reduced_rate"]
reason = "the mux request (the select, or the request flop that a power-up reset sets and that holds clk_fast until the select follows) reaches the idle branch's synchronizer through an OR with the other branch's state, changes once a rate switch while every band is on hold or once a power-up reset, and the OR passes a single edge of the two"

[[crossing]]
scheme = "other"
from   = ["u_clk_ctrl.u_clk_mux.u_slow_clear_6"]
modes  = ["full_rate", "reduced_rate"]
reason = "the power-up clear of the slow branch comes from clk_fast 5 to 6 cycles after the request is forced, changes a slow flop only while clk_slow is stopped, and is released with every slow flop at its cleared value"

# -----------------------------------------------------------------------------
# Netlist structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is 32 bits wide, so the byte offset within a word is not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable field reaches bits 31 to 29, as the widest, BAND_DELAY, ends at bit 28"

# -----------------------------------------------------------------------------
# Inserted logic
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "rate_ctrl"
text   = ["end else if (fast_seen != slow_seen) begin"]
reason = "the mux reports both or neither clock only while the core clock is stopped between its branches, so the two core-side synchronizers take the new reports on the same first edge and never hold equal values in a functional mode"

[[coverage.exclude]]
module = "coef_bcast"
text   = ["if (round_nan) begin"]
reason = "a NaN reaches the converter only as a filter result, and the filter forms none from sums the bands can ship: it takes reciprocals only of positive normal values and its operands stay far inside the FP32 range, so no infinity arises"
