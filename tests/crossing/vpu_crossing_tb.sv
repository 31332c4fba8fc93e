`timescale 1ps/1ps

module vpu_crossing_tb;

  reg         clk = 1'b0;
  reg         mgmt_clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         mgmt_rst_n = 1'b1;
  reg         core_idle = 1'b1;
  reg         mgmt_req = 1'b0;
  reg         mgmt_we = 1'b0;
  reg  [3:0]  mgmt_addr = 4'd0;
  reg  [31:0] mgmt_wdata = 32'd0;
  wire        mgmt_ack;
  wire        mgmt_err;
  wire [31:0] mgmt_rdata;
  wire        rst_core_n;
  wire [3:0]  lane_disable;
  wire        field_ready;
  wire        field_pending;

  vpu_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(1'b0),
    .rst_out_n(rst_core_n)
  );

  vpu_mgmt dut (
    .mgmt_clk(mgmt_clk), .mgmt_rst_n(mgmt_rst_n), .mgmt_req(mgmt_req), .mgmt_we(mgmt_we),
    .mgmt_addr(mgmt_addr), .mgmt_wdata(mgmt_wdata), .mgmt_ack(mgmt_ack), .mgmt_err(mgmt_err),
    .mgmt_rdata(mgmt_rdata),
    .clk(clk), .rst_core_n(rst_core_n), .test_mode(1'b0), .scan_en(1'b0), .core_idle(core_idle),
    .lane_disable(lane_disable), .field_ready(field_ready), .field_pending(field_pending)
  );

  integer failures = 0;
  integer runs = 0;
  reg [8*120-1:0] run_name;

  task fail(input [8*64-1:0] what);
    begin
      failures = failures + 1;
      if (failures <= 12) begin
        $display("%0t: FAIL %0s: %0s, field_ready %b field_pending %b lane_disable %b field_waiting %b", $time,
                 what, run_name, field_ready, field_pending, lane_disable, dut.u_core.field_waiting);
      end
    end
  endtask

  // power-up state
  // start bits: 0 request_toggle, 1 answer_toggle, 2 and 3 request synchroniser, 4 and 5 answer
  // synchroniser, 6 request_event, 7 answer_armed, 8 answer_event, 9 request_armed,
  // 10 answer_valid
  task power_up(input [10:0] start, input [3:0] field, input sync_high);
    begin
      clk = 1'b0;
      mgmt_clk = 1'b0;
      rst_n = 1'b1;
      mgmt_rst_n = 1'b1;
      core_idle = 1'b1;
      mgmt_req = 1'b0;

      dut.u_core.request_toggle = start[0];
      dut.u_port.answer_toggle = start[1];
      dut.u_port.u_request_sync.sync_meta = start[2];
      dut.u_port.u_request_sync.sync_out = start[3];
      dut.u_core.u_answer_sync.sync_meta = start[4];
      dut.u_core.u_answer_sync.sync_out = start[5];
      dut.u_port.request_event = start[6];
      dut.u_port.answer_armed = start[7];
      dut.u_core.answer_event = start[8];
      dut.u_core.request_armed = start[9];
      dut.u_port.answer_valid = start[10];
      dut.u_port.answer_field = field;

      // the rest holds a field that nobody wrote, ready to be sent or taken
      dut.u_port.primed = 1'b1;
      dut.u_port.loaded = 1'b1;
      dut.u_port.copy = field;
      dut.u_port.report_ready_q = 1'b1;
      dut.u_port.report_newest_q = field;
      dut.u_port.report_applied_q = field;
      dut.u_port.report_pending_q = 1'b0;
      dut.u_port.write_open = 1'b0;
      dut.u_port.write_sent = 1'b0;
      dut.u_port.ack_q = 1'b0;
      dut.u_port.err_q = 1'b0;
      dut.u_port.rdata_q = 5'd0;
      dut.u_core.answer_valid_q = 1'b1;
      dut.u_core.answer_field_q = field;
      dut.u_core.fresh = 1'b1;
      dut.u_core.lane_disable = field;
      dut.u_core.field_waiting = field;
      dut.u_core.field_pending = 1'b0;
      dut.u_core.field_ready = 1'b0;
      dut.u_core.report_ready = 1'b1;
      dut.u_core.report_newest = field;
      dut.u_core.report_applied = field;
      dut.u_core.report_pending = 1'b0;

      // with sync_high low the synchronised resets power up asserted and never fall
      dut.u_mgmt_reset_sync.rst_meta_n = sync_high;
      dut.u_mgmt_reset_sync.rst_sync_n = sync_high;
      u_reset_sync.rst_meta_n = sync_high;
      u_reset_sync.rst_sync_n = sync_high;
    end
  endtask

  // answers sent since the management side's synchronised reset rose
  integer answers = 0;

  always @(dut.u_port.answer_toggle) begin
    if (dut.mgmt_rst_sync_n === 1'b1) begin
      answers = answers + 1;
    end
  end

  always @(negedge dut.mgmt_rst_sync_n) begin
    answers = 0;
  end

  // field_ready must wait for the invalid answer to the first request after the management reset
  // and the fetch that follows it
  task watch_field;
    time    t0;
    integer done;
    begin
      t0 = $time;
      done = 0;
      while (!done) begin
        @(negedge clk);
        if (field_ready === 1'b1) begin
          if (!(dut.mgmt_rst_sync_n === 1'b1 && answers >= 2)) begin
            fail("field_ready before the fetch after the management reset");
          end else if (lane_disable !== 4'd0) begin
            fail("field not 0 when field_ready rises");
          end else begin
            repeat (3) @(negedge clk);
            if (lane_disable !== 4'd0 || field_pending !== 1'b0) begin
              fail("field not 0 after field_ready rises");
            end
          end
          done = 1;
        end else if ($time - t0 > 400000) begin
          fail("field_ready never rises");
          done = 1;
        end
      end
    end
  endtask

  // Both resets fall before the first edges, rst_n is held for 4 clk edges and mgmt_rst_n for 3
  // mgmt_clk edges. A late clk start leaves the management side out of reset before the core
  // side's first edge.
  task check_power_up(input [10:0] start, input [3:0] field, input sync_high, input integer phase,
                      input integer clk_start);
    integer core_edges;
    integer mgmt_edges;
    begin
      runs = runs + 1;
      $sformat(run_name, "start %03h, mgmt_clk first edge %0d ps, clk first edge %0d ps, reset synchronisers %0d",
               start, phase, clk_start + 555, sync_high);
      power_up(start, field, sync_high);
      answers = 0;
      fork : clocks
        begin
          #(clk_start);
          forever begin
            #555 clk = 1'b1;
            #556 clk = 1'b0;
          end
        end
        begin
          #(phase) mgmt_clk = 1'b1;
          forever begin
            #5000 mgmt_clk = 1'b0;
            #5000 mgmt_clk = 1'b1;
          end
        end
        begin
          #50 rst_n = 1'b0;
          #10 mgmt_rst_n = 1'b0;
        end
        begin
          #60;
          for (core_edges = 0; core_edges < 4; core_edges = core_edges + 1) begin
            @(posedge clk);
          end
          #200 rst_n = 1'b1;
        end
        begin
          #60;
          for (mgmt_edges = 0; mgmt_edges < 3; mgmt_edges = mgmt_edges + 1) begin
            @(posedge mgmt_clk);
          end
          #1000 mgmt_rst_n = 1'b1;
        end
        begin
          watch_field;
          disable clocks;
        end
      join
    end
  endtask

  task clk_edge;
    begin
      #300 clk = 1'b1;
      #300 clk = 1'b0;
    end
  endtask

  task mgmt_clk_edge;
    begin
      #300 mgmt_clk = 1'b1;
      #300 mgmt_clk = 1'b0;
    end
  endtask

  // The model's counterexample with the answer toggle flipping under the management reset. The
  // first clk edge comes before the flip, which is the model's late resolution of the first
  // synchroniser stage, and core_idle stays low as in the model.
  task replay;
    integer mgmt_edges;
    begin
      run_name = "replay of the model's counterexample";
      power_up(11'b00011010000, 4'd0, 1'b0);
      dut.u_port.primed = 1'b0;
      dut.u_port.loaded = 1'b1;
      dut.u_port.copy = 4'b0110;
      dut.u_port.answer_valid = 1'b0;
      dut.u_core.answer_valid_q = 1'b0;
      dut.u_core.answer_field_q = 4'd0;
      dut.u_core.fresh = 1'b0;
      dut.u_core.lane_disable = 4'd0;
      dut.u_core.field_waiting = 4'd0;
      dut.u_core.report_ready = 1'b0;
      core_idle = 1'b0;
      answers = 0;
      #50 rst_n = 1'b0;
      #10 mgmt_rst_n = 1'b0;
      #100 rst_n = 1'b1;

      clk_edge;
      mgmt_clk_edge;
      repeat (6) clk_edge;
      if (field_ready !== 1'b0 || field_pending !== 1'b0) begin
        fail("field taken while mgmt_rst_n is asserted");
      end else begin
        core_idle = 1'b1;
        fork : replay_clocks
          forever begin
            #555 clk = 1'b1;
            #556 clk = 1'b0;
          end
          forever begin
            #5000 mgmt_clk = 1'b1;
            #5000 mgmt_clk = 1'b0;
          end
          begin
            for (mgmt_edges = 0; mgmt_edges < 3; mgmt_edges = mgmt_edges + 1) begin
              @(posedge mgmt_clk);
            end
            #1000 mgmt_rst_n = 1'b1;
          end
          begin
            watch_field;
            disable replay_clocks;
          end
        join
      end
    end
  endtask

  // register port
  reg [31:0] read_data;

  task access(input we, input [3:0] addr, input [31:0] wdata);
    integer cycles;
    begin
      @(negedge mgmt_clk);
      mgmt_req = 1'b1;
      mgmt_we = we;
      mgmt_addr = addr;
      mgmt_wdata = wdata;
      cycles = 0;
      @(posedge mgmt_clk);
      #1;
      while (mgmt_ack !== 1'b1 && cycles < 40) begin
        @(posedge mgmt_clk);
        #1;
        cycles = cycles + 1;
      end
      if (mgmt_ack !== 1'b1) begin
        failures = failures + 1;
        $display("%0t: FAIL no mgmt_ack for address %0d", $time, addr);
      end
      read_data = mgmt_rdata;
      @(negedge mgmt_clk);
      mgmt_req = 1'b0;
    end
  endtask

  task expect_read(input [3:0] addr, input [31:0] expected, input [8*48-1:0] what);
    begin
      access(1'b0, addr, 32'd0);
      if (read_data !== expected) begin
        failures = failures + 1;
        $display("%0t: FAIL %0s: read %08h, expected %08h, field_pending %b lane_disable %b", $time, what,
                 read_data, expected, field_pending, lane_disable);
      end
    end
  endtask

  // A field is applied with core_idle high, a new one waits while core_idle is low, and a write
  // back to the applied field must end the wait at once.
  task write_back;
    integer cycles;
    begin
      power_up(11'd0, 4'd0, 1'b0);
      fork : write_back_clocks
        forever begin
          #555 clk = 1'b1;
          #556 clk = 1'b0;
        end
        begin
          #3300 mgmt_clk = 1'b1;
          forever begin
            #5000 mgmt_clk = 1'b0;
            #5000 mgmt_clk = 1'b1;
          end
        end
        begin
          #50 rst_n = 1'b0;
          #10 mgmt_rst_n = 1'b0;
          #35000 rst_n = 1'b1;
          mgmt_rst_n = 1'b1;
          cycles = 0;
          while (field_ready !== 1'b1 && cycles < 400) begin
            @(negedge clk);
            cycles = cycles + 1;
          end
          if (field_ready !== 1'b1) begin
            fail("field_ready never rises");
          end
          core_idle = 1'b0;
          access(1'b1, 4'd0, 32'h4);
          expect_read(4'd1, 32'h10, "LANE_STATUS with 0100 waiting");
          access(1'b1, 4'd0, 32'h0);
          expect_read(4'd1, 32'h00, "LANE_STATUS after a write back to 0000");
          expect_read(4'd0, 32'h00, "LANE_DISABLE after a write back to 0000");
          if (field_pending !== 1'b0 || lane_disable !== 4'd0) begin
            failures = failures + 1;
            $display("%0t: FAIL write back to 0000: field_pending %b lane_disable %b", $time, field_pending,
                     lane_disable);
          end
          core_idle = 1'b1;
          disable write_back_clocks;
        end
      join
    end
  endtask

  integer held_failures_shown = 0;

  // reads with rst_n held
  // The core side stays in reset, so its report registers keep their power-up values, or the
  // values loaded on the first clk edge when answer_event powered up high. No field was ever
  // written, so LANE_STATUS must show field 0.
  task check_held_core(input [13:0] state, input [63:0] other, input integer phase);
    integer mgmt_edges;
    integer reads;
    integer failures_before;
    reg [31:0] status;
    begin
      runs = runs + 1;
      $sformat(run_name, "state %04h, other %016h, mgmt_clk first edge %0d ps", state, other, phase);
      power_up({other[6:0], state[3:0]}, other[10:7], other[11]);

      dut.u_port.primed = other[12];
      dut.u_port.loaded = other[13];
      dut.u_port.copy = other[17:14];
      dut.u_port.report_ready_q = other[18];
      dut.u_port.report_newest_q = other[22:19];
      dut.u_port.report_applied_q = other[26:23];
      dut.u_port.report_pending_q = other[27];
      dut.u_port.write_open = other[28];
      dut.u_port.write_sent = other[29];
      dut.u_port.ack_q = other[30];
      dut.u_port.err_q = other[31];
      dut.u_port.rdata_q = other[36:32];
      dut.u_core.answer_valid_q = other[37];
      dut.u_core.answer_field_q = other[41:38];
      dut.u_core.fresh = other[42];
      dut.u_core.lane_disable = other[46:43];
      dut.u_core.field_waiting = other[50:47];
      dut.u_core.field_pending = other[51];
      dut.u_core.field_ready = other[52];

      dut.u_core.report_ready = state[4];
      dut.u_core.report_newest = state[8:5];
      dut.u_core.report_applied = state[12:9];
      dut.u_core.report_pending = state[13];

      failures_before = failures;
      fork : held_clocks
        forever begin
          #555 clk = 1'b1;
          #556 clk = 1'b0;
        end
        begin
          #(phase) mgmt_clk = 1'b1;
          forever begin
            #5000 mgmt_clk = 1'b0;
            #5000 mgmt_clk = 1'b1;
          end
        end
        begin
          #50 rst_n = 1'b0;
          #10 mgmt_rst_n = 1'b0;
          for (mgmt_edges = 0; mgmt_edges < 3; mgmt_edges = mgmt_edges + 1) begin
            @(posedge mgmt_clk);
          end
          #1000 mgmt_rst_n = 1'b1;
          repeat (10) @(posedge mgmt_clk);

          // the first request is taken on the 11th edge, the last one about 60 cycles later
          for (reads = 0; reads < 10; reads = reads + 1) begin
            access(1'b0, 4'd0, 32'd0);
            if (read_data !== 32'd0 && failures == failures_before) begin
              failures = failures + 1;
              if (held_failures_shown < 8) begin
                $display("%0t: FAIL LANE_DISABLE read %08h with rst_n held: %0s", $time, read_data,
                         run_name);
                held_failures_shown = held_failures_shown + 1;
              end
            end
            repeat (1 + reads % 3) @(posedge mgmt_clk);
            access(1'b0, 4'd1, 32'd0);
            status = read_data;
            if (status !== 32'h00 && status !== 32'h10 && failures == failures_before) begin
              failures = failures + 1;
              if (held_failures_shown < 8) begin
                $display("%0t: FAIL LANE_STATUS read %08h with rst_n held and lane_disable %b: %0s", $time,
                         status, lane_disable, run_name);
                held_failures_shown = held_failures_shown + 1;
              end
            end
            repeat (3 - reads % 3) @(posedge mgmt_clk);
          end
          disable held_clocks;
        end
      join

      // one failure for each failing run
      if (failures != failures_before) begin
        failures = failures_before + 1;
      end
    end
  endtask

  integer held_seed;
  integer held_runs;
  reg [63:0] held_other;

  integer start;
  integer phase_index;
  integer sync_high;
  integer phases [0:4];
  integer previous_failures;
  integer late_clk_runs;

  initial begin
    phases[0] = 2500;
    phases[1] = 8100;
    phases[2] = 8800;
    phases[3] = 9400;
    phases[4] = 9950;

    replay;
    $display("replay of the model's counterexample: %0d failures", failures);

    // power-up from every flag, toggle and synchroniser value
    for (phase_index = 0; phase_index < 5; phase_index = phase_index + 1) begin
      previous_failures = failures;
      for (sync_high = 0; sync_high < 2; sync_high = sync_high + 1) begin
        for (start = 0; start < 2048; start = start + 1) begin
          check_power_up(start, start % 15 + 1, sync_high, phases[phase_index], 0);
        end
      end
      $display("power-up, mgmt_clk first edge at %0d ps: 4096 runs, %0d failures", phases[phase_index],
               failures - previous_failures);
    end

    // clk starting after the management recovery
    previous_failures = failures;
    late_clk_runs = 0;
    for (phase_index = 0; phase_index < 5; phase_index = phase_index + 4) begin
      for (sync_high = 0; sync_high < 2; sync_high = sync_high + 1) begin
        for (start = 0; start < 2048; start = start + 1) begin
          check_power_up(start, start % 15 + 1, sync_high, phases[phase_index], 120000);
          late_clk_runs = late_clk_runs + 1;
        end
      end
    end
    $display("power-up, clk first edge at 120555 ps: %0d runs, %0d failures", late_clk_runs,
             failures - previous_failures);

    previous_failures = failures;
    run_name = "write back to the applied field";
    write_back;
    $display("write back to the applied field: %0d failures", failures - previous_failures);

    // status with rst_n held, from every value of the toggles, the request synchroniser and the
    // core side's report registers, with the rest of the crossing drawn from the seed. answer_event
    // starts low, so the report registers keep their start values.
    previous_failures = failures;
    held_seed = 1;
    for (start = 0; start < 16384; start = start + 1) begin
      held_other = {$random(held_seed), $random(held_seed)};
      held_other[4] = 1'b0;
      check_held_core(start, held_other, phases[start % 5]);
    end
    $display("status with rst_n held, answer_event low: 16384 runs, %0d failures",
             failures - previous_failures);

    // every flop of the crossing drawn from the seed, so the report registers can also load on
    // the first clk edge
    previous_failures = failures;
    for (held_runs = 0; held_runs < 16384; held_runs = held_runs + 1) begin
      held_other = {$random(held_seed), $random(held_seed)};
      check_held_core($random(held_seed), held_other, phases[held_runs % 5]);
    end
    $display("status with rst_n held, every flop from seed 1: 16384 runs, %0d failures",
             failures - previous_failures);

    $display("CROSSING %0s", failures == 0 ? "PASS" : "FAIL");
    $finish(0);
  end

endmodule
