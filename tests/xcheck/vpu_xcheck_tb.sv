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
  integer     answer_delay = 0;

  // expected loads, stores and flags, in the order they are offered
  reg  [47:0]  load_line [0:31];
  reg  [47:0]  requested_line [0:31];
  integer      loads_expected = 0;
  reg  [47:0]  beat_address [0:127];
  reg  [255:0] beat_data [0:127];
  reg  [5:0]   beat_tag [0:127];
  reg  [6:0]   beat_register [0:127];
  reg          beat_judged [0:127];
  integer      beats_expected = 0;
  integer      beats_to_judge = 0;
  reg  [4:0]   expected_flags [0:63];
  reg  [63:0]  flags_known;
  integer      flags_to_judge = 0;

  integer judged_beats = 0;
  integer judged_elements = 0;
  integer wrong_elements = 0;
  integer unknown_elements = 0;
  integer judged_flags = 0;
  integer element;
  reg [63:0] stored;
  reg [63:0] wanted;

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
        $display("%0t: tag %0d completed with flags %b", $realtime, cmp_tag, cmp_flags);
        if (flags_known[cmp_tag]) begin
          judged_flags = judged_flags + 1;
          if (cmp_flags !== expected_flags[cmp_tag]) begin
            $display("%0t: XCHECK ERROR: tag %0d completed with flags %b, %b expected",
                     $realtime, cmp_tag, cmp_flags, expected_flags[cmp_tag]);
            errors = errors + 1;
          end
        end
      end
    end
    if (ld_req_valid === 1'b1 && ld_req_ready) begin
      if (load_requests >= loads_expected || ld_req_addr !== load_line[load_requests]) begin
        $display("%0t: XCHECK ERROR: load request %0d to %h, %0d expected", $realtime, load_requests, ld_req_addr,
                 loads_expected);
        errors = errors + 1;
      end
      requested_line[load_requests % 32] = ld_req_addr;
      load_requests = load_requests + 1;
      answer_delay = 4;
    end
    if (ld_valid && ld_ready === 1'b1) begin
      load_beats = load_beats + 1;
    end
    if (st_valid === 1'b1 && st_ready) begin
      if (store_beats >= beats_expected) begin
        $display("%0t: XCHECK ERROR: store beat %0d to %h, only %0d expected", $realtime, store_beats, st_addr,
                 beats_expected);
        errors = errors + 1;
      end else begin
        if (st_addr !== beat_address[store_beats] || st_strb !== 4'hF) begin
          $display("%0t: XCHECK ERROR: store beat %0d to %h with strobes %b", $realtime, store_beats, st_addr, st_strb);
          errors = errors + 1;
        end
        if (beat_judged[store_beats]) begin
          judged_beats = judged_beats + 1;
          for (element = 0; element < 4; element = element + 1) begin
            judged_elements = judged_elements + 1;
            stored = st_data[64*element +: 64];
            wanted = beat_data[store_beats][64*element +: 64];
            if (^stored === 1'bx) begin
              unknown_elements = unknown_elements + 1;
              $display("%0t: XCHECK ERROR: element %0d of v%0d (store tag %0d) is unknown (%h), %h expected",
                       $realtime, 4*beat_address[store_beats][5] + element, beat_register[store_beats],
                       beat_tag[store_beats], stored, wanted);
            end else if (stored !== wanted) begin
              wrong_elements = wrong_elements + 1;
              $display("%0t: XCHECK ERROR: element %0d of v%0d (store tag %0d) is %h, %h expected",
                       $realtime, 4*beat_address[store_beats][5] + element, beat_register[store_beats],
                       beat_tag[store_beats], stored, wanted);
            end
          end
        end
      end
      store_beats = store_beats + 1;
    end
  end

  // per-element operands, element i in bits 64i+63 to 64i
  reg [47:0]  x_address = 48'h0000_0000_3000;
  reg [511:0] x_line;

  initial begin
    x_line[64*0 +: 64] = 64'h3FF1_0000_0040_0000;  // x0 = 1 + 1/16 + 2^-30
    x_line[64*1 +: 64] = 64'h3FF3_0000_0040_0000;  // x1 = 1 + 3/16 + 2^-30
    x_line[64*2 +: 64] = 64'h3FF5_0000_0040_0000;  // x2 = 1 + 5/16 + 2^-30
    x_line[64*3 +: 64] = 64'h3FF7_0000_0040_0000;  // x3 = 1 + 7/16 + 2^-30
    x_line[64*4 +: 64] = 64'h3FF9_0000_0040_0000;  // x4 = 1 + 9/16 + 2^-30
    x_line[64*5 +: 64] = 64'h3FFB_0000_0040_0000;  // x5 = 1 + 11/16 + 2^-30
    x_line[64*6 +: 64] = 64'h3FFD_0000_0040_0000;  // x6 = 1 + 13/16 + 2^-30
    x_line[64*7 +: 64] = 64'h3FFF_0000_0040_0000;  // x7 = 1 + 15/16 + 2^-30
  end

  // results that differ by element
  // The 2^-60 term of each square is below the last place, so it is dropped and sets inexact.
  reg [511:0] x_less_one;
  reg [511:0] x_squared_less_one;

  initial begin
    x_less_one[64*0 +: 64] = 64'h3FB0_0000_0400_0000;  // x0 - 1 = 1/16 + 2^-30
    x_less_one[64*1 +: 64] = 64'h3FC8_0000_0200_0000;  // x1 - 1 = 3/16 + 2^-30
    x_less_one[64*2 +: 64] = 64'h3FD4_0000_0100_0000;  // x2 - 1 = 5/16 + 2^-30
    x_less_one[64*3 +: 64] = 64'h3FDC_0000_0100_0000;  // x3 - 1 = 7/16 + 2^-30
    x_less_one[64*4 +: 64] = 64'h3FE2_0000_0080_0000;  // x4 - 1 = 9/16 + 2^-30
    x_less_one[64*5 +: 64] = 64'h3FE6_0000_0080_0000;  // x5 - 1 = 11/16 + 2^-30
    x_less_one[64*6 +: 64] = 64'h3FEA_0000_0080_0000;  // x6 - 1 = 13/16 + 2^-30
    x_less_one[64*7 +: 64] = 64'h3FEE_0000_0080_0000;  // x7 - 1 = 15/16 + 2^-30

    x_squared_less_one[64*0 +: 64] = 64'h3FC0_8000_0440_0000;  // x0 * x0 - 1 = 33/256 + 17 * 2^-33 + 2^-60
    x_squared_less_one[64*1 +: 64] = 64'h3FDA_4000_0260_0000;  // x1 * x1 - 1 = 105/256 + 19 * 2^-33 + 2^-60
    x_squared_less_one[64*2 +: 64] = 64'h3FE7_2000_0150_0000;  // x2 * x2 - 1 = 185/256 + 21 * 2^-33 + 2^-60
    x_squared_less_one[64*3 +: 64] = 64'h3FF1_1000_00B8_0000;  // x3 * x3 - 1 = 273/256 + 23 * 2^-33 + 2^-60
    x_squared_less_one[64*4 +: 64] = 64'h3FF7_1000_00C8_0000;  // x4 * x4 - 1 = 369/256 + 25 * 2^-33 + 2^-60
    x_squared_less_one[64*5 +: 64] = 64'h3FFD_9000_00D8_0000;  // x5 * x5 - 1 = 473/256 + 27 * 2^-33 + 2^-60
    x_squared_less_one[64*6 +: 64] = 64'h4002_4800_0074_0000;  // x6 * x6 - 1 = 585/256 + 29 * 2^-33 + 2^-60
    x_squared_less_one[64*7 +: 64] = 64'h4006_0800_007C_0000;  // x7 * x7 - 1 = 705/256 + 31 * 2^-33 + 2^-60
  end

  // an L1 that returns both beats of a request from the fourth cycle after it
  // Every line but the x line holds 1.5 in each element.
  always @(negedge clk) begin
    if (answer_delay > 0) begin
      answer_delay = answer_delay - 1;
    end
    ld_valid = (load_beats < 2 * load_requests) && (answer_delay == 0);
    if (ld_valid) begin
      if (requested_line[(load_beats / 2) % 32] == x_address) begin
        ld_data = (load_beats % 2) ? x_line[511:256] : x_line[255:0];
      end else begin
        ld_data = {4{64'h3FF8_0000_0000_0000}};
      end
    end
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

  integer register_requests = 0;

  task register_access(input we, input [3:0] addr, input [31:0] wdata, input [31:0] expected);
    integer waited;
    begin
      register_requests = register_requests + 1;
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

  // expectations
  task expect_flags(input [5:0] tag, input [4:0] flags);
    begin
      expected_flags[tag] = flags;
      flags_known[tag] = 1'b1;
      flags_to_judge = flags_to_judge + 1;
    end
  endtask

  task expect_load(input [47:0] line);
    begin
      load_line[loads_expected] = line;
      loads_expected = loads_expected + 1;
    end
  endtask

  task expect_store(input [47:0] line, input [6:0] source, input [5:0] tag, input judged, input [511:0] data);
    integer beat;
    begin
      for (beat = 0; beat < 2; beat = beat + 1) begin
        beat_address[beats_expected] = line | (beat << 5);
        beat_data[beats_expected] = data[256*beat +: 256];
        beat_tag[beats_expected] = tag;
        beat_register[beats_expected] = source;
        beat_judged[beats_expected] = judged;
        beats_expected = beats_expected + 1;
        if (judged) begin
          beats_to_judge = beats_to_judge + 1;
        end
      end
    end
  endtask

  // operations of the data pass
  integer     next_tag = 7;
  reg  [47:0] next_line = 48'h0000_0000_4000;

  task broadcast(input [6:0] vd, input [63:0] value);
    begin
      expect_flags(next_tag, 5'b00000);
      offer(4'd11, vd, 7'd0, 7'd0, 7'd0, next_tag, value);
      next_tag = next_tag + 1;
    end
  endtask

  task load(input [6:0] vd, input [47:0] line);
    begin
      expect_load(line);
      expect_flags(next_tag, 5'b00000);
      offer(4'd12, vd, 7'd0, 7'd0, 7'd0, next_tag, line);
      next_tag = next_tag + 1;
    end
  endtask

  task compute(input [3:0] code, input [6:0] vd, input [6:0] vs1, input [6:0] vs2, input [6:0] vs3,
               input [1:0] rm, input [4:0] flags);
    begin
      expect_flags(next_tag, flags);
      op_rm = rm;
      offer(code, vd, vs1, vs2, vs3, next_tag, 64'd0);
      op_rm = 2'd0;
      next_tag = next_tag + 1;
    end
  endtask

  task store(input [6:0] vs1, input [511:0] data);
    begin
      expect_store(next_line, vs1, next_tag, 1'b1, data);
      expect_flags(next_tag, 5'b00000);
      offer(4'd13, 7'd0, vs1, 7'd0, 7'd0, next_tag, next_line);
      next_line = next_line + 48'h40;
      next_tag = next_tag + 1;
    end
  endtask

  // FMA data cases
  // Each case fills all eight elements and is stored. The constants are the IEEE binary64 values
  // of the exact results, rounded once.
  task fma_cases;
    begin
      broadcast(7'd10, 64'h3FF8_0000_0000_0000);  // 1.5
      broadcast(7'd11, 64'h3FF0_0000_0000_0000);  // 1
      broadcast(7'd12, 64'h3370_0000_0000_0000);  // 2^-200
      broadcast(7'd14, 64'hBFF0_0000_0000_0000);  // -1
      load(7'd13, x_address);

      // product larger, exact
      compute(4'd1, 7'd20, 7'd10, 7'd10, 7'd11, 2'd0, 5'b00000);
      store(7'd20, {8{64'h3FF4_0000_0000_0000}});  // 1.5 * 1.5 - 1 = 1.25
      compute(4'd6, 7'd21, 7'd13, 7'd0, 7'd11, 2'd0, 5'b00000);
      store(7'd21, x_less_one);

      // product larger, rounded
      compute(4'd1, 7'd22, 7'd13, 7'd13, 7'd11, 2'd0, 5'b00001);
      store(7'd22, x_squared_less_one);
      compute(4'd0, 7'd23, 7'd13, 7'd13, 7'd14, 2'd0, 5'b00001);
      store(7'd23, x_squared_less_one);

      // addend larger
      compute(4'd2, 7'd24, 7'd11, 7'd11, 7'd13, 2'd0, 5'b00000);
      store(7'd24, x_less_one);
      compute(4'd1, 7'd25, 7'd11, 7'd11, 7'd13, 2'd0, 5'b00000);
      store(7'd25, {64'hBFEE_0000_0080_0000,   // 1 * 1 - x7 = -(15/16 + 2^-30)
                    64'hBFEA_0000_0080_0000,   // 1 * 1 - x6 = -(13/16 + 2^-30)
                    64'hBFE6_0000_0080_0000,   // 1 * 1 - x5 = -(11/16 + 2^-30)
                    64'hBFE2_0000_0080_0000,   // 1 * 1 - x4 = -(9/16 + 2^-30)
                    64'hBFDC_0000_0100_0000,   // 1 * 1 - x3 = -(7/16 + 2^-30)
                    64'hBFD4_0000_0100_0000,   // 1 * 1 - x2 = -(5/16 + 2^-30)
                    64'hBFC8_0000_0200_0000,   // 1 * 1 - x1 = -(3/16 + 2^-30)
                    64'hBFB0_0000_0400_0000}); // 1 * 1 - x0 = -(1/16 + 2^-30)

      // exact cancellation
      compute(4'd1, 7'd26, 7'd10, 7'd11, 7'd10, 2'd0, 5'b00000);
      store(7'd26, {8{64'h0000_0000_0000_0000}});  // 1.5 * 1 - 1.5 = +0 to nearest
      compute(4'd1, 7'd27, 7'd10, 7'd11, 7'd10, 2'd2, 5'b00000);
      store(7'd27, {8{64'h8000_0000_0000_0000}});  // 1.5 * 1 - 1.5 = -0 rounded down

      // addend shifted out
      compute(4'd1, 7'd28, 7'd10, 7'd10, 7'd12, 2'd0, 5'b00001);
      store(7'd28, {8{64'h4002_0000_0000_0000}});  // 1.5 * 1.5 - 2^-200 = 2.25 to nearest
      compute(4'd1, 7'd29, 7'd10, 7'd10, 7'd12, 2'd1, 5'b00001);
      store(7'd29, {8{64'h4001_FFFF_FFFF_FFFF}});  // 1.5 * 1.5 - 2^-200 = 2.25 - 2^-51 toward zero

      // effective addition
      compute(4'd0, 7'd30, 7'd10, 7'd10, 7'd11, 2'd0, 5'b00000);
      store(7'd30, {8{64'h400A_0000_0000_0000}});  // 1.5 * 1.5 + 1 = 3.25
    end
  endtask

  integer drain_cycles;
  integer minimum_samples = 1000;
  integer operations;
  integer tag;

  initial begin
    offered = '0;
    taken = '0;
    completed = '0;
    flags_known = '0;

    // The unwritten v2 makes the first store's data and the flags of tags 3 and 5 unknown.
    expect_load(48'h0000_0000_1000);
    expect_store(48'h0000_0000_2000, 7'd6, 6'd4, 1'b0, 512'd0);
    expect_flags(6'd1, 5'b00000);
    expect_flags(6'd2, 5'b00000);
    expect_flags(6'd4, 5'b00000);
    expect_flags(6'd6, 5'b00000);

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
    fma_cases;

    // every lane enabled
    // The cases run again, because the FMA of a disabled lane stands idle.
    register_access(1'b1, 4'd0, 32'd0, 32'd0);
    register_access(1'b0, 4'd0, 32'd0, 32'd0);
    fma_cases;

    drain_cycles = 0;
    while ((completed != taken || load_beats < 2 * loads_expected || store_beats < beats_expected)
           && drain_cycles < 1000) begin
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
    if (load_requests != loads_expected || load_beats != 2 * loads_expected || store_beats != beats_expected) begin
      $display("XCHECK ERROR: %0d load requests, %0d load beats and %0d store beats, %0d, %0d and %0d expected",
               load_requests, load_beats, store_beats, loads_expected, 2 * loads_expected, beats_expected);
      errors = errors + 1;
    end
    if (samples < minimum_samples) begin
      $display("XCHECK ERROR: %0d samples, at least %0d expected", samples, minimum_samples);
      errors = errors + 1;
    end
    if (beats_to_judge == 0 || judged_beats != beats_to_judge || judged_elements != 4 * beats_to_judge) begin
      $display("XCHECK ERROR: %0d store beats and %0d elements checked, %0d and %0d expected",
               judged_beats, judged_elements, beats_to_judge, 4 * beats_to_judge);
      errors = errors + 1;
    end
    if (judged_flags != flags_to_judge) begin
      $display("XCHECK ERROR: flags of %0d completions checked, %0d expected", judged_flags, flags_to_judge);
      errors = errors + 1;
    end
    errors = errors + unknown_elements + wrong_elements;

    operations = 0;
    for (tag = 0; tag < 64; tag = tag + 1) begin
      operations = operations + offered[tag];
    end

    if (unknown == 0 && errors == 0) begin
      $display("XCHECK PASS: seed %0d, %0d samples of the control outputs, none unknown, %0d operations and %0d register requests done, %0d store beats with %0d elements and the flags of %0d completions checked",
               seed, samples, operations, register_requests, judged_beats, judged_elements, judged_flags);
    end else begin
      $display("XCHECK FAIL: seed %0d, %0d of %0d samples had an unknown control output, %0d of %0d stored elements unknown and %0d wrong, %0d errors",
               seed, unknown, samples, unknown_elements, judged_elements, wrong_elements, errors);
    end
    $finish;
  end

endmodule
