module vpu_regfile_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  // Each port's clock runs only in a cycle that uses that port: the macro's
  // view charges every clock edge, whatever the enables say. The gates pass
  // the clock in scan shift, as every other gate of the design does.
  logic read_clk;
  logic write_clk;

  vpu_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_enable),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  vpu_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_enable),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_addr),
    .rdata_out(read_data),
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
