module vpu_lane_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  output logic [63:0] word
);

  logic [63:0] read_data;
  logic [5:0]  read_addr_q;
  logic        bypass_valid;
  logic [5:0]  bypass_addr;
  logic [63:0] bypass_data;
  logic        bypass_clk;

  vpu_regfile_bank u_regfile (
    .clk         (clk),
    .scan_en     (scan_en),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .write_enable(write_enable),
    .write_addr  (write_addr),
    .write_data  (write_data)
  );

  // write bypass entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= read_addr;
  end

  vpu_clock_gate u_bypass_gate (
    .clk      (clk),
    .enable   (write_enable),
    .scan_en  (scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_addr <= write_addr;
    bypass_data <= write_data;
  end

  // the macro returns the old word when it is read on its write edge
  assign word = (bypass_valid && bypass_addr == read_addr_q) ? bypass_data : read_data;

endmodule
