module vpu_permute
  import vpu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // lane output registers
  input  logic [3:0]        xo_valid,
  input  logic [3:0][127:0] xo_data,
  input  logic              load_beat0,
  input  logic              load_beat1,
  input  logic [3:0]        load_addend,

  // crossbar selects for the next output
  input  logic [3:0]        sel_valid,
  input  logic [3:0][8:0]   sel_a,
  input  logic [3:0]        neg_a,
  input  logic [3:0][8:0]   sel_b,
  input  logic [3:0]        neg_b,
  input  logic [63:0]       scalar,

  output logic [3:0]        xi_valid,
  output logic [3:0][127:0] xi_data,

  // store data and addend pairs from the band input registers
  input  logic              store_beat0,
  input  logic              store_beat1,
  output logic              stq_data_valid,
  output logic              stq_data_beat,
  output logic [255:0]      stq_data,
  output logic [3:0][127:0] addend_pair
);

  // band input registers per beat, and the beat-0 hold register; hold and beat 1 are the
  // crossbar sources, which stay for the two or three output cycles of an operation
  logic [3:0][127:0] beat0;
  logic [3:0][127:0] beat1;
  logic [3:0][127:0] hold;

  for (genvar l = 0; l < 4; l++) begin : g_input
    logic         beat0_clk;
    logic         beat1_clk;
    logic         hold_clk;
    logic [127:0] beat0_q;
    logic [127:0] beat1_q;
    logic [127:0] hold_q;

    vpu_clock_gate u_beat0_gate (
      .clk      (clk),
      .enable   (xo_valid[l] & (load_beat0 | load_addend[l])),
      .scan_en  (scan_en),
      .gated_clk(beat0_clk)
    );

    vpu_clock_gate u_beat1_gate (
      .clk      (clk),
      .enable   (xo_valid[l] & load_beat1),
      .scan_en  (scan_en),
      .gated_clk(beat1_clk)
    );

    vpu_clock_gate u_hold_gate (
      .clk      (clk),
      .enable   (load_beat1),
      .scan_en  (scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge beat0_clk) begin
      beat0_q <= xo_data[l];
    end

    always_ff @(posedge beat1_clk) begin
      beat1_q <= xo_data[l];
    end

    always_ff @(posedge hold_clk) begin
      hold_q <= beat0_q;
    end

    assign beat0[l] = beat0_q;
    assign beat1[l] = beat1_q;
    assign hold[l] = hold_q;
  end

  assign addend_pair = beat0;

  // store data: element j of the beat from lane j's source a
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [63:0] lane_beat0;
      logic [63:0] lane_beat1;

      lane_beat0 = 64'(beat0[l]);
      lane_beat1 = 64'(beat1[l]);
      stq_data[64*l +: 64] = store_beat1 ? lane_beat1 : lane_beat0;
    end
  end

  assign stq_data_valid = store_beat0 | store_beat1;
  assign stq_data_beat = store_beat1;

  // select registers
  logic [3:0]      sel_valid_q;
  logic [3:0][8:0] sel_a_q;
  logic [3:0]      neg_a_q;
  logic [3:0][8:0] sel_b_q;
  logic [3:0]      neg_b_q;
  logic [63:0]     scalar_q;
  logic            sel_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid_q <= '0;
    end else begin
      sel_valid_q <= sel_valid;
    end
  end

  vpu_clock_gate u_sel_gate (
    .clk      (clk),
    .enable   (|sel_valid),
    .scan_en  (scan_en),
    .gated_clk(sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    sel_a_q <= sel_a;
    neg_a_q <= neg_a;
    sel_b_q <= sel_b;
    neg_b_q <= neg_b;
    scalar_q <= scalar;
  end

  // eight-to-four crossbar per multiplicand, with a constant input and a sign inversion
  logic [7:0][63:0] source_a;
  logic [7:0][63:0] source_b;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [127:0] lane_hold;
      logic [127:0] lane_beat1;

      lane_hold = hold[l];
      lane_beat1 = beat1[l];
      source_a[l] = lane_hold[63:0];
      source_a[l+4] = lane_beat1[63:0];
      source_b[l] = lane_hold[127:64];
      source_b[l+4] = lane_beat1[127:64];
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_output
    logic [63:0]  out_a;
    logic [63:0]  out_b;
    logic         xi_clk;
    logic [127:0] xi_q;

    always_comb begin
      out_a = sel_a_q[l][8] ? scalar_q : 64'd0;
      out_b = sel_b_q[l][8] ? FP_ONE : 64'd0;
      for (int i = 0; i < 8; i++) begin
        out_a = out_a | (sel_a_q[l][i] ? source_a[i] : 64'd0);
        out_b = out_b | (sel_b_q[l][i] ? source_b[i] : 64'd0);
      end
      out_a[63] = out_a[63] ^ neg_a_q[l];
      out_b[63] = out_b[63] ^ neg_b_q[l];
    end

    vpu_clock_gate u_xi_gate (
      .clk      (clk),
      .enable   (sel_valid_q[l]),
      .scan_en  (scan_en),
      .gated_clk(xi_clk)
    );

    always_ff @(posedge xi_clk) begin
      xi_q <= {out_b, out_a};
    end

    assign xi_data[l] = xi_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xi_valid[l] <= 1'b0;
      end else begin
        xi_valid[l] <= sel_valid_q[l];
      end
    end
  end

endmodule
