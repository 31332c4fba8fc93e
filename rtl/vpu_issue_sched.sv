module vpu_issue_sched
  import vpu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        lane_disable,

  // head of the operation queue
  input  logic              head_valid,
  input  op_t               head,
  output logic              pop,

  // store and load queue allocation
  output logic              stq_alloc_valid,
  input  logic              stq_alloc_ready,
  output logic [41:0]       stq_alloc_line,
  output logic [7:0]        stq_alloc_mask,
  output logic [5:0]        stq_alloc_tag,
  output logic              ldq_alloc_valid,
  input  logic              ldq_alloc_ready,
  output logic [41:0]       ldq_alloc_line,
  output logic [6:0]        ldq_alloc_vd,
  output logic [7:0]        ldq_alloc_mask,
  output logic [5:0]        ldq_alloc_tag,

  // load beats
  input  logic              ldb_valid,
  output logic              ldb_ready,
  input  logic              ldb_beat,
  input  logic [6:0]        ldb_vd,
  input  logic              ldb_last,
  input  logic              load_room,

  // result queue
  input  logic              result_room,
  output logic              result_push,

  // lane commands, registered in the band by vpu_issue_lanes
  output logic [3:0]        rd_en,
  output logic [23:0]       rd_addr,
  output logic [11:0]       rd_dest,
  output logic [3:0][1:0]   xo_mode,
  output logic              xo_mulzero,
  output logic [3:0]        slot_fma,
  output logic [3:0]        slot_side,
  output logic [3:0]        slot_enable,
  output logic              slot_remote,
  output logic              slot_last,
  output logic [6:0]        slot_vd,
  output logic              slot_beat,
  output logic [1:0]        slot_rm,
  output logic [3:0][1:0]   addend_sel,
  output logic              addend_neg,
  output logic [3:0]        wi_load,
  output logic [3:0][1:0]   wi_source,
  output logic [3:0]        wi_write,
  output logic [6:0]        wi_vd,
  output logic              wi_beat,

  // band input registers and permute
  output logic              load_beat0,
  output logic              load_beat1,
  output logic [3:0]        load_addend,
  output logic              store_beat0,
  output logic              store_beat1,
  output logic [3:0]        perm_valid,
  output logic [3:0][8:0]   perm_sel_a,
  output logic [3:0]        perm_neg_a,
  output logic [3:0][8:0]   perm_sel_b,
  output logic [3:0]        perm_neg_b,
  output logic [63:0]       perm_scalar,

  output logic              spare,
  output logic              idle
);

  localparam int L = FMA_LATENCY;

  // ages are edges between a producer's decision and the consumer's; a producer decided
  // at D writes on D+L+10 and D+L+11 (through sparing D+L+16 and D+L+17), a consumer reads
  // a and b on D+4 and D+5 (D+3 and D+4 with a conflict) and c on D+4 and D+5 (D+5)
  localparam int AGE_READ          = L + 6;
  localparam int AGE_READ_CONFLICT = L + 8;
  localparam int AGE_LATE          = L + 12;
  localparam int AGE_LATE_CONFLICT = L + 14;
  localparam int AGE_BYPASS        = L + 1;
  localparam int HISTORY           = L + 15;

  // history entries seen by a load beat taken on the next edge, which writes two edges later
  localparam int LOAD_BEAT0  = L + 7;
  localparam int LOAD_BEAT1  = L + 8;
  localparam int SPARE_BEAT0 = L + 13;
  localparam int SPARE_BEAT1 = L + 14;

  // entry j has age j + 1, so a window of ages below A is entries 0 to A - 2
  localparam logic [HISTORY-1:0] WINDOW_READ          = HISTORY'((1 << (AGE_READ - 1)) - 1);
  localparam logic [HISTORY-1:0] WINDOW_READ_CONFLICT = HISTORY'((1 << (AGE_READ_CONFLICT - 1)) - 1);
  localparam logic [HISTORY-1:0] WINDOW_LATE          = HISTORY'((1 << (AGE_LATE - 1)) - 1);
  localparam logic [HISTORY-1:0] WINDOW_LATE_CONFLICT = HISTORY'((1 << (AGE_LATE_CONFLICT - 1)) - 1);
  localparam logic [HISTORY-1:0] WINDOW_BYPASS        = HISTORY'((1 << (AGE_BYPASS - 1)) - 1);
  localparam logic [HISTORY-1:0] WINDOW_SPARE_ORDER   = HISTORY'((1 << 6) - 1);

  // disabled lane
  logic [1:0] disabled;

  assign spare = |lane_disable;

  always_comb begin
    disabled = 2'd0;
    for (int l = 1; l < 4; l++) begin
      if (lane_disable[l]) begin
        disabled = 2'(l);
      end
    end
  end

  // pending writes: one history entry per edge since each decision
  logic [HISTORY-1:0]      hist_write;
  logic [HISTORY-1:0]      hist_late;
  logic [HISTORY-1:0]      hist_full;
  logic [HISTORY-1:0][6:0] hist_vd;
  logic [HISTORY-1:0][1:0] hist_spare_mask;
  logic [127:0]            load_pending;

  // dependences of the head operation
  logic [HISTORY-1:0] match_a;
  logic [HISTORY-1:0] match_b;
  logic [HISTORY-1:0] match_c;
  logic [HISTORY-1:0] match_vd;
  logic [HISTORY-1:0] match_vd_late;
  logic [HISTORY-1:0] window_near;
  logic [HISTORY-1:0] window_conflict;

  always_comb begin
    for (int j = 0; j < HISTORY; j++) begin
      match_a[j] = hist_write[j] && hist_vd[j] == head.vs1;
      match_b[j] = hist_write[j] && hist_vd[j] == head.vs2;
      match_c[j] = hist_write[j] && hist_vd[j] == head.vs3;
      match_vd[j] = hist_write[j] && hist_vd[j] == head.vd;
      match_vd_late[j] = hist_late[j] && hist_vd[j] == head.vd;
    end
  end

  assign window_near = (~hist_late & WINDOW_READ) | (hist_late & WINDOW_LATE);
  assign window_conflict = (~hist_late & WINDOW_READ_CONFLICT) | (hist_late & WINDOW_LATE_CONFLICT);

  logic busy_a;
  logic busy_b;
  logic busy_c;
  logic busy_vd;
  logic bypass;
  logic younger_c;
  logic spare_clash;

  assign busy_a = head.read_a
                  && (|(match_a & (head.conflict ? window_conflict : window_near))
                      || load_pending[head.vs1]);
  assign busy_b = head.read_b
                  && (|(match_b & (head.conflict ? window_conflict : window_near))
                      || load_pending[head.vs2]);

  // an addend may meet its producer's result on the own-lane bypass, one edge after the
  // result register, when the producer enables every element
  assign younger_c = |(match_c & WINDOW_BYPASS);
  assign bypass = head.fma && head.read_c && !spare && !younger_c
                  && match_c[AGE_BYPASS-1] && hist_full[AGE_BYPASS-1];
  assign busy_c = head.read_c && ((|(match_c & window_near) && !bypass) || load_pending[head.vs3]);

  // a side-path write in every lane must follow, and not meet, the late writes of the
  // disabled lane
  assign spare_clash = (hist_late[5] && hist_vd[5][1:0] == head.vd[1:0])
                       || (hist_late[6] && hist_vd[6][1:0] + 2'd1 == head.vd[1:0])
                       || (hist_late[4] && hist_vd[4][1:0] == head.vd[1:0] + 2'd1)
                       || |(match_vd_late & WINDOW_SPARE_ORDER);

  assign busy_vd = ((head.fma || head.side || head.load) && load_pending[head.vd])
                   || (head.load && |(match_vd & window_near))
                   || (head.side && spare && spare_clash);

  // operand path occupancy
  logic [1:0] since;
  logic       span_long;
  logic       timeline;
  logic       timeline_ok;

  assign timeline = head.fma | head.side | head.store;
  assign timeline_ok = since == 2'd3 || (since == 2'd2 && !span_long && !head.conflict);

  // decision
  logic common_ok;
  logic go;
  logic writes;

  assign common_ok = head_valid && !busy_a && !busy_b && !busy_c && !busy_vd
                     && (!timeline || timeline_ok)
                     && (!(head.fma || head.side) || result_room);
  assign stq_alloc_valid = common_ok && head.store;
  assign ldq_alloc_valid = common_ok && head.load;
  assign go = common_ok && (head.store ? stq_alloc_ready : (!head.load || ldq_alloc_ready));
  assign pop = go;
  assign result_push = go && (head.fma || head.side);
  assign writes = (head.fma || head.side) && |head.mask;

  assign stq_alloc_line = head.operand[47:6];
  assign stq_alloc_mask = head.mask;
  assign stq_alloc_tag = head.tag;
  assign ldq_alloc_line = head.operand[47:6];
  assign ldq_alloc_vd = head.vd;
  assign ldq_alloc_mask = head.mask;
  assign ldq_alloc_tag = head.tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since <= 2'd3;
      span_long <= 1'b0;
    end else if (go && timeline) begin
      since <= 2'd1;
      span_long <= head.fma && spare;
    end else if (since != 2'd3) begin
      since <= since + 2'd1;
    end
  end

  // history
  logic [7:0] head_mask;

  assign head_mask = head.mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_write <= '0;
      hist_late <= '0;
    end else begin
      hist_write <= {hist_write[HISTORY-2:0], go && writes};
      hist_late <= {hist_late[HISTORY-2:0],
                    go && head.fma && spare && (head_mask[{1'b0, disabled}] || head_mask[{1'b1, disabled}])};
    end
  end

  always_ff @(posedge clk) begin
    hist_full <= {hist_full[HISTORY-2:0], &head.mask};
    hist_vd <= {hist_vd[HISTORY-2:0], head.vd};
    hist_spare_mask <= {hist_spare_mask[HISTORY-2:0], {head_mask[{1'b1, disabled}], head_mask[{1'b0, disabled}]}};
  end

  // loads in flight by destination
  logic         load_taken;
  logic [127:0] load_set;
  logic [127:0] load_clear;

  assign load_taken = ldb_valid & ldb_ready;
  assign load_set = (go && head.load) ? 128'd1 << head.vd : 128'd0;
  assign load_clear = (load_taken && ldb_last) ? 128'd1 << ldb_vd : 128'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= '0;
    end else begin
      load_pending <= (load_pending | load_set) & ~load_clear;
    end
  end

  // a load beat waits while any write to its bank is due on its write edge
  logic [1:0] load_bank;
  logic       load_port_busy;

  assign load_bank = ldb_vd[1:0] + {1'b0, ldb_beat};
  assign load_port_busy = (hist_write[LOAD_BEAT0] && hist_vd[LOAD_BEAT0][1:0] == load_bank)
                          || (hist_write[LOAD_BEAT1] && hist_vd[LOAD_BEAT1][1:0] + 2'd1 == load_bank)
                          || (hist_late[SPARE_BEAT0] && hist_vd[SPARE_BEAT0][1:0] == load_bank)
                          || (hist_late[SPARE_BEAT1] && hist_vd[SPARE_BEAT1][1:0] + 2'd1 == load_bank);
  assign ldb_ready = load_room && !load_port_busy;

  // read sequencer, stage r issues the reads of read slot r
  logic [2:0]       read_valid;
  logic [2:0]       read_conflict;
  logic [2:0][5:0]  read_used;
  logic [2:0][11:0] read_slot;
  logic [2:0][20:0] read_regs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], go && (head.read_a || head.read_b || head.read_c)};
    end
  end

  always_ff @(posedge clk) begin
    read_conflict <= {read_conflict[1:0], head.conflict};
    read_used <= {read_used[1:0], {{2{head.read_c}}, {2{head.read_b}}, {2{head.read_a}}}};
    read_slot <= {read_slot[1:0], head.read_slot};
    read_regs <= {read_regs[1:0], {head.vs3, head.vs2, head.vs1}};
  end

  always_comb begin
    rd_en = '0;
    rd_addr = '0;
    rd_dest = '0;
    for (int r = 0; r < 3; r++) begin
      for (int i = 0; i < 6; i++) begin
        logic [20:0] stage_regs;
        logic [5:0]  stage_used;
        logic [11:0] stage_slot;
        logic [6:0]  source;
        logic        beat;
        logic [1:0]  bank;
        logic [2:0]  dest;
        logic        active;

        stage_regs = read_regs[r];
        stage_used = read_used[r];
        stage_slot = read_slot[r];
        source = stage_regs[7*(i/2) +: 7];
        beat = i[0];
        bank = source[1:0] + {1'b0, beat};
        if (i == 4) begin
          dest = read_conflict[r] ? DEST_ADDEND2 : DEST_ADDEND1;
        end else if (i == 5) begin
          dest = DEST_ADDEND1;
        end else begin
          dest = 3'(i + 1);
        end
        active = read_valid[r] && stage_used[i] && stage_slot[2*i +: 2] == 2'(r);
        for (int k = 0; k < 4; k++) begin
          if (active && bank == 2'(k)) begin
            rd_en[k] = 1'b1;
            rd_addr[6*k +: 6] = rd_addr[6*k +: 6] | {source[6:2], beat};
            rd_dest[3*k +: 3] = rd_dest[3*k +: 3] | dest;
          end
        end
      end
    end
  end

  // stage flags, stage s holds the operation decided s edges ago
  logic [6:0] stage_xo;
  logic [7:0] stage_store;
  logic [3:0] stage_mulzero;
  logic [7:0] stage_late;
  logic [5:0] stage_exec;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_xo <= '0;
      stage_store <= '0;
      stage_mulzero <= '0;
      stage_late <= '0;
      stage_exec <= '0;
    end else begin
      stage_xo <= {stage_xo[5:0], go && (head.read_a || head.read_b)};
      stage_store <= {stage_store[6:0], go && head.store};
      stage_mulzero <= {stage_mulzero[2:0], go && head.mulzero};
      stage_late <= {stage_late[6:0], go && head.fma && spare};
      stage_exec <= {stage_exec[4:0], go && (head.fma || head.side)};
    end
  end

  // lane output register: beat 0 on D+5, beat 1 on D+6, addend pair of the disabled lane on D+7
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (stage_xo[2]) begin
        xo_mode[l] = XO_BEAT0;
      end else if (stage_xo[3]) begin
        xo_mode[l] = XO_BEAT1;
      end else if (stage_late[4] && disabled == 2'(l)) begin
        xo_mode[l] = XO_ADDEND;
      end else begin
        xo_mode[l] = XO_NONE;
      end
    end
  end

  assign xo_mulzero = stage_mulzero[2] | stage_mulzero[3];

  // band input registers and store data
  assign load_beat0 = stage_xo[5];
  assign load_beat1 = stage_xo[6];
  assign store_beat0 = stage_store[6];
  assign store_beat1 = stage_store[7];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      load_addend[l] = stage_late[7] && disabled == 2'(l);
    end
  end

  // operations waiting for their permute and slot cycles
  exec_t exec_push;
  exec_t exec_head;
  logic  exec_head_valid;
  logic  exec_pop;

  assign exec_push.fma = head.fma;
  assign exec_push.side = head.side;
  assign exec_push.a_mode = head.a_mode;
  assign exec_push.b_mode = head.b_mode;
  assign exec_push.a_neg = head.a_neg;
  assign exec_push.c_neg = head.c_neg;
  assign exec_push.bypass = bypass;
  assign exec_push.vd = head.vd;
  assign exec_push.mask = head.mask;
  assign exec_push.rm = head.rm;
  assign exec_push.operand = head.operand;
  assign exec_pop = stage_exec[5];

  vpu_issue_fifo #(
    .T(exec_t)
  ) u_exec_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (result_push),
    .push_data (exec_push),
    .pop       (exec_pop),
    .head_valid(exec_head_valid),
    .head      (exec_head),
    .count     ()
  );

  // execute register, cycle c drives the permute selects for D+7+c and the slot commands
  // for the operand registers on X+c
  exec_t       ex;
  logic        ex_valid;
  logic [1:0]  ex_cycle;
  logic [1:0]  ex_final;
  logic [7:0]  ex_mask;
  logic [63:0] ex_operand;
  logic        ex_clk;

  assign ex_final = (ex.fma && spare) ? 2'd2 : 2'd1;
  assign ex_mask = ex.mask;
  assign ex_operand = ex.operand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
      ex_cycle <= 2'd0;
    end else if (exec_pop && exec_head_valid) begin
      ex_valid <= 1'b1;
      ex_cycle <= 2'd0;
    end else if (ex_valid) begin
      ex_valid <= ex_cycle != ex_final;
      ex_cycle <= ex_cycle + 2'd1;
    end
  end

  vpu_clock_gate u_ex_gate (
    .clk      (clk),
    .enable   (exec_pop),
    .scan_en  (scan_en),
    .gated_clk(ex_clk)
  );

  always_ff @(posedge ex_clk) begin
    ex <= exec_head;
  end

  // slot commands and permute selects per lane
  logic third;

  assign third = ex_cycle == 2'd2;
  assign slot_remote = third;
  assign slot_last = ex_valid && ex_cycle == ex_final;
  assign slot_vd = ex.vd;
  assign slot_beat = ex_cycle[0];
  assign slot_rm = ex.rm;
  assign addend_neg = ex.c_neg;
  assign perm_scalar = ex.operand;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic       helper_low;
      logic       helper_high;
      logic [2:0] element;
      logic [2:0] a_element;

      // lane d+1 computes element d and lane d+2 element d+4 of the disabled lane d
      helper_low = spare && 2'(l) == disabled + 2'd1;
      helper_high = spare && 2'(l) == disabled + 2'd2;
      element = third ? {helper_high, disabled} : {ex_cycle[0], 2'(l)};

      slot_fma[l] = ex_valid && ex.fma
                    && (third ? (helper_low || helper_high) : !(spare && disabled == 2'(l)));
      slot_side[l] = ex_valid && ex.side;
      slot_enable[l] = ex_mask[element];
      addend_sel[l] = third ? ADDEND_WI : (ex.bypass ? ADDEND_BYPASS : ADDEND_PIPE);
      perm_valid[l] = slot_fma[l] || slot_side[l];

      unique case (ex.a_mode)
        A_EVEN:    a_element = element & 3'b110;
        A_ODD:     a_element = element | 3'b001;
        A_SHUFFLE: a_element = ex_operand[3*element +: 3];
        default:   a_element = element;
      endcase
      perm_sel_a[l] = ex.a_mode == A_SCALAR ? 9'h100 : 9'd1 << a_element;
      perm_neg_a[l] = ex.a_neg;

      unique case (ex.b_mode)
        B_ONE:   perm_sel_b[l] = 9'h100;
        B_SWAP:  perm_sel_b[l] = 9'd1 << (element ^ 3'b001);
        default: perm_sel_b[l] = 9'd1 << element;
      endcase
      perm_neg_b[l] = ex.b_mode == B_SWAP && !element[0];

      // helpers take the disabled lane's addend pair, the disabled lane its late results
      wi_load[l] = 1'b0;
      wi_source[l] = WI_ADDEND_LOW;
      wi_write[l] = 1'b0;
      if (ex_valid && ex.fma && third && (helper_low || helper_high)) begin
        wi_load[l] = 1'b1;
        wi_source[l] = helper_low ? WI_ADDEND_LOW : WI_ADDEND_HIGH;
      end else if (disabled == 2'(l) && hist_late[SPARE_BEAT0]) begin
        wi_load[l] = 1'b1;
        wi_source[l] = WI_RESULT_NEXT;
        wi_write[l] = hist_spare_mask[SPARE_BEAT0][0];
      end else if (disabled == 2'(l) && hist_late[SPARE_BEAT1]) begin
        wi_load[l] = 1'b1;
        wi_source[l] = WI_RESULT_FAR;
        wi_write[l] = hist_spare_mask[SPARE_BEAT1][1];
      end
    end
  end

  assign wi_vd = hist_late[SPARE_BEAT0] ? hist_vd[SPARE_BEAT0] : hist_vd[SPARE_BEAT1];
  assign wi_beat = !hist_late[SPARE_BEAT0];

  assign idle = ~|read_valid & ~|stage_xo & ~|stage_store & ~|stage_late & ~|stage_exec & ~ex_valid;

endmodule
