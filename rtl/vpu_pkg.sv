package vpu_pkg;

  // fma pipeline depth, operand register edge to result register edge
  localparam int FMA_LATENCY = 5;

  // operation codes
  localparam logic [3:0] OP_FMSUB  = 4'd1;
  localparam logic [3:0] OP_FNMSUB = 4'd2;
  localparam logic [3:0] OP_FNMADD = 4'd3;
  localparam logic [3:0] OP_FMUL   = 4'd4;
  localparam logic [3:0] OP_FADD   = 4'd5;
  localparam logic [3:0] OP_FSUB   = 4'd6;
  localparam logic [3:0] OP_FMADDS = 4'd7;
  localparam logic [3:0] OP_CMULRE = 4'd8;
  localparam logic [3:0] OP_CMULIM = 4'd9;
  localparam logic [3:0] OP_SHUF   = 4'd10;
  localparam logic [3:0] OP_BCAST  = 4'd11;
  localparam logic [3:0] OP_LOAD   = 4'd12;
  localparam logic [3:0] OP_STORE  = 4'd13;

  // lane read destinations
  localparam logic [2:0] DEST_A0      = 3'd1;
  localparam logic [2:0] DEST_A1      = 3'd2;
  localparam logic [2:0] DEST_B0      = 3'd3;
  localparam logic [2:0] DEST_B1      = 3'd4;
  localparam logic [2:0] DEST_ADDEND1 = 3'd5;
  localparam logic [2:0] DEST_ADDEND2 = 3'd6;

  // lane output register modes
  localparam logic [1:0] XO_NONE   = 2'd0;
  localparam logic [1:0] XO_BEAT0  = 2'd1;
  localparam logic [1:0] XO_BEAT1  = 2'd2;
  localparam logic [1:0] XO_ADDEND = 2'd3;

  // addend register sources
  localparam logic [1:0] ADDEND_PIPE   = 2'd0;
  localparam logic [1:0] ADDEND_BYPASS = 2'd1;
  localparam logic [1:0] ADDEND_WI     = 2'd2;

  // band wi sources, relative to the receiving lane l
  localparam logic [1:0] WI_ADDEND_LOW  = 2'd0;
  localparam logic [1:0] WI_ADDEND_HIGH = 2'd1;
  localparam logic [1:0] WI_RESULT_NEXT = 2'd2;
  localparam logic [1:0] WI_RESULT_FAR  = 2'd3;

  // multiplicand a of destination element i
  localparam logic [2:0] A_ELEMENT = 3'd0;
  localparam logic [2:0] A_EVEN    = 3'd1;
  localparam logic [2:0] A_ODD     = 3'd2;
  localparam logic [2:0] A_SHUFFLE = 3'd3;
  localparam logic [2:0] A_SCALAR  = 3'd4;

  // multiplicand b of destination element i
  localparam logic [1:0] B_ELEMENT = 2'd0;
  localparam logic [1:0] B_ONE     = 2'd1;
  localparam logic [1:0] B_SWAP    = 2'd2;

  localparam logic [63:0] FP_ONE = 64'h3ff0_0000_0000_0000;

  // decoded operation in the issue queue
  typedef struct packed {
    logic        fma;
    logic        side;
    logic        load;
    logic        store;
    logic        read_a;
    logic        read_b;
    logic        read_c;
    logic        conflict;
    logic [11:0] read_slot;
    logic [2:0]  a_mode;
    logic [1:0]  b_mode;
    logic        a_neg;
    logic        c_neg;
    logic        mulzero;
    logic [6:0]  vd;
    logic [6:0]  vs1;
    logic [6:0]  vs2;
    logic [6:0]  vs3;
    logic [7:0]  mask;
    logic [1:0]  rm;
    logic [5:0]  tag;
    logic [63:0] operand;
  } op_t;

  // operation waiting for its permute and slot cycles
  typedef struct packed {
    logic        fma;
    logic        side;
    logic [2:0]  a_mode;
    logic [1:0]  b_mode;
    logic        a_neg;
    logic        c_neg;
    logic        bypass;
    logic [6:0]  vd;
    logic [7:0]  mask;
    logic [1:0]  rm;
    logic [63:0] operand;
  } exec_t;

endpackage
