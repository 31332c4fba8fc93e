module vpu_mgmt_core (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_idle,
  output logic [3:0] lane_disable,
  output logic       field_ready,
  output logic       field_pending,

  input  logic       answer_toggle,
  input  logic       answer_valid,
  input  logic [3:0] answer_field,
  output logic       request_toggle,
  output logic       report_ready,
  output logic [3:0] report_newest,
  output logic [3:0] report_applied,
  output logic       report_pending
);

  logic       answer_seen;
  logic       answer_open;
  logic       answer_event;
  logic       request_armed;
  logic       answer_valid_q;
  logic [3:0] answer_field_q;
  logic       fresh;
  logic [3:0] field_waiting;
  logic       take;
  logic [3:0] newest;
  logic       changed;
  logic       apply;
  logic [3:0] applied_next;
  logic [3:0] waiting_next;
  logic       pending_next;
  logic       ready_next;
  logic [3:0] newest_next;

  // no reset here either, so that a core reset never changes what the mgmt side sees
  vpu_sync u_answer_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(answer_toggle),
    .sync_out(answer_seen)
  );

  // answer seen
  assign answer_open = (answer_seen == request_toggle) && !answer_event && !request_armed;

  always_ff @(posedge clk) begin
    if (answer_open) begin
      answer_valid_q <= answer_valid;
      answer_field_q <= answer_field;
    end
  end

  // field update
  // Only an answer to a request made after the core reset is applied.
  assign take = answer_event && fresh && answer_valid_q;
  assign newest = field_pending ? field_waiting : lane_disable;
  assign changed = take && (answer_field_q != newest);
  assign apply = field_pending && core_idle;
  assign applied_next = apply ? field_waiting : lane_disable;
  assign waiting_next = changed ? answer_field_q : field_waiting;
  // A taken field waits only while it differs from the field applied on this edge.
  assign pending_next = changed ? (answer_field_q != applied_next) : (field_pending && !core_idle);
  assign ready_next = field_ready || take;
  assign newest_next = pending_next ? waiting_next : applied_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_event  <= 1'b0;
      request_armed <= 1'b0;
      fresh         <= 1'b0;
      lane_disable  <= '0;
      field_pending <= 1'b0;
      field_ready   <= 1'b0;
    end else begin
      // a branch, so that unknown toggles in a four-state simulation leave the event low
      if (answer_open) begin
        answer_event <= 1'b1;
      end else begin
        answer_event <= 1'b0;
      end
      request_armed <= answer_event;
      if (request_armed) begin
        fresh <= 1'b1;
      end
      lane_disable  <= applied_next;
      field_pending <= pending_next;
      field_ready   <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    field_waiting <= waiting_next;
  end

  // request
  // The report is the state after this answer, loaded one edge before the toggle flips.
  always_ff @(posedge clk) begin
    if (answer_event) begin
      report_ready   <= ready_next;
      report_newest  <= newest_next;
      report_applied <= applied_next;
      report_pending <= pending_next;
    end
  end

  // The toggle flips only with the reset released, so flags from power-up send nothing.
  always_ff @(posedge clk) begin
    if (request_armed && rst_n) begin
      request_toggle <= ~request_toggle;
    end
  end

endmodule
