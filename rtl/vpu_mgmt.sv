module vpu_mgmt (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        mgmt_req,
  input  logic        mgmt_we,
  input  logic [3:0]  mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_ack,
  output logic        mgmt_err,
  output logic [31:0] mgmt_rdata,

  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        test_mode,
  // no clock gate in this block, so scan_en is not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        core_idle,
  output logic [3:0]  lane_disable,
  output logic        field_ready,
  output logic        field_pending
);

  logic       mgmt_rst_sync_n;
  logic       request_toggle;
  logic       report_ready;
  logic [3:0] report_newest;
  logic [3:0] report_applied;
  logic       report_pending;
  logic       answer_toggle;
  logic       answer_valid;
  logic [3:0] answer_field;

  vpu_reset_sync u_mgmt_reset_sync (
    .clk      (mgmt_clk),
    .rst_in_n (mgmt_rst_n),
    .test_mode(test_mode),
    .rst_out_n(mgmt_rst_sync_n)
  );

  vpu_mgmt_port u_port (
    .mgmt_clk      (mgmt_clk),
    .rst_n         (mgmt_rst_sync_n),
    .mgmt_req      (mgmt_req),
    .mgmt_we       (mgmt_we),
    .mgmt_addr     (mgmt_addr),
    .mgmt_wdata    (mgmt_wdata),
    .mgmt_ack      (mgmt_ack),
    .mgmt_err      (mgmt_err),
    .mgmt_rdata    (mgmt_rdata),
    .request_toggle(request_toggle),
    .report_ready  (report_ready),
    .report_newest (report_newest),
    .report_applied(report_applied),
    .report_pending(report_pending),
    .answer_toggle (answer_toggle),
    .answer_valid  (answer_valid),
    .answer_field  (answer_field)
  );

  vpu_mgmt_core u_core (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .core_idle     (core_idle),
    .lane_disable  (lane_disable),
    .field_ready   (field_ready),
    .field_pending (field_pending),
    .answer_toggle (answer_toggle),
    .answer_valid  (answer_valid),
    .answer_field  (answer_field),
    .request_toggle(request_toggle),
    .report_ready  (report_ready),
    .report_newest (report_newest),
    .report_applied(report_applied),
    .report_pending(report_pending)
  );

endmodule
