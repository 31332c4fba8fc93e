`timescale 1ns/1ps

module vpu_xcheck_tb;

  reg          clk = 1'b0;
  reg          mgmt_clk = 1'b0;
  reg          rst_n = 1'b1;
  reg          mgmt_rst_n = 1'b1;
  reg          op_valid = 1'b0;
  reg  [3:0]   op_code = 4'd0;
  reg  [6:0]   op_vd = 7'd0;
  reg  [6:0]   op_vs1 = 7'd0;
  reg  [6:0]   op_vs2 = 7'd0;
  reg  [6:0]   op_vs3 = 7'd0;
  reg  [7:0]   op_mask = 8'hFF;
  reg  [1:0]   op_rm = 2'd0;
  reg  [23:0]  op_sel = 24'd0;
  reg  [5:0]   op_tag = 6'd0;
  reg  [63:0]  op_scalar = 64'd0;
  reg          ld_req_ready = 1'b1;
  reg          ld_valid = 1'b0;
  reg  [255:0] ld_data = 256'd0;
  reg          st_ready = 1'b1;
  reg          mgmt_req = 1'b0;
  reg          mgmt_we = 1'b0;
  reg  [3:0]   mgmt_addr = 4'd0;
  reg  [31:0]  mgmt_wdata = 32'd0;
  wire         op_ready;
  wire         cmp_valid;
  wire [5:0]   cmp_tag;
  wire [4:0]   cmp_flags;
  wire         ld_req_valid;
  wire [47:0]  ld_req_addr;
  wire         ld_ready;
  wire         st_valid;
  wire [47:0]  st_addr;
  wire [255:0] st_data;
  wire [3:0]   st_strb;
  wire         mgmt_ack;
  wire         mgmt_err;
  wire [31:0]  mgmt_rdata;
  wire [19:0]  scan_out;

  vpu_top dut (
    .clk(clk), .rst_n(rst_n),
    .op_valid(op_valid), .op_ready(op_ready), .op_code(op_code), .op_vd(op_vd), .op_vs1(op_vs1),
    .op_vs2(op_vs2), .op_vs3(op_vs3), .op_mask(op_mask), .op_rm(op_rm), .op_sel(op_sel),
    .op_tag(op_tag), .op_scalar(op_scalar),
    .cmp_valid(cmp_valid), .cmp_tag(cmp_tag), .cmp_flags(cmp_flags),
    .ld_req_valid(ld_req_valid), .ld_req_ready(ld_req_ready), .ld_req_addr(ld_req_addr),
    .ld_valid(ld_valid), .ld_ready(ld_ready), .ld_data(ld_data),
    .st_valid(st_valid), .st_ready(st_ready), .st_addr(st_addr), .st_data(st_data), .st_strb(st_strb),
    .mgmt_clk(mgmt_clk), .mgmt_rst_n(mgmt_rst_n), .mgmt_req(mgmt_req), .mgmt_we(mgmt_we),
    .mgmt_addr(mgmt_addr), .mgmt_wdata(mgmt_wdata), .mgmt_ack(mgmt_ack), .mgmt_err(mgmt_err),
    .mgmt_rdata(mgmt_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out)
  );

  always #0.5555 clk = !clk;

  initial begin
    #3.7;
    forever #5.0 mgmt_clk = !mgmt_clk;
  end

  // checks start once each reset has been held for a few of its clock cycles
  reg     core_checked = 1'b0;
  reg     mgmt_checked = 1'b0;
  integer unknown = 0;
  integer samples = 0;

  always @(posedge clk) begin
    if (core_checked) begin
      samples = samples + 1;
      if ((^{op_ready, cmp_valid, ld_req_valid, ld_ready, st_valid}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("%0t: unknown control output: op_ready %b cmp_valid %b ld_req_valid %b ld_ready %b st_valid %b",
                   $time, op_ready, cmp_valid, ld_req_valid, ld_ready, st_valid);
        end
      end
    end
  end

  always @(posedge mgmt_clk) begin
    if (mgmt_checked) begin
      samples = samples + 1;
      if ((^{mgmt_ack, mgmt_err}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("%0t: unknown register port output: mgmt_ack %b mgmt_err %b", $time, mgmt_ack, mgmt_err);
        end
      end
    end
  end

  // an L1 that answers each request after a few cycles with plain numbers
  integer load_beats = 0;
  integer answer_delay = 0;

  always @(negedge clk) begin
    if (ld_valid && ld_ready) begin
      load_beats = load_beats - 1;
    end
    if (ld_req_valid === 1'b1 && ld_req_ready) begin
      load_beats = load_beats + 2;
      answer_delay = 4;
    end
    if (answer_delay > 0) begin
      answer_delay = answer_delay - 1;
    end
    ld_valid = (load_beats > 0) && (answer_delay == 0);
    ld_data = {4{64'h3FF8_0000_0000_0000}};
  end

  task offer(input [3:0] code, input [6:0] vd, input [6:0] vs1, input [6:0] vs2, input [6:0] vs3,
             input [5:0] tag, input [63:0] scalar);
    integer waited;
    begin
      @(negedge clk);
      op_valid = 1'b1;
      op_code = code;
      op_vd = vd;
      op_vs1 = vs1;
      op_vs2 = vs2;
      op_vs3 = vs3;
      op_tag = tag;
      op_scalar = scalar;
      waited = 0;
      @(posedge clk);
      while (op_ready !== 1'b1 && waited < 500) begin
        @(posedge clk);
        waited = waited + 1;
      end
      @(negedge clk);
      op_valid = 1'b0;
    end
  endtask

  task register_access(input we, input [3:0] addr, input [31:0] wdata);
    integer waited;
    begin
      @(negedge mgmt_clk);
      mgmt_req = 1'b1;
      mgmt_we = we;
      mgmt_addr = addr;
      mgmt_wdata = wdata;
      waited = 0;
      @(posedge mgmt_clk);
      @(posedge mgmt_clk);
      while (mgmt_ack !== 1'b1 && waited < 20) begin
        @(posedge mgmt_clk);
        waited = waited + 1;
      end
      @(negedge mgmt_clk);
      mgmt_req = 1'b0;
    end
  endtask

  initial begin
    #1.0;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    core_checked = 1'b1;
    repeat (3) @(posedge mgmt_clk);
    mgmt_checked = 1'b1;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // a few operations and register requests with every output watched
    offer(4'd11, 7'd0, 7'd0, 7'd0, 7'd0, 6'd1, 64'h3FF0_0000_0000_0000);
    offer(4'd12, 7'd5, 7'd0, 7'd0, 7'd0, 6'd2, 64'h0000_0000_1000);
    offer(4'd0, 7'd6, 7'd0, 7'd5, 7'd2, 6'd3, 64'd0);
    offer(4'd13, 7'd0, 7'd6, 7'd0, 7'd0, 6'd4, 64'h0000_0000_2000);
    register_access(1'b0, 4'd1, 32'd0);
    register_access(1'b1, 4'd0, 32'd1);
    register_access(1'b0, 4'd0, 32'd0);
    repeat (300) @(posedge clk);

    if (unknown == 0 && samples > 400) begin
      $display("XCHECK PASS: %0d samples of the control outputs, none unknown", samples);
    end else begin
      $display("XCHECK FAIL: %0d of %0d samples had an unknown control output", unknown, samples);
    end
    $finish;
  end

endmodule
