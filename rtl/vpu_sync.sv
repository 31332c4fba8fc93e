module vpu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_meta;

  // first stage only feeds the second; it is left out of the scan chains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_meta <= '0;
      sync_out  <= '0;
    end else begin
      sync_meta <= async_in;
      sync_out  <= sync_meta;
    end
  end

endmodule
