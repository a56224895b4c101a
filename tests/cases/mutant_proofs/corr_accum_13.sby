# =============================================================================
# corr_accum_13.sby : proof and control jobs for mutant 13
# =============================================================================
# The proof script fills in the RTL copies and the file list. The sum banks
# run on a gated clock. The latch in the gate model holds an unknown value
# while the clock is high, which is removed first, so that the gate becomes a
# clock enable and one clock serves the whole model.

[tasks]
proof
control

[options]
proof: mode prove
proof: depth 40
control: mode bmc
control: depth 300

[engines]
proof: smtbmc yices
control: abc bmc3

[script]
proof: read_slang @SOURCES@ formal_cells.sv corr_accum_13_proof.sv --top corr_accum_13_proof
control: read_slang @SOURCES@ formal_cells.sv corr_accum_13_control.sv --top corr_accum_13_control
proof: prep -top corr_accum_13_proof
control: prep -top corr_accum_13_control
opt_expr -mux_undef a:src=formal_cells.sv*
flatten
formalff -declockgate
memory_map
opt_expr -keepdc
opt_clean

[files]
@FILES@
