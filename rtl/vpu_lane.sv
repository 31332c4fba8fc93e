module vpu_lane
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [3:0]   ctl_rd_en,
  input  logic [23:0]  ctl_rd_addr,
  input  logic [11:0]  ctl_rd_dest,
  input  logic [1:0]   ctl_xo_mode,
  input  logic         ctl_xo_mulzero,
  input  logic         ctl_fma_valid,
  input  logic         ctl_side_valid,
  input  logic         ctl_slot_enable,
  input  logic         ctl_slot_remote,
  input  logic         ctl_slot_last,
  input  logic [6:0]   ctl_slot_vd,
  input  logic         ctl_slot_beat,
  input  logic [1:0]   ctl_rm,
  input  logic [1:0]   ctl_addend_sel,
  input  logic         ctl_addend_neg,
  input  logic [6:0]   ctl_ld_vd,
  input  logic         ctl_ld_beat,
  input  logic         ctl_wi_write,
  input  logic [6:0]   ctl_wi_vd,
  input  logic         ctl_wi_beat,
  output logic         sts_valid,
  output logic [4:0]   sts_flags,
  output logic         xo_valid,
  output logic [127:0] xo_data,
  input  logic         xi_valid,
  input  logic [127:0] xi_data,
  output logic         ro_valid,
  output logic [63:0]  ro_data,
  input  logic         wi_valid,
  input  logic [63:0]  wi_data,
  input  logic         li_valid,
  input  logic [63:0]  li_data
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // control inputs
  logic [3:0]  rd_en_q;
  logic [23:0] rd_addr_q;
  logic [11:0] rd_dest_q;
  logic [1:0]  xo_mode_q;
  logic        xo_mulzero_q;
  logic        fma_valid_q;
  logic        side_valid_q;
  logic        slot_enable_q;
  logic        slot_remote_q;
  logic        slot_last_q;
  logic [6:0]  slot_vd_q;
  logic        slot_beat_q;
  logic [1:0]  rm_q;
  logic [1:0]  addend_sel_q;
  logic        addend_neg_q;
  logic [6:0]  ld_vd_q;
  logic        ld_beat_q;
  logic        wi_write_q;
  logic [6:0]  wi_vd_q;
  logic        wi_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_q <= '0;
      rd_dest_q <= '0;
      xo_mode_q <= XO_NONE;
      xo_mulzero_q <= 1'b0;
      fma_valid_q <= 1'b0;
      side_valid_q <= 1'b0;
      slot_last_q <= 1'b0;
      wi_write_q <= 1'b0;
    end else begin
      rd_en_q <= ctl_rd_en;
      rd_dest_q <= ctl_rd_dest;
      xo_mode_q <= ctl_xo_mode;
      xo_mulzero_q <= ctl_xo_mulzero;
      fma_valid_q <= ctl_fma_valid;
      side_valid_q <= ctl_side_valid;
      slot_last_q <= ctl_slot_last;
      wi_write_q <= ctl_wi_write;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= ctl_rd_addr;
    slot_enable_q <= ctl_slot_enable;
    slot_remote_q <= ctl_slot_remote;
    slot_vd_q <= ctl_slot_vd;
    slot_beat_q <= ctl_slot_beat;
    rm_q <= ctl_rm;
    addend_sel_q <= ctl_addend_sel;
    addend_neg_q <= ctl_addend_neg;
    ld_vd_q <= ctl_ld_vd;
    ld_beat_q <= ctl_ld_beat;
    wi_vd_q <= ctl_wi_vd;
    wi_beat_q <= ctl_wi_beat;
  end

  // data inputs; the xi register is also the fma's multiplicand register
  logic [127:0] xi_q;
  logic [63:0]  wi_q;
  logic [63:0]  li_q;
  logic         li_valid_q;
  logic         xi_clk;
  logic         wi_clk;
  logic         li_clk;

  vpu_clock_gate u_xi_gate (
    .clk      (clk),
    .enable   (xi_valid),
    .scan_en  (scan_en),
    .gated_clk(xi_clk)
  );

  vpu_clock_gate u_wi_gate (
    .clk      (clk),
    .enable   (wi_valid),
    .scan_en  (scan_en),
    .gated_clk(wi_clk)
  );

  vpu_clock_gate u_li_gate (
    .clk      (clk),
    .enable   (li_valid),
    .scan_en  (scan_en),
    .gated_clk(li_clk)
  );

  always_ff @(posedge xi_clk) begin
    xi_q <= xi_data;
  end

  always_ff @(posedge wi_clk) begin
    wi_q <= wi_data;
  end

  always_ff @(posedge li_clk) begin
    li_q <= li_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      li_valid_q <= 1'b0;
    end else begin
      li_valid_q <= li_valid;
    end
  end

  // register-file banks
  logic [3:0]       write_enable;
  logic [3:0][5:0]  write_addr;
  logic [3:0][63:0] write_data;
  logic [3:0][63:0] bank_word;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    vpu_lane_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .read_enable (rd_en_q[k]),
      .read_addr   (rd_addr_q[6*k +: 6]),
      .write_enable(write_enable[k]),
      .write_addr  (write_addr[k]),
      .write_data  (write_data[k]),
      .word        (bank_word[k])
    );
  end

  // operand collection, lane output and addend
  logic [63:0] addend;
  logic [63:0] result_data;

  vpu_lane_operand u_operand (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_dest  (rd_dest_q),
    .bank_word  (bank_word),
    .xo_mode    (xo_mode_q),
    .xo_mulzero (xo_mulzero_q),
    .addend_load(fma_valid_q),
    .addend_sel (addend_sel_q),
    .addend_neg (addend_neg_q),
    .result_data(result_data),
    .wi_data    (wi_q),
    .xo_valid   (xo_valid),
    .xo_data    (xo_data),
    .addend     (addend)
  );

  // fma operand controls
  logic       fma_in_valid;
  logic [1:0] fma_rm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fma_in_valid <= 1'b0;
    end else begin
      fma_in_valid <= fma_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fma_valid_q) begin
      fma_rm <= rm_q;
    end
  end

  logic        fma_out_valid;
  logic [63:0] fma_out_result;
  logic [4:0]  fma_out_flags;

  // vpu_fma's own LATENCY must equal FMA_LATENCY, which times the records and the issue control
  vpu_fma u_fma (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (fma_in_valid),
    .in_a      (xi_q[63:0]),
    .in_b      (xi_q[127:64]),
    .in_c      (addend),
    .in_rm     (fma_rm),
    .out_valid (fma_out_valid),
    .out_result(fma_out_result),
    .out_flags (fma_out_flags)
  );

  // writeback, side path, flags and borrowed results
  vpu_lane_result u_result (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slot_side   (side_valid_q),
    .slot_enable (slot_enable_q),
    .slot_remote (slot_remote_q),
    .slot_last   (slot_last_q),
    .slot_vd     (slot_vd_q),
    .slot_beat   (slot_beat_q),
    .side_in     (xi_q[63:0]),
    .fma_valid   (fma_out_valid),
    .fma_result  (fma_out_result),
    .fma_flags   (fma_out_flags),
    .load_write  (li_valid_q),
    .load_vd     (ld_vd_q),
    .load_beat   (ld_beat_q),
    .load_data   (li_q),
    .spare_write (wi_write_q),
    .spare_vd    (wi_vd_q),
    .spare_beat  (wi_beat_q),
    .spare_data  (wi_q),
    .write_enable(write_enable),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .result_data (result_data),
    .ro_valid    (ro_valid),
    .ro_data     (ro_data),
    .sts_valid   (sts_valid),
    .sts_flags   (sts_flags)
  );

endmodule
