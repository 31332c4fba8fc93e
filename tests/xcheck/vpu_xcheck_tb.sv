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
  reg  [255:0] ld_data = {4{64'h3FF8_0000_0000_0000}};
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

  // random start of the crossing
  // The toggles, the held answer and report and the synchronisers of the lane-disable crossing
  // have no reset. They start from seeded known values here, because an unknown toggle stops the
  // crossing in a four-state simulation. Every other flop starts unknown.
  integer seed = 1;
  integer state;
  integer start_port;
  integer start_core;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // the first draw of a small seed hardly changes with the seed, so it is dropped
    state = seed;
    start_port = $random(state);
    start_port = $random(state);
    start_core = $random(state);
    if (!$test$plusargs("unknown_start")) begin
      {dut.u_mgmt.u_port.answer_toggle,
       dut.u_mgmt.u_port.answer_valid,
       dut.u_mgmt.u_port.answer_field,
       dut.u_mgmt.u_port.u_request_sync.sync_meta,
       dut.u_mgmt.u_port.u_request_sync.sync_out} = start_port[7:0];
      {dut.u_mgmt.u_core.request_toggle,
       dut.u_mgmt.u_core.u_answer_sync.sync_meta,
       dut.u_mgmt.u_core.u_answer_sync.sync_out,
       dut.u_mgmt.u_core.answer_valid_q,
       dut.u_mgmt.u_core.answer_field_q,
       dut.u_mgmt.u_core.report_ready,
       dut.u_mgmt.u_core.report_newest,
       dut.u_mgmt.u_core.report_applied,
       dut.u_mgmt.u_core.report_pending} = start_core[16:0];
      $display("XCHECK seed %0d, crossing start values: port %b, core %b", seed, start_port[7:0], start_core[16:0]);
    end else begin
      $display("XCHECK seed %0d, crossing start values left unknown", seed);
    end
  end

  // unknown control outputs
  // Each group is watched at every edge of either clock from the third edge of its own clock
  // after its reset falls.
  reg     resets_asserted = 1'b0;
  integer core_edges = 0;
  integer mgmt_edges = 0;
  integer unknown = 0;
  integer samples = 0;
  integer errors = 0;

  task sample_outputs;
    begin
      if (core_edges >= 3) begin
        samples = samples + 1;
        if ((^{op_ready, cmp_valid, ld_req_valid, ld_ready, st_valid}) === 1'bx) begin
          unknown = unknown + 1;
          if (unknown <= 10) begin
            $display("%0t: unknown control output: op_ready %b cmp_valid %b ld_req_valid %b ld_ready %b st_valid %b",
                     $realtime, op_ready, cmp_valid, ld_req_valid, ld_ready, st_valid);
          end
        end
      end
      if (mgmt_edges >= 3) begin
        samples = samples + 1;
        if ((^{mgmt_ack, mgmt_err}) === 1'bx) begin
          unknown = unknown + 1;
          if (unknown <= 10) begin
            $display("%0t: unknown register port output: mgmt_ack %b mgmt_err %b", $realtime, mgmt_ack, mgmt_err);
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (resets_asserted) begin
      core_edges = core_edges + 1;
    end
    sample_outputs;
  end

  always @(posedge mgmt_clk) begin
    if (resets_asserted) begin
      mgmt_edges = mgmt_edges + 1;
    end
    sample_outputs;
  end

  // transfers at the ports
  reg  [63:0] offered;
  reg  [63:0] taken;
  reg  [63:0] completed;
  integer     load_requests = 0;
  integer     load_beats = 0;
  integer     store_beats = 0;
  reg  [47:0] load_address;
  reg  [47:0] store_address;
  integer     answer_delay = 0;

  always @(posedge clk) begin
    if (core_edges >= 3 && cmp_valid === 1'b1) begin
      if (^cmp_tag === 1'bx) begin
        $display("%0t: XCHECK ERROR: completion with an unknown tag", $realtime);
        errors = errors + 1;
      end else if (!taken[cmp_tag] || completed[cmp_tag]) begin
        $display("%0t: XCHECK ERROR: completion of tag %0d, which is not in flight", $realtime, cmp_tag);
        errors = errors + 1;
      end else begin
        completed[cmp_tag] = 1'b1;
        $display("%0t: tag %0d completed", $realtime, cmp_tag);
      end
    end
    if (ld_req_valid === 1'b1 && ld_req_ready) begin
      load_requests = load_requests + 1;
      answer_delay = 4;
      if (ld_req_addr !== load_address) begin
        $display("%0t: XCHECK ERROR: load request to %h, %h expected", $realtime, ld_req_addr, load_address);
        errors = errors + 1;
      end
    end
    if (ld_valid && ld_ready === 1'b1) begin
      load_beats = load_beats + 1;
    end
    if (st_valid === 1'b1 && st_ready) begin
      if (st_addr !== (store_address | (store_beats << 5)) || st_strb !== 4'hF) begin
        $display("%0t: XCHECK ERROR: store beat %0d to %h with strobes %b", $realtime, store_beats, st_addr, st_strb);
        errors = errors + 1;
      end
      store_beats = store_beats + 1;
    end
  end

  // an L1 that returns both beats of a request from the fourth cycle after it
  always @(negedge clk) begin
    if (answer_delay > 0) begin
      answer_delay = answer_delay - 1;
    end
    ld_valid = (load_beats < 2 * load_requests) && (answer_delay == 0);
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
      offered[tag] = 1'b1;
      waited = 0;
      @(posedge clk);
      while (op_ready !== 1'b1 && waited < 500) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (op_ready === 1'b1) begin
        taken[tag] = 1'b1;
        $display("%0t: tag %0d taken", $realtime, tag);
      end else begin
        $display("%0t: XCHECK ERROR: operation %0d (tag %0d) not taken in 500 cycles", $realtime, code, tag);
        errors = errors + 1;
      end
      @(negedge clk);
      op_valid = 1'b0;
    end
  endtask

  task register_access(input we, input [3:0] addr, input [31:0] wdata, input [31:0] expected);
    integer waited;
    begin
      @(negedge mgmt_clk);
      mgmt_req = 1'b1;
      mgmt_we = we;
      mgmt_addr = addr;
      mgmt_wdata = wdata;
      waited = 0;
      @(posedge mgmt_clk);
      while (mgmt_ack !== 1'b1 && waited < 40) begin
        @(posedge mgmt_clk);
        waited = waited + 1;
      end
      if (mgmt_ack !== 1'b1) begin
        $display("%0t: XCHECK ERROR: register request (write %b, address %0d) not answered in 40 cycles",
                 $realtime, we, addr);
        errors = errors + 1;
      end else if (mgmt_err !== 1'b0 || (!we && mgmt_rdata !== expected)) begin
        $display("%0t: XCHECK ERROR: register request (write %b, address %0d) answered with error %b, data %h",
                 $realtime, we, addr, mgmt_err, mgmt_rdata);
        errors = errors + 1;
      end
      @(negedge mgmt_clk);
      mgmt_req = 1'b0;
    end
  endtask

  integer drain_cycles;
  integer minimum_samples = 1000;

  initial begin
    offered = '0;
    taken = '0;
    completed = '0;
    load_address = 48'h0000_0000_1000;
    store_address = 48'h0000_0000_2000;

    // both resets
    #1.0;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    resets_asserted = 1'b1;
    repeat (3) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // The first operation is offered at once, so op_ready is watched through the fetch.
    offer(4'd11, 7'd0, 7'd0, 7'd0, 7'd0, 6'd1, 64'h3FF0_0000_0000_0000);
    offer(4'd12, 7'd5, 7'd0, 7'd0, 7'd0, 6'd2, 64'h0000_0000_1000);
    offer(4'd0, 7'd6, 7'd0, 7'd5, 7'd2, 6'd3, 64'd0);
    offer(4'd13, 7'd0, 7'd6, 7'd0, 7'd0, 6'd4, 64'h0000_0000_2000);
    register_access(1'b0, 4'd1, 32'd0, 32'd0);
    register_access(1'b1, 4'd0, 32'd1, 32'd0);
    register_access(1'b0, 4'd0, 32'd0, 32'd1);

    // lane 0 disabled
    offer(4'd0, 7'd7, 7'd0, 7'd5, 7'd6, 6'd5, 64'd0);
    offer(4'd14, 7'd0, 7'd0, 7'd0, 7'd0, 6'd6, 64'd0);

    drain_cycles = 0;
    while ((completed != taken || load_beats < 2 || store_beats < 2) && drain_cycles < 1000) begin
      @(posedge clk);
      drain_cycles = drain_cycles + 1;
    end
    repeat (300) @(posedge clk);

    // verdict
    if (taken != offered) begin
      $display("XCHECK ERROR: tags offered %h, taken %h", offered, taken);
      errors = errors + 1;
    end
    if (completed != offered) begin
      $display("XCHECK ERROR: tags offered %h, completed %h", offered, completed);
      errors = errors + 1;
    end
    if (load_requests != 1 || load_beats != 2 || store_beats != 2) begin
      $display("XCHECK ERROR: %0d load requests, %0d load beats and %0d store beats, 1, 2 and 2 expected",
               load_requests, load_beats, store_beats);
      errors = errors + 1;
    end
    if (samples < minimum_samples) begin
      $display("XCHECK ERROR: %0d samples, at least %0d expected", samples, minimum_samples);
      errors = errors + 1;
    end

    if (unknown == 0 && errors == 0) begin
      $display("XCHECK PASS: seed %0d, %0d samples of the control outputs, none unknown, 6 operations and 3 register requests done",
               seed, samples);
    end else begin
      $display("XCHECK FAIL: seed %0d, %0d of %0d samples had an unknown control output, %0d errors",
               seed, unknown, samples, errors);
    end
    $finish;
  end

endmodule
