module vpu_mgmt_port (
  input  logic        mgmt_clk,
  input  logic        rst_n,
  input  logic        mgmt_req,
  input  logic        mgmt_we,
  input  logic [3:0]  mgmt_addr,
  // only the lane field is stored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] mgmt_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        mgmt_ack,
  output logic        mgmt_err,
  output logic [31:0] mgmt_rdata,

  input  logic        request_toggle,
  input  logic        report_ready,
  input  logic [3:0]  report_newest,
  input  logic [3:0]  report_applied,
  input  logic        report_pending,
  output logic        answer_toggle,
  output logic        answer_valid,
  output logic [3:0]  answer_field
);

  logic       request_seen;
  logic       request_open;
  logic       request_event;
  logic       answer_armed;
  logic       primed;
  logic       report_ready_q;
  logic [3:0] report_newest_q;
  logic [3:0] report_applied_q;
  logic       report_pending_q;
  logic [3:0] copy;
  logic       loaded;
  logic       reload;
  logic [3:0] reload_field;

  logic       ack_q;
  logic       err_q;
  logic [4:0] rdata_q;
  logic       take;
  logic       multiple;
  logic       refuse;
  logic       write_take;
  logic       write_open;
  logic       write_sent;
  logic       write_done;
  logic       status_waiting;
  logic [4:0] read_data;

  // The toggles, the held data and this synchroniser have no reset, so a reset of one side never
  // changes what the other side sees. The toggle flips only with the reset released, and the
  // flags below are cleared on the first edge under the reset, so any start value is harmless.
  vpu_sync u_request_sync (
    .clk     (mgmt_clk),
    .rst_n   (1'b1),
    .async_in(request_toggle),
    .sync_out(request_seen)
  );

  // request seen
  assign request_open = (request_seen != answer_toggle) && !request_event && !answer_armed;

  // The first request after the reset may be left from before power-up, and its report may be
  // the core side's power-up state, so the report is not captured. Its answer is valid only when
  // a write has already set the copy.
  assign reload = request_event && primed && !loaded;
  assign reload_field = (reload && report_ready_q) ? report_newest_q : copy;

  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      request_event    <= 1'b0;
      answer_armed     <= 1'b0;
      primed           <= 1'b0;
      report_ready_q   <= 1'b0;
      report_newest_q  <= '0;
      report_applied_q <= '0;
      report_pending_q <= 1'b0;
    end else begin
      // a branch, so that unknown toggles in a four-state simulation leave the event low
      if (request_open) begin
        request_event <= 1'b1;
      end else begin
        request_event <= 1'b0;
      end
      answer_armed <= request_event;
      if (request_event) begin
        primed <= 1'b1;
      end
      if (request_open && primed) begin
        report_ready_q   <= report_ready;
        report_newest_q  <= report_newest;
        report_applied_q <= report_applied;
        report_pending_q <= report_pending;
      end
    end
  end

  // answer
  // The answer is loaded one edge before its toggle flips. The load does not see the reset, and
  // the toggle flips only with the reset released, so a reset assertion that only some flops
  // catch never sends a half-loaded answer.
  always_ff @(posedge mgmt_clk) begin
    if (request_event) begin
      answer_valid <= loaded || reload;
      answer_field <= reload_field;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (answer_armed && rst_n) begin
      answer_toggle <= ~answer_toggle;
    end
  end

  // register port
  assign take = mgmt_req && !ack_q && !write_open;
  assign multiple = (mgmt_wdata[0] && mgmt_wdata[1]) || (mgmt_wdata[0] && mgmt_wdata[2])
                 || (mgmt_wdata[0] && mgmt_wdata[3]) || (mgmt_wdata[1] && mgmt_wdata[2])
                 || (mgmt_wdata[1] && mgmt_wdata[3]) || (mgmt_wdata[2] && mgmt_wdata[3]);
  assign refuse = (mgmt_addr > 4'd1) || (mgmt_addr == 4'd1 && mgmt_we)
               || (mgmt_addr == 4'd0 && mgmt_we && multiple);
  assign write_take = take && mgmt_we && (mgmt_addr == 4'd0) && !multiple;

  // write answer
  // A write is answered only when a report that follows an answer carrying it shows the core
  // side holding it. A management reset after the answer then reloads the written field instead
  // of an older one.
  assign write_done = request_event && write_sent && report_ready_q && (report_newest_q == copy);

  assign status_waiting = report_pending_q || (copy != report_applied_q);

  always_comb begin
    case (mgmt_addr)
      4'd0:    read_data = {1'b0, copy};
      4'd1:    read_data = {status_waiting, report_applied_q};
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      copy       <= '0;
      loaded     <= 1'b0;
      write_open <= 1'b0;
      write_sent <= 1'b0;
      ack_q      <= 1'b0;
      err_q      <= 1'b0;
      rdata_q    <= '0;
    end else begin
      if (write_take) begin
        copy <= mgmt_wdata[3:0];
      end else begin
        copy <= reload_field;
      end
      if (write_take || reload) begin
        loaded <= 1'b1;
      end
      if (write_take) begin
        write_open <= 1'b1;
      end else if (write_done) begin
        write_open <= 1'b0;
      end
      if (write_take || write_done) begin
        write_sent <= 1'b0;
      end else if (request_event && write_open) begin
        write_sent <= 1'b1;
      end
      ack_q <= (take && !write_take) || write_done;
      err_q <= take && refuse;
      if (take && !mgmt_we) begin
        rdata_q <= read_data;
      end else begin
        rdata_q <= '0;
      end
    end
  end

  // the outputs fall with the asynchronous reset assertion, ahead of the next edge
  assign mgmt_ack = ack_q && rst_n;
  assign mgmt_err = err_q && rst_n;
  assign mgmt_rdata = {27'd0, rdata_q & {5{rst_n}}};

endmodule
