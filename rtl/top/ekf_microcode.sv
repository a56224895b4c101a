// =============================================================================
// ekf_microcode.sv : filter program, one word per step
// =============================================================================

module ekf_microcode
  import ekf_pkg::*;
(
  input  logic [6:0]  step,
  output micro_word_t word
);

  localparam micro_word_t NOP = '{CLASS_NONE, '{SRC_ZERO, 5'd0, 1'b0}, '{SRC_ZERO, 5'd0, 1'b0},
                                  '{SRC_ZERO, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b0, 5'd0, MEM_NONE, 4'd0};

  // Fields: class, operands a, b, c (source, register, negate), covariance
  // and state read offsets, register write, memory write. Steps without an
  // issue fall to the default.
  always_comb begin
    case (step)
      7'd0:  word = '{CLASS_ALL, '{SRC_STATE, 5'd0, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd2, 1'b1, 5'd4, MEM_NONE, 4'd0};
      7'd1:  word = '{CLASS_ALL, '{SRC_STATE, 5'd0, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd3, 1'b1, 5'd5, MEM_NONE, 4'd0};
      7'd2:  word = '{CLASS_ALL, '{SRC_COV, 5'd0, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd7, 4'd0, 1'b1, 5'd6, MEM_NONE, 4'd0};
      7'd3:  word = '{CLASS_ALL, '{SRC_COV, 5'd0, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd8, 4'd0, 1'b1, 5'd7, MEM_NONE, 4'd0};
      7'd4:  word = '{CLASS_ALL, '{SRC_COV, 5'd0, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd9, 4'd0, 1'b1, 5'd8, MEM_NONE, 4'd0};
      7'd5:  word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_REG, 5'd4, 1'b0}, '{SRC_STATE, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b0, 5'd0, MEM_STATE, 4'd0};
      7'd6:  word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_REG, 5'd5, 1'b0}, '{SRC_STATE, 5'd0, 1'b0}, 4'd0, 4'd1, 1'b1, 5'd4, MEM_STATE, 4'd1};
      7'd7:  word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_REG, 5'd7, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd3, 4'd0, 1'b1, 5'd10, MEM_COV, 4'd3};
      7'd8:  word = '{CLASS_COARSE, '{SRC_REG, 5'd3, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, '{SRC_REG, 5'd4, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd4, MEM_STATE, 4'd1};
      7'd9:  word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_STATE, 5'd0, 1'b0}, '{SRC_REG, 5'd6, 1'b0}, 4'd0, 4'd9, 1'b0, 5'd0, MEM_COV, 4'd7};
      7'd10: word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_REG, 5'd10, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd1, 4'd0, 1'b1, 5'd3, MEM_NONE, 4'd0};
      7'd11: word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_STATE, 5'd0, 1'b0}, '{SRC_REG, 5'd8, 1'b0}, 4'd0, 4'd10, 1'b0, 5'd0, MEM_COV, 4'd9};
      7'd12: word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_STATE, 5'd0, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd0, 4'd7, 1'b1, 5'd11, MEM_NONE, 4'd0};
      7'd13: word = '{CLASS_FINE, '{SRC_REG, 5'd1, 1'b1}, '{SRC_SEED, 5'd1, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd12, MEM_NONE, 4'd0};
      7'd14: word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_STATE, 5'd0, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd4, 4'd8, 1'b1, 5'd13, MEM_NONE, 4'd0};
      7'd15: word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, '{SRC_REG, 5'd11, 1'b0}, 4'd2, 4'd0, 1'b1, 5'd11, MEM_NONE, 4'd0};
      7'd16: word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, '{SRC_REG, 5'd13, 1'b0}, 4'd6, 4'd0, 1'b1, 5'd13, MEM_NONE, 4'd0};
      7'd17: word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_REG, 5'd6, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd2, 4'd0, 1'b1, 5'd14, MEM_COV, 4'd2};
      7'd18: word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_REG, 5'd8, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd6, 4'd0, 1'b1, 5'd6, MEM_COV, 4'd6};
      7'd19: word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_REG, 5'd14, 1'b0}, '{SRC_REG, 5'd11, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd8, MEM_COV, 4'd0};
      7'd20: word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_REG, 5'd6, 1'b0}, '{SRC_REG, 5'd13, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd11, MEM_COV, 4'd4};
      7'd21: word = '{CLASS_COARSE, '{SRC_STATE, 5'd0, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd11, 1'b0, 5'd0, MEM_COV, 4'd4};
      7'd22: word = '{CLASS_COARSE, '{SRC_ZERO, 5'd0, 1'b0}, '{SRC_ZERO, 5'd0, 1'b0}, '{SRC_ZERO, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd6};
      7'd23: word = '{CLASS_FINE, '{SRC_SEED, 5'd1, 1'b0}, '{SRC_REG, 5'd12, 1'b0}, '{SRC_SEED, 5'd1, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd13, MEM_NONE, 4'd0};
      7'd24: word = '{CLASS_FINE, '{SRC_REG, 5'd8, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, '{SRC_STATE, 5'd0, 1'b0}, 4'd0, 4'd5, 1'b1, 5'd12, MEM_NONE, 4'd0};
      7'd25: word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, '{SRC_REG, 5'd3, 1'b0}, 4'd5, 4'd0, 1'b1, 5'd15, MEM_COV, 4'd1};
      7'd26: word = '{CLASS_ALL, '{SRC_REG, 5'd0, 1'b0}, '{SRC_REG, 5'd7, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd5, 4'd0, 1'b1, 5'd3, MEM_COV, 4'd5};
      7'd27: word = '{CLASS_COARSE, '{SRC_ZERO, 5'd0, 1'b0}, '{SRC_ZERO, 5'd0, 1'b0}, '{SRC_ZERO, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd1};
      7'd28: word = '{CLASS_COARSE, '{SRC_ZERO, 5'd0, 1'b0}, '{SRC_ZERO, 5'd0, 1'b0}, '{SRC_ZERO, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd5};
      7'd29: word = '{CLASS_FINE, '{SRC_REG, 5'd1, 1'b1}, '{SRC_REG, 5'd13, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd7, MEM_NONE, 4'd0};
      7'd30: word = '{CLASS_FINE, '{SRC_REG, 5'd12, 1'b1}, '{SRC_SEED, 5'd12, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd1, MEM_NONE, 4'd0};
      7'd31: word = '{CLASS_FINE, '{SRC_REG, 5'd13, 1'b0}, '{SRC_REG, 5'd7, 1'b0}, '{SRC_REG, 5'd13, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd9, MEM_NONE, 4'd0};
      7'd32: word = '{CLASS_FINE, '{SRC_SEED, 5'd12, 1'b0}, '{SRC_REG, 5'd1, 1'b0}, '{SRC_SEED, 5'd12, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd7, MEM_NONE, 4'd0};
      7'd33: word = '{CLASS_FINE, '{SRC_REG, 5'd0, 1'b0}, '{SRC_REG, 5'd9, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd0, 1'b1, 5'd1, MEM_NONE, 4'd0};
      7'd34: word = '{CLASS_FINE, '{SRC_REG, 5'd2, 1'b0}, '{SRC_REG, 5'd9, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd0, 1'b1, 5'd0, MEM_NONE, 4'd0};
      7'd35: word = '{CLASS_FINE, '{SRC_REG, 5'd1, 1'b0}, '{SRC_STATE, 5'd0, 1'b0}, '{SRC_ONE, 5'd0, 1'b1}, 4'd0, 4'd4, 1'b1, 5'd2, MEM_NONE, 4'd0};
      7'd36: word = '{CLASS_FINE, '{SRC_REG, 5'd12, 1'b1}, '{SRC_REG, 5'd7, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd1, MEM_NONE, 4'd0};
      7'd37: word = '{CLASS_FINE, '{SRC_STATE, 5'd0, 1'b0}, '{SRC_REG, 5'd2, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd0, 1'b1, 5'd12, MEM_NONE, 4'd0};
      7'd38: word = '{CLASS_FINE, '{SRC_REG, 5'd7, 1'b0}, '{SRC_REG, 5'd1, 1'b0}, '{SRC_REG, 5'd7, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd2, MEM_NONE, 4'd0};
      7'd40: word = '{CLASS_FINE, '{SRC_REG, 5'd8, 1'b0}, '{SRC_REG, 5'd2, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd0, 1'b1, 5'd1, MEM_NONE, 4'd0};
      7'd41: word = '{CLASS_FINE, '{SRC_REG, 5'd15, 1'b0}, '{SRC_REG, 5'd2, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd0, 1'b1, 5'd7, MEM_NONE, 4'd0};
      7'd42: word = '{CLASS_FINE, '{SRC_REG, 5'd14, 1'b0}, '{SRC_REG, 5'd2, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd0, 1'b1, 5'd13, MEM_NONE, 4'd0};
      7'd43: word = '{CLASS_FINE, '{SRC_REG, 5'd10, 1'b0}, '{SRC_REG, 5'd2, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd0, 1'b1, 5'd9, MEM_NONE, 4'd0};
      7'd44: word = '{CLASS_FINE, '{SRC_REG, 5'd1, 1'b0}, '{SRC_REG, 5'd12, 1'b0}, '{SRC_STATE, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b0, 5'd0, MEM_STATE, 4'd0};
      7'd45: word = '{CLASS_FINE, '{SRC_REG, 5'd7, 1'b0}, '{SRC_REG, 5'd12, 1'b0}, '{SRC_REG, 5'd4, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd4, MEM_STATE, 4'd1};
      7'd46: word = '{CLASS_FINE, '{SRC_REG, 5'd9, 1'b0}, '{SRC_REG, 5'd12, 1'b0}, '{SRC_REG, 5'd5, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd5, MEM_STATE, 4'd3};
      7'd47: word = '{CLASS_FINE, '{SRC_REG, 5'd7, 1'b1}, '{SRC_REG, 5'd15, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd4, 4'd0, 1'b1, 5'd11, MEM_COV, 4'd4};
      7'd48: word = '{CLASS_FINE, '{SRC_REG, 5'd7, 1'b1}, '{SRC_REG, 5'd14, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd5, 4'd0, 1'b1, 5'd3, MEM_COV, 4'd5};
      7'd49: word = '{CLASS_FINE, '{SRC_REG, 5'd13, 1'b0}, '{SRC_REG, 5'd12, 1'b0}, '{SRC_STATE, 5'd0, 1'b0}, 4'd0, 4'd2, 1'b0, 5'd0, MEM_STATE, 4'd2};
      7'd50: word = '{CLASS_FINE, '{SRC_REG, 5'd11, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, '{SRC_STATE, 5'd0, 1'b0}, 4'd0, 4'd6, 1'b1, 5'd2, MEM_NONE, 4'd0};
      7'd51: word = '{CLASS_FINE, '{SRC_REG, 5'd7, 1'b1}, '{SRC_REG, 5'd10, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd6, 4'd0, 1'b1, 5'd6, MEM_COV, 4'd6};
      7'd52: word = '{CLASS_FINE, '{SRC_REG, 5'd13, 1'b1}, '{SRC_REG, 5'd14, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd7, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd7};
      7'd53: word = '{CLASS_FINE, '{SRC_REG, 5'd2, 1'b1}, '{SRC_SEED, 5'd2, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd7, MEM_NONE, 4'd0};
      7'd55: word = '{CLASS_FINE, '{SRC_REG, 5'd13, 1'b1}, '{SRC_REG, 5'd10, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd8, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd8};
      7'd56: word = '{CLASS_FINE, '{SRC_REG, 5'd9, 1'b1}, '{SRC_REG, 5'd10, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd9, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd9};
      7'd57: word = '{CLASS_FINE, '{SRC_SEED, 5'd2, 1'b0}, '{SRC_REG, 5'd7, 1'b0}, '{SRC_SEED, 5'd2, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd12, MEM_NONE, 4'd0};
      7'd59: word = '{CLASS_FINE, '{SRC_REG, 5'd1, 1'b1}, '{SRC_REG, 5'd8, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd0};
      7'd60: word = '{CLASS_FINE, '{SRC_REG, 5'd1, 1'b1}, '{SRC_REG, 5'd15, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd1, 4'd0, 1'b1, 5'd15, MEM_COV, 4'd1};
      7'd61: word = '{CLASS_FINE, '{SRC_REG, 5'd2, 1'b1}, '{SRC_REG, 5'd12, 1'b0}, '{SRC_ONE, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd7, MEM_NONE, 4'd0};
      7'd63: word = '{CLASS_FINE, '{SRC_REG, 5'd1, 1'b1}, '{SRC_REG, 5'd14, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd2, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd2};
      7'd64: word = '{CLASS_FINE, '{SRC_REG, 5'd1, 1'b1}, '{SRC_REG, 5'd10, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd3, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd3};
      7'd65: word = '{CLASS_FINE, '{SRC_REG, 5'd12, 1'b0}, '{SRC_REG, 5'd7, 1'b0}, '{SRC_REG, 5'd12, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd1, MEM_NONE, 4'd0};
      7'd67: word = '{CLASS_FINE, '{SRC_REG, 5'd15, 1'b0}, '{SRC_REG, 5'd1, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd0, 1'b1, 5'd2, MEM_NONE, 4'd0};
      7'd68: word = '{CLASS_FINE, '{SRC_REG, 5'd11, 1'b0}, '{SRC_REG, 5'd1, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd0, 1'b1, 5'd7, MEM_NONE, 4'd0};
      7'd69: word = '{CLASS_FINE, '{SRC_REG, 5'd3, 1'b0}, '{SRC_REG, 5'd1, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd0, 1'b1, 5'd8, MEM_NONE, 4'd0};
      7'd70: word = '{CLASS_FINE, '{SRC_REG, 5'd6, 1'b0}, '{SRC_REG, 5'd1, 1'b0}, '{SRC_ZERO, 5'd0, 1'b1}, 4'd0, 4'd0, 1'b1, 5'd10, MEM_NONE, 4'd0};
      7'd71: word = '{CLASS_FINE, '{SRC_REG, 5'd2, 1'b0}, '{SRC_REG, 5'd0, 1'b0}, '{SRC_STATE, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b0, 5'd0, MEM_STATE, 4'd0};
      7'd72: word = '{CLASS_FINE, '{SRC_REG, 5'd7, 1'b0}, '{SRC_REG, 5'd0, 1'b0}, '{SRC_REG, 5'd4, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd4, MEM_STATE, 4'd1};
      7'd73: word = '{CLASS_FINE, '{SRC_REG, 5'd10, 1'b0}, '{SRC_REG, 5'd0, 1'b0}, '{SRC_REG, 5'd5, 1'b0}, 4'd0, 4'd0, 1'b1, 5'd5, MEM_STATE, 4'd3};
      7'd74: word = '{CLASS_FINE, '{SRC_REG, 5'd2, 1'b1}, '{SRC_REG, 5'd15, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd0, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd0};
      7'd75: word = '{CLASS_FINE, '{SRC_REG, 5'd2, 1'b1}, '{SRC_REG, 5'd3, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd2, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd2};
      7'd76: word = '{CLASS_FINE, '{SRC_REG, 5'd8, 1'b0}, '{SRC_REG, 5'd0, 1'b0}, '{SRC_STATE, 5'd0, 1'b0}, 4'd0, 4'd2, 1'b0, 5'd0, MEM_STATE, 4'd2};
      7'd78: word = '{CLASS_FINE, '{SRC_REG, 5'd2, 1'b1}, '{SRC_REG, 5'd6, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd3, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd3};
      7'd79: word = '{CLASS_FINE, '{SRC_REG, 5'd8, 1'b1}, '{SRC_REG, 5'd3, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd7, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd7};
      7'd82: word = '{CLASS_FINE, '{SRC_REG, 5'd8, 1'b1}, '{SRC_REG, 5'd6, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd8, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd8};
      7'd83: word = '{CLASS_FINE, '{SRC_REG, 5'd10, 1'b1}, '{SRC_REG, 5'd6, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd9, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd9};
      7'd86: word = '{CLASS_FINE, '{SRC_REG, 5'd7, 1'b1}, '{SRC_REG, 5'd15, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd1, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd1};
      7'd87: word = '{CLASS_FINE, '{SRC_REG, 5'd7, 1'b1}, '{SRC_REG, 5'd11, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd4, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd4};
      7'd90: word = '{CLASS_FINE, '{SRC_REG, 5'd7, 1'b1}, '{SRC_REG, 5'd3, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd5, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd5};
      7'd91: word = '{CLASS_FINE, '{SRC_REG, 5'd7, 1'b1}, '{SRC_REG, 5'd6, 1'b0}, '{SRC_COV, 5'd0, 1'b0}, 4'd6, 4'd0, 1'b0, 5'd0, MEM_COV, 4'd6};
      default: word = NOP;
    endcase
  end

endmodule
