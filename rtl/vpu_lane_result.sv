module vpu_lane_result
  import vpu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slot_side,
  input  logic             slot_enable,
  input  logic             slot_remote,
  input  logic             slot_last,
  input  logic [6:0]       slot_vd,
  input  logic             slot_beat,
  input  logic [63:0]      side_in,
  input  logic             fma_valid,
  input  logic [63:0]      fma_result,
  input  logic [4:0]       fma_flags,
  input  logic             load_write,
  input  logic [6:0]       load_vd,
  input  logic             load_beat,
  input  logic [63:0]      load_data,
  input  logic             spare_write,
  input  logic [6:0]       spare_vd,
  input  logic             spare_beat,
  input  logic [63:0]      spare_data,
  output logic [3:0]       write_enable,
  output logic [3:0][5:0]  write_addr,
  output logic [3:0][63:0] write_data,
  output logic [63:0]      result_data,
  output logic             ro_valid,
  output logic [63:0]      ro_data,
  output logic             sts_valid,
  output logic [4:0]       sts_flags
);

  localparam int L = FMA_LATENCY;

  // pending writes, stage j holds the slot that entered the operand registers j edges ago
  logic [L:0]      rec_side;
  logic [L:0]      rec_last;
  logic [L:0]      rec_enable;
  logic [L:0]      rec_remote;
  logic [L:0]      rec_beat;
  logic [L:0][6:0] rec_vd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_side <= '0;
      rec_last <= '0;
    end else begin
      rec_side <= {rec_side[L-1:0], slot_side};
      rec_last <= {rec_last[L-1:0], slot_last};
    end
  end

  always_ff @(posedge clk) begin
    rec_enable <= {rec_enable[L-1:0], slot_enable};
    rec_remote <= {rec_remote[L-1:0], slot_remote};
    rec_beat <= {rec_beat[L-1:0], slot_beat};
    rec_vd <= {rec_vd[L-1:0], slot_vd};
  end

  // side path, timed like the fma so its writes keep the fixed result edge
  logic [L:1][63:0] side_data;

  for (genvar j = 1; j <= L; j++) begin : g_side
    logic        side_clk;
    logic [63:0] side_q;

    vpu_clock_gate u_gate (
      .clk      (clk),
      .enable   (rec_side[j-1]),
      .scan_en  (scan_en),
      .gated_clk(side_clk)
    );

    if (j == 1) begin : g_first
      always_ff @(posedge side_clk) begin
        side_q <= side_in;
      end
    end else begin : g_next
      always_ff @(posedge side_clk) begin
        side_q <= side_data[j-1];
      end
    end

    assign side_data[j] = side_q;
  end

  // result of the slot in the result stage
  logic       result_write;
  logic [1:0] result_bank;
  logic [1:0] load_bank;
  logic [1:0] spare_bank;

  assign result_data = rec_side[L] ? side_data[L] : fma_result;
  assign result_write = rec_enable[L] & ~rec_remote[L] & (fma_valid | rec_side[L]);
  assign result_bank = rec_vd[L][1:0] + {1'b0, rec_beat[L]};
  assign load_bank = load_vd[1:0] + {1'b0, load_beat};
  assign spare_bank = spare_vd[1:0] + {1'b0, spare_beat};

  // bank write ports; the issue control never sends two writes to one bank
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (result_write && result_bank == 2'(k)) begin
        write_enable[k] = 1'b1;
        write_addr[k] = {rec_vd[L][6:2], rec_beat[L]};
        write_data[k] = result_data;
      end else if (spare_write && spare_bank == 2'(k)) begin
        write_enable[k] = 1'b1;
        write_addr[k] = {spare_vd[6:2], spare_beat};
        write_data[k] = spare_data;
      end else begin
        write_enable[k] = load_write && load_bank == 2'(k);
        write_addr[k] = {load_vd[6:2], load_beat};
        write_data[k] = load_data;
      end
    end
  end

  // borrowed element back to the band
  logic ro_load;
  logic ro_clk;

  assign ro_load = fma_valid & rec_remote[L];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
    end else begin
      ro_valid <= ro_load;
    end
  end

  vpu_clock_gate u_ro_gate (
    .clk      (clk),
    .enable   (ro_load),
    .scan_en  (scan_en),
    .gated_clk(ro_clk)
  );

  always_ff @(posedge ro_clk) begin
    ro_data <= fma_result;
  end

  // flags of the enabled elements, reported after the last slot
  logic [4:0] flag_in;
  logic [4:0] flag_sum;

  assign flag_in = (fma_valid & rec_enable[L]) ? fma_flags : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_sum <= '0;
      sts_valid <= 1'b0;
      sts_flags <= '0;
    end else begin
      sts_valid <= rec_last[L];
      sts_flags <= rec_last[L] ? flag_sum | flag_in : 5'd0;
      flag_sum <= rec_last[L] ? 5'd0 : flag_sum | flag_in;
    end
  end

endmodule
