module vpu_issue_lanes
  import vpu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // commands from the scheduler
  input  logic [3:0]         rd_en,
  input  logic [23:0]        rd_addr,
  input  logic [11:0]        rd_dest,
  input  logic [3:0][1:0]    xo_mode,
  input  logic               xo_mulzero,
  input  logic [3:0]         slot_fma,
  input  logic [3:0]         slot_side,
  input  logic [3:0]         slot_enable,
  input  logic               slot_remote,
  input  logic               slot_last,
  input  logic [6:0]         slot_vd,
  input  logic               slot_beat,
  input  logic [1:0]         slot_rm,
  input  logic [3:0][1:0]    addend_sel,
  input  logic               addend_neg,
  input  logic [3:0]         wi_load,
  input  logic [3:0][1:0]    wi_source,
  input  logic [3:0]         wi_write,
  input  logic [6:0]         wi_vd,
  input  logic               wi_beat,

  // load beats from the store queue
  input  logic               ldb_taken,
  input  logic               ldb_beat,
  input  logic [6:0]         ldb_vd,
  input  logic [3:0]         ldb_mask,
  input  logic [255:0]       ldb_data,

  // addend pairs of the disabled lane, from the band input registers
  input  logic [3:0][127:0]  addend_pair,

  // lane ports
  output logic [3:0][3:0]    ctl_rd_en,
  output logic [3:0][23:0]   ctl_rd_addr,
  output logic [3:0][11:0]   ctl_rd_dest,
  output logic [3:0][1:0]    ctl_xo_mode,
  output logic [3:0]         ctl_xo_mulzero,
  output logic [3:0]         ctl_fma_valid,
  output logic [3:0]         ctl_side_valid,
  output logic [3:0]         ctl_slot_enable,
  output logic [3:0]         ctl_slot_remote,
  output logic [3:0]         ctl_slot_last,
  output logic [3:0][6:0]    ctl_slot_vd,
  output logic [3:0]         ctl_slot_beat,
  output logic [3:0][1:0]    ctl_rm,
  output logic [3:0][1:0]    ctl_addend_sel,
  output logic [3:0]         ctl_addend_neg,
  output logic [3:0][6:0]    ctl_ld_vd,
  output logic [3:0]         ctl_ld_beat,
  output logic [3:0]         ctl_wi_write,
  output logic [3:0][6:0]    ctl_wi_vd,
  output logic [3:0]         ctl_wi_beat,
  input  logic [3:0]         sts_valid,
  input  logic [3:0][4:0]    sts_flags,
  input  logic [3:0]         ro_valid,
  input  logic [3:0][63:0]   ro_data,
  output logic [3:0]         wi_valid,
  output logic [3:0][63:0]   wi_data,
  output logic [3:0]         li_valid,
  output logic [3:0][63:0]   li_data,

  // operation reports of the lanes
  output logic               report_valid,
  output logic [4:0]         report_flags
);

  // one register set per lane, placed at that lane's pins
  logic [3:0][63:0] ro_q;
  logic [3:0]       sts_valid_q;
  logic [3:0][4:0]  sts_flags_q;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctl_rd_en[l] <= '0;
        ctl_rd_dest[l] <= '0;
        ctl_xo_mode[l] <= XO_NONE;
        ctl_xo_mulzero[l] <= 1'b0;
        ctl_fma_valid[l] <= 1'b0;
        ctl_side_valid[l] <= 1'b0;
        ctl_slot_last[l] <= 1'b0;
        ctl_wi_write[l] <= 1'b0;
        wi_valid[l] <= 1'b0;
        li_valid[l] <= 1'b0;
        sts_valid_q[l] <= 1'b0;
        sts_flags_q[l] <= '0;
      end else begin
        ctl_rd_en[l] <= rd_en;
        ctl_rd_dest[l] <= rd_dest;
        ctl_xo_mode[l] <= xo_mode[l];
        ctl_xo_mulzero[l] <= xo_mulzero;
        ctl_fma_valid[l] <= slot_fma[l];
        ctl_side_valid[l] <= slot_side[l];
        ctl_slot_last[l] <= slot_last;
        ctl_wi_write[l] <= wi_write[l];
        wi_valid[l] <= wi_load[l];
        li_valid[l] <= ldb_taken & ldb_mask[l];
        sts_valid_q[l] <= sts_valid[l];
        sts_flags_q[l] <= sts_flags[l];
      end
    end

    always_ff @(posedge clk) begin
      ctl_rd_addr[l] <= rd_addr;
      ctl_slot_enable[l] <= slot_enable[l];
      ctl_slot_remote[l] <= slot_remote;
      ctl_slot_vd[l] <= slot_vd;
      ctl_slot_beat[l] <= slot_beat;
      ctl_rm[l] <= slot_rm;
      ctl_addend_sel[l] <= addend_sel[l];
      ctl_addend_neg[l] <= addend_neg;
      ctl_wi_vd[l] <= wi_vd;
      ctl_wi_beat[l] <= wi_beat;
    end

    // load element k of a beat goes to lane k
    logic        li_clk;
    logic [63:0] li_q;
    logic [6:0]  ld_vd_q;
    logic        ld_beat_q;

    vpu_clock_gate u_li_gate (
      .clk      (clk),
      .enable   (ldb_taken),
      .scan_en  (scan_en),
      .gated_clk(li_clk)
    );

    always_ff @(posedge li_clk) begin
      li_q <= ldb_data[64*l +: 64];
      ld_vd_q <= ldb_vd;
      ld_beat_q <= ldb_beat;
    end

    assign li_data[l] = li_q;
    assign ctl_ld_vd[l] = ld_vd_q;
    assign ctl_ld_beat[l] = ld_beat_q;

    // borrowed results from the helper lanes
    logic        ro_clk;
    logic [63:0] ro_held;

    vpu_clock_gate u_ro_gate (
      .clk      (clk),
      .enable   (ro_valid[l]),
      .scan_en  (scan_en),
      .gated_clk(ro_clk)
    );

    always_ff @(posedge ro_clk) begin
      ro_held <= ro_data[l];
    end

    assign ro_q[l] = ro_held;

    // wi: the addend of a borrowed element to a helper, or a borrowed result to the disabled lane
    logic        wi_clk;
    logic [63:0] wi_next;
    logic [63:0] wi_q;

    always_comb begin
      unique case (wi_source[l])
        WI_ADDEND_LOW:  wi_next = addend_pair[(l + 3) % 4][63:0];
        WI_ADDEND_HIGH: wi_next = addend_pair[(l + 2) % 4][127:64];
        WI_RESULT_NEXT: wi_next = ro_q[(l + 1) % 4];
        default:        wi_next = ro_q[(l + 2) % 4];
      endcase
    end

    vpu_clock_gate u_wi_gate (
      .clk      (clk),
      .enable   (wi_load[l]),
      .scan_en  (scan_en),
      .gated_clk(wi_clk)
    );

    always_ff @(posedge wi_clk) begin
      wi_q <= wi_next;
    end

    assign wi_data[l] = wi_q;
  end

  // the four lanes report each operation on the same edge
  assign report_valid = |sts_valid_q;
  assign report_flags = sts_flags_q[0] | sts_flags_q[1] | sts_flags_q[2] | sts_flags_q[3];

endmodule
