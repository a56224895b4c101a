// =============================================================================
// asap7_cells.v : behavioural models of the instantiated ASAP7 cells
// =============================================================================

// -----------------------------------------------------------------------------
// Combinational cells
// -----------------------------------------------------------------------------
module NAND2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);
  assign Y = ~(A & B);
endmodule

module NAND2xp67_ASAP7_75t_SL (
  input  A,
  input  B,
  output Y
);
  assign Y = ~(A & B);
endmodule

module AO22x2_ASAP7_75t_SL (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_R (
  input  A,
  output Y
);
  assign Y = ~A;
endmodule

module INVx4_ASAP7_75t_R (
  input  A,
  output Y
);
  assign Y = ~A;
endmodule

module BUFx4_ASAP7_75t_R (
  input  A,
  output Y
);
  assign Y = A;
endmodule

// -----------------------------------------------------------------------------
// Sequential cells
// -----------------------------------------------------------------------------
// QN-only flop with asynchronous set and reset, named after Q. With both
// low the cell's table gives QN = 0.
module DFFASRHQNx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  input      RESETN,
  input      SETN,
  output reg QN
);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end
endmodule

// Latch open while the clock is low, then AND
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
