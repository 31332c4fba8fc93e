module vpu_issue_cmp (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       spare,

  // result operations, in decision order
  input  logic       result_push,
  input  logic [5:0] result_tag,
  output logic       result_room,
  input  logic       report_valid,
  input  logic [4:0] report_flags,

  // stores and loads
  input  logic       store_done_valid,
  input  logic [5:0] store_done_tag,
  input  logic       load_last,
  input  logic [5:0] load_tag,
  output logic       load_room,

  output logic       cmp_valid,
  output logic [5:0] cmp_tag,
  output logic [4:0] cmp_flags,
  output logic       idle
);

  // with a lane disabled the last write lands three edges after the report
  logic [2:0]      delay_valid;
  logic [2:0][4:0] delay_flags;
  logic            done_valid;
  logic [4:0]      done_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], report_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_flags <= {delay_flags[1:0], report_flags};
  end

  assign done_valid = spare ? delay_valid[2] : report_valid;
  assign done_flags = spare ? delay_flags[2] : report_flags;

  // result queue: written on decision, marked done in order, read by the arbiter
  logic [15:0]      result_done;
  logic [15:0][5:0] result_tags;
  logic [15:0][4:0] result_flags;
  logic [3:0]       write_ptr;
  logic [3:0]       done_ptr;
  logic [3:0]       read_ptr;
  logic [4:0]       result_count;
  logic             result_pop;

  assign result_room = result_count != 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_done <= '0;
      write_ptr <= '0;
      done_ptr <= '0;
      read_ptr <= '0;
      result_count <= '0;
    end else begin
      if (result_push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (done_valid) begin
        result_done[done_ptr] <= 1'b1;
        done_ptr <= done_ptr + 4'd1;
      end
      if (result_pop) begin
        result_done[read_ptr] <= 1'b0;
        read_ptr <= read_ptr + 4'd1;
      end
      result_count <= result_count + 5'(result_push) - 5'(result_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (result_push) begin
      result_tags[write_ptr] <= result_tag;
    end
    if (done_valid) begin
      result_flags[done_ptr] <= done_flags;
    end
  end

  // stores and loads complete from two-entry queues
  logic [1:0][5:0] store_tags;
  logic [1:0]      store_count;
  logic [1:0][5:0] load_tags;
  logic [1:0]      load_count;
  logic            load_push;
  logic [5:0]      load_push_tag;
  logic            store_pop;
  logic            load_pop;

  // a load completes on the edge of its last write, one edge after the beat is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_push <= 1'b0;
    end else begin
      load_push <= load_last;
    end
  end

  always_ff @(posedge clk) begin
    load_push_tag <= load_tag;
  end

  assign load_room = (3'(load_count) + 3'(load_push)) < 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count <= '0;
      load_count <= '0;
    end else begin
      store_count <= store_count + 2'(store_done_valid) - 2'(store_pop);
      load_count <= load_count + 2'(load_push) - 2'(load_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (store_pop) begin
      store_tags[0] <= store_tags[1];
    end
    if (store_done_valid) begin
      store_tags[store_count - 2'(store_pop)] <= store_done_tag;
    end
    if (load_pop) begin
      load_tags[0] <= load_tags[1];
    end
    if (load_push) begin
      load_tags[load_count - 2'(load_pop)] <= load_push_tag;
    end
  end

  // one completion a cycle: stores, then loads, then results
  assign store_pop = store_count != 2'd0;
  assign load_pop = !store_pop && load_count != 2'd0;
  assign result_pop = !store_pop && !load_pop && result_done[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
      cmp_tag <= '0;
      cmp_flags <= '0;
    end else begin
      cmp_valid <= store_pop || load_pop || result_pop;
      if (store_pop) begin
        cmp_tag <= store_tags[0];
        cmp_flags <= '0;
      end else if (load_pop) begin
        cmp_tag <= load_tags[0];
        cmp_flags <= '0;
      end else begin
        cmp_tag <= result_tags[read_ptr];
        cmp_flags <= result_flags[read_ptr];
      end
    end
  end

  assign idle = result_count == 5'd0 && store_count == 2'd0 && load_count == 2'd0
                && !load_push && ~|delay_valid;

endmodule
