module vpu_lane_operand
  import vpu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [11:0]      read_dest,
  input  logic [3:0][63:0] bank_word,
  input  logic [1:0]       xo_mode,
  input  logic             xo_mulzero,
  input  logic             addend_load,
  input  logic [1:0]       addend_sel,
  input  logic             addend_neg,
  input  logic [63:0]      result_data,
  input  logic [63:0]      wi_data,
  output logic             xo_valid,
  output logic [127:0]     xo_data,
  output logic [63:0]      addend
);

  // destination of the word each bank returns this cycle
  logic [3:0][2:0] dest_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_q <= '0;
    end else begin
      dest_q <= read_dest;
    end
  end

  // words by destination
  logic [6:1]       arrive;
  logic [6:1][63:0] gathered;

  always_comb begin
    arrive = '0;
    gathered = '0;
    for (int d = 1; d <= 6; d++) begin
      for (int k = 0; k < 4; k++) begin
        if (dest_q[k] == 3'(d)) begin
          arrive[d] = 1'b1;
          gathered[d] = gathered[d] | bank_word[k];
        end
      end
    end
  end

  // hold registers of a0, a1, b0, b1
  logic [4:1][63:0] hold;
  logic [4:1][63:0] current;

  for (genvar d = 1; d <= 4; d++) begin : g_hold
    logic        hold_clk;
    logic [63:0] hold_q;

    vpu_clock_gate u_gate (
      .clk      (clk),
      .enable   (arrive[d]),
      .scan_en  (scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= gathered[d];
    end

    assign hold[d] = hold_q;

    assign current[d] = arrive[d] ? gathered[d] : hold[d];
  end

  // addend pipeline, stage 4 feeds the addend register
  logic [63:0]  stage1;
  logic [63:0]  stage2;
  logic [63:0]  stage3;
  logic [63:0]  stage4;
  logic [3:1]   stage_valid;
  logic         stage1_load;
  logic         stage2_load;
  logic [63:0]  product_zero;

  // lane output register
  logic         xo_load;
  logic [127:0] xo_next;
  logic         xo_clk;

  assign xo_load = xo_mode != XO_NONE;

  always_comb begin
    unique case (xo_mode)
      XO_BEAT0: xo_next = {current[DEST_B0], current[DEST_A0]};
      XO_BEAT1: xo_next = {current[DEST_B1], current[DEST_A1]};
      default:  xo_next = {stage1, stage2};
    endcase
  end

  vpu_clock_gate u_xo_gate (
    .clk      (clk),
    .enable   (xo_load),
    .scan_en  (scan_en),
    .gated_clk(xo_clk)
  );

  always_ff @(posedge xo_clk) begin
    xo_data <= xo_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_valid <= 1'b0;
    end else begin
      xo_valid <= xo_load;
    end
  end

  // vfmul adds a zero of the product's sign, so a zero product keeps its IEEE sign
  assign product_zero = {xo_next[127] ^ xo_next[63], 63'd0};

  assign stage1_load = arrive[DEST_ADDEND1] | (xo_mulzero & xo_load);
  assign stage2_load = arrive[DEST_ADDEND2] | stage_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2], stage2_load, stage1_load};
    end
  end

  logic [4:1] stage_clk;

  vpu_clock_gate u_stage1_gate (
    .clk      (clk),
    .enable   (stage1_load),
    .scan_en  (scan_en),
    .gated_clk(stage_clk[1])
  );

  vpu_clock_gate u_stage2_gate (
    .clk      (clk),
    .enable   (stage2_load),
    .scan_en  (scan_en),
    .gated_clk(stage_clk[2])
  );

  vpu_clock_gate u_stage3_gate (
    .clk      (clk),
    .enable   (stage_valid[2]),
    .scan_en  (scan_en),
    .gated_clk(stage_clk[3])
  );

  vpu_clock_gate u_stage4_gate (
    .clk      (clk),
    .enable   (stage_valid[3]),
    .scan_en  (scan_en),
    .gated_clk(stage_clk[4])
  );

  always_ff @(posedge stage_clk[1]) begin
    stage1 <= arrive[DEST_ADDEND1] ? gathered[DEST_ADDEND1] : product_zero;
  end

  always_ff @(posedge stage_clk[2]) begin
    stage2 <= arrive[DEST_ADDEND2] ? gathered[DEST_ADDEND2] : stage1;
  end

  always_ff @(posedge stage_clk[3]) begin
    stage3 <= stage2;
  end

  always_ff @(posedge stage_clk[4]) begin
    stage4 <= stage3;
  end

  // addend register
  logic [63:0] addend_source;
  logic        addend_clk;

  always_comb begin
    unique case (addend_sel)
      ADDEND_PIPE:   addend_source = stage4;
      ADDEND_BYPASS: addend_source = result_data;
      default:       addend_source = wi_data;
    endcase
  end

  vpu_clock_gate u_addend_gate (
    .clk      (clk),
    .enable   (addend_load),
    .scan_en  (scan_en),
    .gated_clk(addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    addend <= {addend_source[63] ^ addend_neg, addend_source[62:0]};
  end

endmodule
