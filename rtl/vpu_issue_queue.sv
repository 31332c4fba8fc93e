module vpu_issue_queue
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept_enable,
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [3:0]  op_code,
  input  logic [6:0]  op_vd,
  input  logic [6:0]  op_vs1,
  input  logic [6:0]  op_vs2,
  input  logic [6:0]  op_vs3,
  input  logic [7:0]  op_mask,
  input  logic [1:0]  op_rm,
  input  logic [23:0] op_sel,
  input  logic [5:0]  op_tag,
  input  logic [63:0] op_scalar,
  input  logic        pop,
  output logic        head_valid,
  output op_t         head,
  output logic        idle
);

  // port registers
  logic        accept;
  logic        in_valid;
  logic        in_clk;
  logic [3:0]  in_code;
  logic [6:0]  in_vd;
  logic [6:0]  in_vs1;
  logic [6:0]  in_vs2;
  logic [6:0]  in_vs3;
  logic [7:0]  in_mask;
  logic [1:0]  in_rm;
  logic [23:0] in_sel;
  logic [5:0]  in_tag;
  logic [63:0] in_scalar;

  assign accept = op_valid & op_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  vpu_clock_gate u_in_gate (
    .clk      (clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_code <= op_code;
    in_vd <= op_vd;
    in_vs1 <= op_vs1;
    in_vs2 <= op_vs2;
    in_vs3 <= op_vs3;
    in_mask <= op_mask;
    in_rm <= op_rm;
    in_sel <= op_sel;
    in_tag <= op_tag;
    in_scalar <= op_scalar;
  end

  // decode
  op_t        decoded;
  logic [1:0] bank_a;
  logic [1:0] bank_b;
  logic [1:0] bank_c;

  assign bank_a = in_vs1[1:0];
  assign bank_b = in_vs2[1:0];
  assign bank_c = in_vs3[1:0];

  always_comb begin
    decoded.fma = in_code <= OP_CMULIM;
    decoded.side = in_code == OP_SHUF || in_code == OP_BCAST || in_code > OP_STORE;
    decoded.load = in_code == OP_LOAD;
    decoded.store = in_code == OP_STORE;
    decoded.read_a = (in_code <= OP_CMULIM && in_code != OP_FMADDS) || in_code == OP_SHUF
                     || in_code == OP_STORE;
    decoded.read_b = in_code <= OP_FMUL || in_code == OP_FMADDS || in_code == OP_CMULRE
                     || in_code == OP_CMULIM;
    decoded.read_c = in_code <= OP_CMULIM && in_code != OP_FMUL;
    decoded.conflict = (decoded.read_a && decoded.read_b && bank_a == bank_b)
                       || (decoded.read_a && decoded.read_c && bank_a == bank_c)
                       || (decoded.read_b && decoded.read_c && bank_b == bank_c);

    // read slots of a0, a1, b0, b1, c0, c1; a conflict ranks the a and b reads of each bank,
    // beat 0 first and a before b, and moves the addend reads to the last slot
    if (decoded.conflict) begin
      decoded.read_slot[1:0] = 2'd0;
      decoded.read_slot[3:2] = (decoded.read_b && bank_b == bank_a + 2'd1) ? 2'd1 : 2'd0;
      decoded.read_slot[5:4] = (decoded.read_a && bank_a == bank_b) ? 2'd1 : 2'd0;
      decoded.read_slot[7:6] = (decoded.read_a && (bank_a == bank_b || bank_a == bank_b + 2'd1))
                               ? 2'd1 : 2'd0;
      decoded.read_slot[11:8] = {2'd2, 2'd2};
    end else begin
      decoded.read_slot = {2'd2, 2'd1, 2'd2, 2'd1, 2'd2, 2'd1};
    end

    unique case (in_code)
      OP_FMADDS, OP_BCAST: decoded.a_mode = A_SCALAR;
      OP_CMULRE:           decoded.a_mode = A_EVEN;
      OP_CMULIM:           decoded.a_mode = A_ODD;
      OP_SHUF:             decoded.a_mode = A_SHUFFLE;
      default:             decoded.a_mode = A_ELEMENT;
    endcase

    unique case (in_code)
      OP_FADD, OP_FSUB: decoded.b_mode = B_ONE;
      OP_CMULIM:        decoded.b_mode = B_SWAP;
      default:          decoded.b_mode = B_ELEMENT;
    endcase

    decoded.a_neg = in_code == OP_FNMSUB || in_code == OP_FNMADD;
    decoded.c_neg = in_code == OP_FMSUB || in_code == OP_FNMADD || in_code == OP_FSUB;
    decoded.mulzero = in_code == OP_FMUL;
    decoded.vd = in_vd;
    decoded.vs1 = in_vs1;
    decoded.vs2 = in_vs2;
    decoded.vs3 = in_vs3;

    // reserved codes run as a broadcast that writes nothing
    decoded.mask = in_code > OP_STORE ? 8'd0 : in_mask;
    decoded.rm = in_rm;
    decoded.tag = in_tag;

    // shuffles carry op_sel in the scalar field, which they do not use
    decoded.operand = in_code == OP_SHUF ? {40'd0, in_sel} : in_scalar;
  end

  // queue
  logic [2:0] count;

  vpu_issue_fifo #(
    .T(op_t)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (in_valid),
    .push_data (decoded),
    .pop       (pop),
    .head_valid(head_valid),
    .head      (head),
    .count     (count)
  );

  // an operation taken on the next edge must fit even if nothing leaves meanwhile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= accept_enable && (count + 3'(in_valid) + 3'(accept)) <= 3'd3;
    end
  end

  assign idle = ~in_valid & ~head_valid;

endmodule
