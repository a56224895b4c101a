// =============================================================================
// ekf_pkg.sv : filter microcode word and constants
// =============================================================================

package ekf_pkg;

  // ---------------------------------------------------------------------------
  // Microcode word
  // ---------------------------------------------------------------------------
  localparam int STEPS     = 92;
  localparam int REGISTERS = 16;

  typedef enum logic [1:0] {
    CLASS_ALL    = 2'd0,
    CLASS_FINE   = 2'd1,
    CLASS_COARSE = 2'd2,
    CLASS_NONE   = 2'd3
  } op_class_t;

  typedef enum logic [2:0] {
    SRC_REG   = 3'd0,
    SRC_COV   = 3'd1,
    SRC_STATE = 3'd2,
    SRC_ONE   = 3'd3,
    SRC_ZERO  = 3'd4,
    SRC_SEED  = 3'd5
  } source_t;

  typedef enum logic [1:0] {
    MEM_NONE  = 2'd0,
    MEM_COV   = 2'd1,
    MEM_STATE = 2'd2
  } memory_t;

  typedef struct packed {
    source_t    source;
    logic [4:0] index;
    logic       negate;
  } operand_t;

  typedef struct packed {
    op_class_t  op_class;
    operand_t   a;
    operand_t   b;
    operand_t   c;
    logic [3:0] cov_addr;
    logic [3:0] state_addr;
    logic       reg_write;
    logic [4:0] reg_addr;
    memory_t    mem_write;
    logic [3:0] mem_addr;
  } micro_word_t;

  // ---------------------------------------------------------------------------
  // Working registers with fixed roles
  // ---------------------------------------------------------------------------
  localparam logic [4:0] REG_T   = 5'd0;
  localparam logic [4:0] REG_S   = 5'd1;
  localparam logic [4:0] REG_D4  = 5'd2;
  localparam logic [4:0] REG_OFF = 5'd3;
  localparam logic [4:0] REG_XD  = 5'd4;
  localparam logic [4:0] REG_XDD = 5'd5;

  // ---------------------------------------------------------------------------
  // State words
  // ---------------------------------------------------------------------------
  localparam logic [3:0] STATE_XG = 4'd0;

  // ---------------------------------------------------------------------------
  // Coefficient kinds presented to the broadcast
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_GAIN  = 2'd0;
  localparam logic [1:0] KIND_DELAY = 2'd1;
  localparam logic [1:0] KIND_DRIFT = 2'd2;

  // ---------------------------------------------------------------------------
  // FP32 constants
  // ---------------------------------------------------------------------------
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

endpackage
