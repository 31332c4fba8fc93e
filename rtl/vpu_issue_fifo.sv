module vpu_issue_fifo #(
  parameter type T = logic
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  T           push_data,
  input  logic       pop,
  output logic       head_valid,
  output T           head,
  output logic [2:0] count
);

  // four entries, the oldest always in entry 0
  T           entry [4];
  logic [3:0] valid;
  logic [3:0] kept;
  logic [3:0] fill;
  logic [3:0] load;

  // a pop shifts every entry down, a push fills the lowest free entry
  assign kept = pop ? {1'b0, valid[3:1]} : valid;
  assign fill = {4{push}} & ~kept & {kept[2:0], 1'b1};
  assign load = fill | ({4{pop}} & {1'b0, valid[3:1]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= kept | fill;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clk;
    T     value;

    vpu_clock_gate u_gate (
      .clk      (clk),
      .enable   (load[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    if (i < 3) begin : g_shift
      always_ff @(posedge entry_clk) begin
        value <= fill[i] ? push_data : entry[i+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        value <= push_data;
      end
    end

    assign entry[i] = value;
  end

  assign head_valid = valid[0];
  assign head = entry[0];
  assign count = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);

endmodule
