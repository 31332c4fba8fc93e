module vpu_stq #(
  parameter int SQ_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         stq_alloc_valid,
  output logic         stq_alloc_ready,
  input  logic [41:0]  stq_alloc_line,
  input  logic [7:0]   stq_alloc_mask,
  input  logic [5:0]   stq_alloc_tag,
  input  logic         ldq_alloc_valid,
  output logic         ldq_alloc_ready,
  input  logic [41:0]  ldq_alloc_line,
  input  logic [6:0]   ldq_alloc_vd,
  input  logic [7:0]   ldq_alloc_mask,
  input  logic [5:0]   ldq_alloc_tag,

  input  logic         stq_data_valid,
  input  logic         stq_data_beat,
  input  logic [255:0] stq_data,
  output logic         stq_done_valid,
  output logic [5:0]   stq_done_tag,

  output logic         ldb_valid,
  input  logic         ldb_ready,
  output logic         ldb_beat,
  output logic [6:0]   ldb_vd,
  output logic [3:0]   ldb_mask,
  output logic [255:0] ldb_data,
  output logic         ldb_last,
  output logic [5:0]   ldb_tag,

  output logic         ld_req_valid,
  input  logic         ld_req_ready,
  output logic [47:0]  ld_req_addr,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [255:0] ld_data,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [47:0]  st_addr,
  output logic [255:0] st_data,
  output logic [3:0]   st_strb,

  output logic         stq_empty,
  output logic         ldq_empty
);

  localparam int SQ_BITS = $clog2(SQ_DEPTH);
  localparam int LQ_DEPTH = 4;
  localparam int LQ_BITS = 2;

  // queue pointers carry a wrap bit above the entry index
  typedef logic [SQ_BITS:0] sq_pointer_t;
  typedef logic [LQ_BITS:0] lq_pointer_t;

  function automatic sq_pointer_t sq_next(input sq_pointer_t pointer);
    sq_pointer_t result;
    if (pointer[SQ_BITS-1:0] == SQ_BITS'(SQ_DEPTH - 1)) begin
      result = {~pointer[SQ_BITS], {SQ_BITS{1'b0}}};
    end else begin
      result = pointer + 1'b1;
    end
    return result;
  endfunction

  function automatic logic sq_full(input sq_pointer_t tail, input sq_pointer_t head);
    return (tail[SQ_BITS-1:0] == head[SQ_BITS-1:0]) && (tail[SQ_BITS] != head[SQ_BITS]);
  endfunction

  // store entries
  logic [SQ_DEPTH-1:0][41:0] sq_line;
  logic [SQ_DEPTH-1:0][7:0]  sq_mask;
  logic [SQ_DEPTH-1:0][5:0]  sq_tag;
  logic [SQ_DEPTH-1:0]       sq_live;
  sq_pointer_t               sq_tail;
  sq_pointer_t               sq_fill;
  sq_pointer_t               sq_done;
  sq_pointer_t               sq_head;
  logic                      stq_alloc_ready_q;
  logic                      done_valid_q;
  logic [5:0]                done_tag_q;

  // drain and store port
  sq_pointer_t   drain_pointer;
  logic          drain_beat;
  logic          drain_in_macro;
  logic          port_valid;
  logic [41:0]   port_line;
  logic          port_beat;
  logic [3:0]    port_strb;
  logic [255:0]  port_data;
  logic          skid_valid;
  logic [41:0]   skid_line;
  logic          skid_beat;
  logic [3:0]    skid_strb;
  logic [255:0]  skid_data;

  // load table
  logic [LQ_DEPTH-1:0][41:0]                 lq_line;
  logic [LQ_DEPTH-1:0][6:0]                  lq_vd;
  logic [LQ_DEPTH-1:0][7:0]                  lq_mask;
  logic [LQ_DEPTH-1:0][5:0]                  lq_tag;
  sq_pointer_t [LQ_DEPTH-1:0]                lq_snap;
  logic [LQ_DEPTH-1:0]                       lq_data_ok;
  logic [LQ_DEPTH-1:0][7:0]                  lq_sel_hit;
  logic [LQ_DEPTH-1:0][7:0][SQ_BITS-1:0]     lq_sel_entry;
  logic [LQ_DEPTH-1:0][SQ_DEPTH-1:0]         lq_ref;
  lq_pointer_t                               lq_tail;
  lq_pointer_t                               lq_req;
  lq_pointer_t                               lq_acc;
  lq_pointer_t                               lq_head;
  logic                                      lq_head_beat;
  logic                                      ldq_alloc_ready_q;

  // compare pipeline
  logic                      compare_valid;
  logic [LQ_BITS-1:0]        compare_slot;
  logic [41:0]               compare_line;
  logic [SQ_BITS-1:0]        compare_base;
  logic                      select_valid;
  logic [LQ_BITS-1:0]        select_slot;
  logic [SQ_BITS-1:0]        select_base;
  logic [SQ_DEPTH-1:0]       select_hit;

  // request, return buffer and output stage
  logic           request_valid;
  logic [41:0]    request_line;
  logic [1:0][255:0] return_data;
  logic           return_head;
  logic [1:0]     return_count;
  logic           ld_ready_q;
  logic           out_valid;
  logic [255:0]   out_data;
  logic [3:0]     out_forward;
  logic           out_beat;
  logic [6:0]     out_vd;
  logic [3:0]     out_mask;
  logic [5:0]     out_tag;

  // macros
  logic [3:0]        macro_read_enable;
  logic [3:0][5:0]   macro_read_addr;
  logic [3:0][63:0]  macro_read_data;
  logic [5:0]        macro_write_addr;

  // allocation
  logic alloc_store;
  logic alloc_load;

  assign alloc_store = stq_alloc_valid & stq_alloc_ready_q;
  assign alloc_load = ldq_alloc_valid & ldq_alloc_ready_q;

  // address compare on the entry state right after the load's allocation edge
  logic [SQ_DEPTH-1:0] compare_hit;

  always_comb begin
    for (int e = 0; e < SQ_DEPTH; e++) begin
      compare_hit[e] = compare_valid & sq_live[e] & (sq_line[e] == compare_line);
    end
  end

  // youngest older match per element, counted down from the load's store snapshot
  logic [SQ_DEPTH-1:0]           below_base;
  logic [7:0]                    new_sel_hit;
  logic [7:0][SQ_BITS-1:0]       new_sel_entry;

  always_comb begin
    for (int e = 0; e < SQ_DEPTH; e++) begin
      below_base[e] = SQ_BITS'(e) < select_base;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_select
    logic [SQ_DEPTH-1:0] element_hit;
    logic [SQ_DEPTH-1:0] element_below;

    always_comb begin
      for (int e = 0; e < SQ_DEPTH; e++) begin
        logic entry_bit;

        entry_bit = 1'(sq_mask[e] >> k);
        element_hit[e] = select_hit[e] & entry_bit;
      end
    end

    assign element_below = element_hit & below_base;

    vpu_stq_priority #(.WIDTH(SQ_DEPTH)) u_priority (
      .preferred(element_below),
      .request  (element_hit),
      .found    (new_sel_hit[k]),
      .index    (new_sel_entry[k])
    );
  end

  // load request, in order, once every older store has both beats in the macros
  logic [LQ_BITS-1:0] req_row;
  logic               req_ok;
  logic               req_take;
  logic               load_request;

  assign req_row = lq_req[LQ_BITS-1:0];
  assign req_ok = (lq_req != lq_tail) & (lq_data_ok[req_row] | (sq_fill == lq_snap[req_row]));
  assign req_take = request_valid & ld_req_ready;
  assign load_request = req_ok & (~request_valid | ld_req_ready);

  // merge: the macro read port serves the load beat ahead of the drain
  logic [LQ_BITS-1:0] head_row;
  logic [7:0]         head_sel_hit;
  logic               return_nonempty;
  logic [3:0]         head_forward;
  logic               head_forwards;
  logic               out_forward_busy;
  logic               load_read;
  logic               ldb_take;
  logic               head_move;

  assign head_row = lq_head[LQ_BITS-1:0];
  assign head_sel_hit = lq_sel_hit[head_row];
  assign return_nonempty = return_count != 2'd0;
  assign head_forward = lq_head_beat ? head_sel_hit[7:4] : head_sel_hit[3:0];
  assign head_forwards = return_nonempty & (head_forward != 4'd0);
  assign out_forward_busy = out_valid & (out_forward != 4'd0);
  assign load_read = head_forwards & ~out_forward_busy;
  assign ldb_take = out_valid & ldb_ready;
  assign head_move = return_nonempty & (~out_valid | ldb_take) & (~head_forwards | load_read);

  logic return_push;
  logic return_slot;

  assign return_push = ld_valid & ld_ready_q;
  assign return_slot = return_head ^ return_count[0];

  // drain: one beat at a time through the macro output into the port buffer
  logic                acc_pending;
  sq_pointer_t         acc_snap;
  sq_pointer_t         next_pointer;
  logic                next_beat;
  logic                drain_may_read;
  logic                room_sure;
  logic                st_depart;
  logic                read_current;
  logic                read_next;
  logic                macro_to_port;

  assign acc_pending = lq_acc != lq_tail;
  assign acc_snap = lq_snap[lq_acc[LQ_BITS-1:0]];
  assign next_pointer = drain_beat ? sq_next(drain_pointer) : drain_pointer;
  assign next_beat = ~drain_beat;
  assign drain_may_read = ~out_forward_busy & ~head_forwards;
  assign room_sure = ~(port_valid & skid_valid);
  assign st_depart = port_valid & st_ready;

  // a store younger than the oldest load without an accepted request is never read
  assign read_next = drain_in_macro & drain_may_read & room_sure & (next_pointer != sq_fill) &
                     ~(acc_pending & (next_pointer == acc_snap));
  assign read_current = ~drain_in_macro & drain_may_read & (drain_pointer != sq_fill) &
                        ~(acc_pending & (drain_pointer == acc_snap));
  assign macro_to_port = drain_in_macro & (room_sure | st_depart);

  // port buffer, port register first
  logic [SQ_BITS-1:0] drain_entry;
  logic [41:0]        push_line;
  logic [7:0]         drain_mask;
  logic [3:0]         push_strb;
  logic               port_load;
  logic               skid_load;

  assign drain_entry = drain_pointer[SQ_BITS-1:0];
  assign push_line = sq_line[drain_entry];
  assign drain_mask = sq_mask[drain_entry];
  assign push_strb = drain_beat ? drain_mask[7:4] : drain_mask[3:0];
  assign port_load = st_depart | ~port_valid;
  assign skid_load = st_depart ? skid_valid : (port_valid & macro_to_port);

  // release of a drained entry that no load forwards from
  logic [SQ_BITS-1:0] head_entry;
  logic               head_referenced;
  logic               release_entry;

  assign head_entry = sq_head[SQ_BITS-1:0];

  always_comb begin
    head_referenced = select_hit[head_entry];
    for (int r = 0; r < LQ_DEPTH; r++) begin
      logic [SQ_DEPTH-1:0] row_ref;

      row_ref = lq_ref[r];
      head_referenced = head_referenced | row_ref[head_entry];
    end
  end

  assign release_entry = (sq_head != sq_done) & ~head_referenced;

  // macro ports
  logic [SQ_BITS-1:0]       fill_entry;
  logic [7:0][SQ_BITS-1:0]  head_sel_entry;

  assign fill_entry = sq_fill[SQ_BITS-1:0];
  assign head_sel_entry = lq_sel_entry[head_row];
  assign macro_write_addr = {5'(fill_entry), stq_data_beat};

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [SQ_BITS-1:0] forward_entry;

    assign forward_entry = lq_head_beat ? head_sel_entry[k+4] : head_sel_entry[k];
    assign macro_read_enable[k] = load_read | read_current | read_next;

    always_comb begin
      if (load_read) begin
        macro_read_addr[k] = {5'(forward_entry), lq_head_beat};
      end else if (read_next) begin
        macro_read_addr[k] = {5'(next_pointer[SQ_BITS-1:0]), next_beat};
      end else begin
        macro_read_addr[k] = {5'(drain_entry), drain_beat};
      end
    end

    vpu_regfile_bank u_bank (
      .clk         (clk),
      .scan_en     (scan_en),
      .read_enable (macro_read_enable[k]),
      .read_addr   (macro_read_addr[k]),
      .read_data   (macro_read_data[k]),
      .write_enable(stq_data_valid),
      .write_addr  (macro_write_addr),
      .write_data  (stq_data[64*k +: 64])
    );
  end

  // store entry fields, one clock gate per entry
  for (genvar e = 0; e < SQ_DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = alloc_store & (sq_tail[SQ_BITS-1:0] == SQ_BITS'(e));

    vpu_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_write),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [41:0] line_q;
    logic [7:0]  mask_q;
    logic [5:0]  tag_q;

    always_ff @(posedge entry_clk) begin
      line_q <= stq_alloc_line;
      mask_q <= stq_alloc_mask;
      tag_q <= stq_alloc_tag;
    end

    assign sq_line[e] = line_q;
    assign sq_mask[e] = mask_q;
    assign sq_tag[e] = tag_q;
  end

  // store queue control
  sq_pointer_t sq_tail_next;
  sq_pointer_t sq_head_next;

  assign sq_tail_next = alloc_store ? sq_next(sq_tail) : sq_tail;
  assign sq_head_next = release_entry ? sq_next(sq_head) : sq_head;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      sq_live <= '0;
      sq_tail <= '0;
      sq_fill <= '0;
      sq_done <= '0;
      sq_head <= '0;
      stq_alloc_ready_q <= 1'b0;
      done_valid_q <= 1'b0;
      done_tag_q <= '0;
    end else begin
      for (int e = 0; e < SQ_DEPTH; e++) begin
        if (alloc_store && sq_tail[SQ_BITS-1:0] == SQ_BITS'(e)) begin
          sq_live[e] <= 1'b1;
        end else if (st_depart && port_beat && sq_done[SQ_BITS-1:0] == SQ_BITS'(e)) begin
          sq_live[e] <= 1'b0;
        end
      end

      sq_tail <= sq_tail_next;
      sq_head <= sq_head_next;
      if (st_depart && port_beat) begin
        sq_done <= sq_next(sq_done);
      end

      done_valid_q <= stq_data_valid & stq_data_beat;
      if (stq_data_valid && stq_data_beat) begin
        done_tag_q <= sq_tag[fill_entry];
        sq_fill <= sq_next(sq_fill);
      end

      stq_alloc_ready_q <= ~sq_full(sq_tail_next, sq_head_next);
    end
  end

  // drain pointer and ownership of the macro output
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      drain_pointer <= '0;
      drain_beat <= 1'b0;
      drain_in_macro <= 1'b0;
    end else if (read_next) begin
      drain_in_macro <= 1'b1;
      drain_pointer <= next_pointer;
      drain_beat <= next_beat;
    end else if (macro_to_port) begin
      drain_in_macro <= 1'b0;
      drain_pointer <= next_pointer;
      drain_beat <= next_beat;
    end else if (read_current) begin
      drain_in_macro <= 1'b1;
    end else if (load_read) begin
      // the load took the macro output, so the drain beat is read again
      drain_in_macro <= 1'b0;
    end
  end

  // store port buffer
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      port_valid <= 1'b0;
      port_line <= '0;
      port_beat <= 1'b0;
      port_strb <= '0;
      skid_valid <= 1'b0;
      skid_line <= '0;
      skid_beat <= 1'b0;
      skid_strb <= '0;
    end else begin
      if (port_load) begin
        if (skid_valid) begin
          port_valid <= 1'b1;
          port_line <= skid_line;
          port_beat <= skid_beat;
          port_strb <= skid_strb;
        end else begin
          port_valid <= macro_to_port;
          port_line <= push_line;
          port_beat <= drain_beat;
          port_strb <= push_strb;
        end
      end
      if (skid_load) begin
        skid_valid <= macro_to_port;
        skid_line <= push_line;
        skid_beat <= drain_beat;
        skid_strb <= push_strb;
      end
    end
  end

  logic port_clk;
  logic skid_clk;
  logic port_data_load;
  logic skid_data_load;

  assign port_data_load = port_load & (skid_valid | macro_to_port);
  assign skid_data_load = skid_load & macro_to_port;

  vpu_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (port_data_load),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  vpu_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_data_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= skid_valid ? skid_data : macro_read_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= macro_read_data;
  end

  // load rows written at allocation, one clock gate per row
  for (genvar r = 0; r < LQ_DEPTH; r++) begin : g_row
    logic row_clk;
    logic row_write;

    assign row_write = alloc_load & (lq_tail[LQ_BITS-1:0] == LQ_BITS'(r));

    vpu_clock_gate u_gate (
      .clk      (clk),
      .enable   (row_write),
      .scan_en  (scan_en),
      .gated_clk(row_clk)
    );

    logic [41:0] line_q;
    logic [6:0]  vd_q;
    logic [7:0]  mask_q;
    logic [5:0]  tag_q;
    sq_pointer_t snap_q;

    always_ff @(posedge row_clk) begin
      line_q <= ldq_alloc_line;
      vd_q <= ldq_alloc_vd;
      mask_q <= ldq_alloc_mask;
      tag_q <= ldq_alloc_tag;
      snap_q <= sq_tail;
    end

    assign lq_line[r] = line_q;
    assign lq_vd[r] = vd_q;
    assign lq_mask[r] = mask_q;
    assign lq_tag[r] = tag_q;
    assign lq_snap[r] = snap_q;
  end

  // load table control
  lq_pointer_t lq_tail_next;
  lq_pointer_t lq_head_next;
  logic        head_leaves;

  assign head_leaves = head_move & lq_head_beat;
  assign lq_tail_next = alloc_load ? lq_tail + 1'b1 : lq_tail;
  assign lq_head_next = head_leaves ? lq_head + 1'b1 : lq_head;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      lq_data_ok <= '0;
      lq_sel_hit <= '0;
      lq_sel_entry <= '0;
      lq_ref <= '0;
      lq_tail <= '0;
      lq_req <= '0;
      lq_acc <= '0;
      lq_head <= '0;
      lq_head_beat <= 1'b0;
      ldq_alloc_ready_q <= 1'b0;
    end else begin
      for (int r = 0; r < LQ_DEPTH; r++) begin
        if (alloc_load && lq_tail[LQ_BITS-1:0] == LQ_BITS'(r)) begin
          lq_data_ok[r] <= 1'b0;
        end else if (lq_snap[r] == sq_fill) begin
          lq_data_ok[r] <= 1'b1;
        end

        if (select_valid && select_slot == LQ_BITS'(r)) begin
          lq_sel_hit[r] <= new_sel_hit;
          lq_sel_entry[r] <= new_sel_entry;
          lq_ref[r] <= select_hit;
        end else if (head_leaves && head_row == LQ_BITS'(r)) begin
          lq_ref[r] <= '0;
        end
      end

      lq_tail <= lq_tail_next;
      lq_head <= lq_head_next;
      if (req_take) begin
        lq_acc <= lq_acc + 1'b1;
      end
      if (load_request) begin
        lq_req <= lq_req + 1'b1;
      end
      if (head_move) begin
        lq_head_beat <= ~lq_head_beat;
      end

      ldq_alloc_ready_q <= (lq_tail_next - lq_head_next) != lq_pointer_t'(LQ_DEPTH);
    end
  end

  // compare pipeline
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      compare_valid <= 1'b0;
      compare_slot <= '0;
      compare_line <= '0;
      compare_base <= '0;
      select_valid <= 1'b0;
      select_slot <= '0;
      select_base <= '0;
      select_hit <= '0;
    end else begin
      compare_valid <= alloc_load;
      if (alloc_load) begin
        compare_slot <= lq_tail[LQ_BITS-1:0];
        compare_line <= ldq_alloc_line;
        compare_base <= sq_tail[SQ_BITS-1:0];
      end
      select_valid <= compare_valid;
      select_slot <= compare_slot;
      select_base <= compare_base;
      select_hit <= compare_hit;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      request_valid <= 1'b0;
      request_line <= '0;
    end else if (load_request) begin
      request_valid <= 1'b1;
      request_line <= lq_line[req_row];
    end else if (req_take) begin
      request_valid <= 1'b0;
    end
  end

  // return buffer, the registered load input
  for (genvar i = 0; i < 2; i++) begin : g_return
    logic return_clk;

    vpu_clock_gate u_gate (
      .clk      (clk),
      .enable   (return_push & (return_slot == 1'(i))),
      .scan_en  (scan_en),
      .gated_clk(return_clk)
    );

    logic [255:0] data_q;

    always_ff @(posedge return_clk) begin
      data_q <= ld_data;
    end

    assign return_data[i] = data_q;
  end

  logic [1:0] return_count_next;
  logic       out_valid_next;

  assign return_count_next = return_count + {1'b0, return_push} - {1'b0, head_move};
  assign out_valid_next = head_move | (out_valid & ~ldb_take);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      return_head <= 1'b0;
      return_count <= '0;
      ld_ready_q <= 1'b0;
    end else begin
      if (head_move) begin
        return_head <= ~return_head;
      end
      return_count <= return_count_next;
      // the output stage always empties the buffer head, so three beats fit in two slots
      ld_ready_q <= ({1'b0, return_count_next} + {2'b0, out_valid_next}) < 3'd3;
    end
  end

  // output stage to the register file
  logic [7:0] head_mask;

  assign head_mask = lq_mask[head_row];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
      out_forward <= '0;
      out_beat <= 1'b0;
      out_vd <= '0;
      out_mask <= '0;
      out_tag <= '0;
    end else if (head_move) begin
      out_valid <= 1'b1;
      out_forward <= head_forward;
      out_beat <= lq_head_beat;
      out_vd <= lq_vd[head_row];
      out_mask <= lq_head_beat ? head_mask[7:4] : head_mask[3:0];
      out_tag <= lq_tag[head_row];
    end else if (ldb_take) begin
      out_valid <= 1'b0;
      out_forward <= '0;
    end
  end

  logic out_clk;

  vpu_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (head_move),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= return_data[return_head];
  end

  // outputs
  assign stq_alloc_ready = stq_alloc_ready_q;
  assign ldq_alloc_ready = ldq_alloc_ready_q;
  assign stq_done_valid = done_valid_q;
  assign stq_done_tag = done_tag_q;

  assign ldb_valid = out_valid;
  assign ldb_beat = out_beat;
  assign ldb_last = out_beat;
  assign ldb_vd = out_vd;
  assign ldb_mask = out_mask;
  assign ldb_tag = out_tag;

  // forwarded elements come from the macro output, which no read disturbs while the beat waits
  for (genvar k = 0; k < 4; k++) begin : g_merge
    assign ldb_data[64*k +: 64] = out_forward[k] ? macro_read_data[k] : out_data[64*k +: 64];
  end

  assign ld_req_valid = request_valid;
  assign ld_req_addr = {request_line, 6'b0};
  assign ld_ready = ld_ready_q;
  assign st_valid = port_valid;
  assign st_addr = {port_line, port_beat, 5'b0};
  assign st_data = port_data;
  assign st_strb = port_strb;

  assign stq_empty = sq_head == sq_tail;
  assign ldq_empty = (lq_head == lq_tail) & ~out_valid;

endmodule
