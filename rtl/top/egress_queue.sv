module egress_queue #(
  parameter int RUN_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        fo_valid,
  output logic        fo_ready,
  input  logic [63:0] fo_data,
  input  logic        fo_sop,
  input  logic        fo_eop,
  input  logic [1:0]  fo_dw_en,
  input  logic        fo_ide,
  input  logic        fo_abort,
  input  logic        fo_hdr,
  output logic [9:0]  eg_backlog,

  output logic        ll_valid,
  input  logic        ll_ready,
  output logic [63:0] ll_data,
  output logic        ll_sop,
  output logic        ll_eop,
  output logic [1:0]  ll_dw_en,
  output logic        ll_ide,
  output logic        ll_abort
);

  localparam int HEADER_DEPTH = 256;
  localparam int PAYLOAD_DEPTH = 512;
  localparam int SLOTS = 4;
  localparam int RUN_BITS = $clog2(RUN_DEPTH);

  typedef struct packed {
    logic       sop;
    logic       eop;
    logic [1:0] dw_en;
    logic       ide;
    logic       abort;
  } side_t;

  typedef struct packed {
    logic [63:0] data;
    side_t       side;
  } beat_t;

  // a run is a stretch of spilled beats of one queue within one TLP
  typedef struct packed {
    logic hdr;
    logic sop;
    logic ide;
    logic eop;
    logic single;
    logic abort;
  } run_flags_t;

  typedef struct packed {
    logic [9:0] length;
    run_flags_t flags;
  } run_t;

  // input stage and its skid register
  logic  in_valid;
  logic  in_hdr;
  beat_t in_beat;
  logic  skid_valid;
  logic  skid_hdr;
  beat_t skid_beat;
  logic  accept;
  beat_t fo_beat;

  // queue pointers and unread counts
  logic [7:0] header_write;
  logic [7:0] header_read;
  logic [8:0] header_count;
  logic [8:0] payload_write;
  logic [8:0] payload_read;
  logic [9:0] payload_count;

  // runs: the one being drained, the newest, and those waiting between
  logic                head_valid;
  run_flags_t          head;
  logic [9:0]          head_unread;
  logic                head_left;
  logic                head_first;
  run_t                tail;
  logic                tail_pending;
  logic [RUN_BITS-1:0] tail_index;
  run_t                pending [RUN_DEPTH];
  logic [RUN_BITS-1:0] pending_head;
  logic [RUN_BITS-1:0] pending_next;
  logic [RUN_BITS:0]   pending_count;
  logic [RUN_BITS:0]   run_count;

  // drain slots, reserved at read issue and filled two cycles later
  beat_t      slot_beat   [SLOTS];
  logic       slot_filled [SLOTS];
  logic [1:0] slot_alloc;
  logic [1:0] slot_take;
  logic [2:0] slot_count;

  // read pipeline
  logic       pipe1_valid;
  logic       pipe1_hdr;
  logic [1:0] pipe1_slot;
  side_t      pipe1_side;
  logic       pipe2_valid;
  logic       pipe2_hdr;
  logic [1:0] pipe2_slot;
  side_t      pipe2_side;

  logic [63:0] header_rdata;
  logic [63:0] payload_rdata;

  // drain decision
  logic  queues_empty;
  logic  slot_free;
  logic  head_last;
  logic  head_closed;
  logic  head_pop;
  logic  read_go;
  side_t read_side;

  assign run_count = pending_count + head_valid;
  assign queues_empty = (header_count == 0) && (payload_count == 0);
  assign slot_free = slot_count < SLOTS;
  assign head_last = head_unread == 10'd1;
  assign head_closed = head.eop || (pending_count != 0);
  assign read_go = head_left && slot_free;
  assign head_pop = head_valid && head_closed && ((read_go && head_last) || !head_left);

  always_comb begin
    read_side.sop = head.sop && head_first;
    read_side.eop = head.eop && head_last;
    read_side.dw_en = (read_side.eop && head.single) ? 2'b01 : 2'b11;
    read_side.ide = read_side.sop && head.ide;
    read_side.abort = read_side.eop && head.abort;
  end

  // input stage routing
  logic direct_ok;
  logic in_space;
  logic in_extend;
  logic write_ok;
  logic write_go;
  logic run_alloc;
  logic out_load;
  logic slot_pop;
  logic in_to_out;
  logic in_to_slot;
  logic in_moves;
  logic bypass;
  logic bypassed;

  // beats bypass the queues only when nothing is spilled, to keep order
  assign direct_ok = queues_empty && slot_free;
  assign in_space = in_hdr ? (header_count < HEADER_DEPTH) : (payload_count < PAYLOAD_DEPTH);
  assign in_extend = (run_count != 0) && !tail.flags.eop && (tail.flags.hdr == in_hdr);
  assign write_ok = !direct_ok && in_space && !(read_go && (head.hdr == in_hdr)) && (in_extend || (run_count < RUN_DEPTH));
  assign write_go = in_valid && write_ok;
  assign run_alloc = write_go && !in_extend;

  assign out_load = !ll_valid || ll_ready;
  assign slot_pop = out_load && (slot_count != 0) && slot_filled[slot_take];
  assign in_to_out = in_valid && direct_ok && (slot_count == 0) && out_load;
  assign in_to_slot = in_valid && direct_ok && !in_to_out;

  assign in_moves = in_valid && (direct_ok || write_ok);

  // input stage
  assign accept = fo_valid && fo_ready;

  // with nothing ahead of it, an accepted beat goes straight to the output
  // register and the input stage stays empty
  assign bypass = accept && !in_valid && direct_ok && (slot_count == 0) && out_load;

  always_comb begin
    fo_beat.data = fo_data;
    fo_beat.side.sop = fo_sop;
    fo_beat.side.eop = fo_eop;
    fo_beat.side.dw_en = fo_dw_en;
    fo_beat.side.ide = fo_ide && fo_sop;
    fo_beat.side.abort = fo_abort && fo_eop;
  end

  // fo_ready is a register, so the framer sees no path from this logic; the
  // skid register takes the beat accepted while the input stage is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      fo_ready <= 1'b0;
      bypassed <= 1'b0;
    end else begin
      bypassed <= bypass;
      if (!in_valid || in_moves) begin
        in_valid <= skid_valid || (accept && !bypass);
        skid_valid <= 1'b0;
        fo_ready <= 1'b1;
      end else begin
        skid_valid <= skid_valid || accept;
        fo_ready <= !(skid_valid || accept);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!in_valid || in_moves) begin
      if (skid_valid) begin
        in_hdr <= skid_hdr;
        in_beat <= skid_beat;
      end else if (accept) begin
        in_hdr <= fo_hdr;
        in_beat <= fo_beat;
      end
    end else if (accept) begin
      skid_hdr <= fo_hdr;
      skid_beat <= fo_beat;
    end
  end

  // memories
  sram_256x64 header_queue (
    .clk   (clk),
    .req   ((read_go && head.hdr) || (write_go && in_hdr)),
    .we    (write_go && in_hdr),
    .addr  ((read_go && head.hdr) ? header_read : header_write),
    .wdata (in_beat.data),
    .rdata (header_rdata)
  );

  sram_512x64 payload_queue (
    .clk   (clk),
    .req   ((read_go && !head.hdr) || (write_go && !in_hdr)),
    .we    (write_go && !in_hdr),
    .addr  ((read_go && !head.hdr) ? payload_read : payload_write),
    .wdata (in_beat.data),
    .rdata (payload_rdata)
  );

  // pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_write <= '0;
      header_read <= '0;
      header_count <= '0;
      payload_write <= '0;
      payload_read <= '0;
      payload_count <= '0;
    end else begin
      if (write_go && in_hdr) begin
        header_write <= header_write + 1'b1;
      end
      if (read_go && head.hdr) begin
        header_read <= header_read + 1'b1;
      end
      header_count <= header_count + (write_go && in_hdr) - (read_go && head.hdr);

      if (write_go && !in_hdr) begin
        payload_write <= payload_write + 1'b1;
      end
      if (read_go && !head.hdr) begin
        payload_read <= payload_read + 1'b1;
      end
      payload_count <= payload_count + (write_go && !in_hdr) - (read_go && !head.hdr);
    end
  end

  // run list
  run_t new_run;
  run_t grown_tail;
  logic head_drop;
  logic head_extend;
  logic pending_extend;
  logic pending_pop;
  logic pending_push;
  logic head_load_new;
  run_t head_next;

  always_comb begin
    new_run.length = 10'd1;
    new_run.flags.hdr = in_hdr;
    new_run.flags.sop = in_beat.side.sop;
    new_run.flags.ide = in_beat.side.ide;
    new_run.flags.eop = in_beat.side.eop;
    new_run.flags.single = in_beat.side.dw_en == 2'b01;
    new_run.flags.abort = in_beat.side.abort;

    grown_tail = tail;
    grown_tail.length = tail.length + 1'b1;
    grown_tail.flags.eop = in_beat.side.eop;
    grown_tail.flags.single = in_beat.side.dw_en == 2'b01;
    grown_tail.flags.abort = in_beat.side.abort;
  end

  // once the queues are empty the head run is fully read and can go. after a
  // bypass it goes a cycle later, from a register, to keep fo_valid off the
  // run list; nothing can be spilled in that cycle, since the queues and the
  // drain slots are still empty
  assign head_drop = head_pop || ((in_valid || bypassed) && direct_ok && head_valid);
  assign head_extend = write_go && in_extend && (pending_count == 0);
  assign pending_extend = write_go && in_extend && (pending_count != 0);
  assign pending_pop = head_drop && (pending_count != 0);
  assign head_load_new = run_alloc && (!head_valid || (head_drop && pending_count == 0));
  assign pending_push = run_alloc && !head_load_new;

  // head_extend comes late from the input stage, so both counts are formed
  // and kept, and it only selects
  logic [9:0] unread_next;
  (* keep *) logic [9:0] unread_grown;
  (* keep *) logic [9:0] unread_kept;

  assign unread_grown = head_unread + 10'd1 - 10'(read_go);
  assign unread_kept = head_unread - 10'(read_go);

  always_comb begin
    if (head_load_new) begin
      unread_next = 10'd1;
    end else if (pending_pop) begin
      unread_next = head_next.length;
    end else if (head_drop) begin
      unread_next = '0;
    end else if (head_extend) begin
      unread_next = unread_grown;
    end else begin
      unread_next = unread_kept;
    end
  end

  // the front of the pending list is the tail itself when only one waits
  always_comb begin
    if (pending_count == 1) begin
      head_next = pending_extend ? grown_tail : tail;
    end else begin
      head_next = pending[pending_head];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_unread <= '0;
      head_left <= 1'b0;
      head_first <= 1'b0;
      pending_head <= '0;
      pending_next <= '0;
      pending_count <= '0;
      tail_pending <= 1'b0;
      tail_index <= '0;
    end else begin
      head_unread <= unread_next;
      head_left <= unread_next != 0;
      if (head_load_new || pending_pop) begin
        head_valid <= 1'b1;
        head_first <= 1'b1;
      end else if (head_drop) begin
        head_valid <= 1'b0;
      end else if (read_go) begin
        head_first <= 1'b0;
      end

      if (pending_push) begin
        pending_next <= pending_next + 1'b1;
      end
      if (pending_pop) begin
        pending_head <= pending_head + 1'b1;
      end
      pending_count <= pending_count + pending_push - pending_pop;

      if (pending_push) begin
        tail_pending <= 1'b1;
        tail_index <= pending_next;
      end else if (head_load_new || (pending_pop && pending_count == 1)) begin
        tail_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load_new) begin
      head <= new_run.flags;
    end else if (pending_pop) begin
      head <= head_next.flags;
    end else if (head_extend) begin
      head <= grown_tail.flags;
    end

    if (run_alloc) begin
      tail <= new_run;
    end else if (write_go) begin
      tail <= grown_tail;
    end
  end

  // the list copies the tail a cycle late, from registers only; the entry
  // is read only after a newer run has been pushed behind it. each entry
  // takes its clock through a gate of its own, so that no bit holds through
  // a mux
  for (genvar e = 0; e < RUN_DEPTH; e++) begin : run
    logic run_clk;
    run_t value;

    clock_gate gate (
      .clk         (clk),
      .enable      (tail_pending && tail_index == RUN_BITS'(e)),
      .test_enable (test_mode),
      .gated_clk   (run_clk)
    );

    always_ff @(posedge run_clk) begin
      value <= tail;
    end

    assign pending[e] = value;
  end

  // read pipeline, matching the wrappers' two-cycle read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
    end else begin
      pipe1_valid <= read_go;
      pipe2_valid <= pipe1_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe1_hdr <= head.hdr;
    pipe1_slot <= slot_alloc;
    pipe1_side <= read_side;
    pipe2_hdr <= pipe1_hdr;
    pipe2_slot <= pipe1_slot;
    pipe2_side <= pipe1_side;
  end

  // drain slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_alloc <= '0;
      slot_take <= '0;
      slot_count <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_filled[i] <= 1'b0;
      end
    end else begin
      if (read_go || in_to_slot) begin
        slot_alloc <= slot_alloc + 1'b1;
      end
      if (slot_pop) begin
        slot_take <= slot_take + 1'b1;
        slot_filled[slot_take] <= 1'b0;
      end
      slot_count <= slot_count + (read_go || in_to_slot) - slot_pop;

      if (in_to_slot) begin
        slot_filled[slot_alloc] <= 1'b1;
      end
      if (pipe2_valid) begin
        slot_filled[pipe2_slot] <= 1'b1;
      end
    end
  end

  // the beat is written whether or not the output takes it, to keep ll_ready
  // off the data enables; the slot counts only once allocated
  always_ff @(posedge clk) begin
    if (in_valid && direct_ok) begin
      slot_beat[slot_alloc] <= in_beat;
    end
    if (pipe2_valid) begin
      slot_beat[pipe2_slot] <= {pipe2_hdr ? header_rdata : payload_rdata, pipe2_side};
    end
  end

  // output stage
  beat_t out_next;

  always_comb begin
    if (slot_count != 0) begin
      out_next = slot_beat[slot_take];
    end else if (in_valid) begin
      out_next = in_beat;
    end else begin
      out_next = fo_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ll_valid <= 1'b0;
      ll_data <= '0;
      ll_sop <= 1'b0;
      ll_eop <= 1'b0;
      ll_dw_en <= '0;
      ll_ide <= 1'b0;
      ll_abort <= 1'b0;
    end else if (out_load) begin
      ll_valid <= slot_pop || in_to_out || bypass;
      if (slot_pop || in_to_out || bypass) begin
        {ll_data, ll_sop, ll_eop, ll_dw_en, ll_ide, ll_abort} <= out_next;
      end else begin
        {ll_sop, ll_eop, ll_dw_en, ll_ide, ll_abort} <= '0;
      end
    end
  end

  // backlog, with a second register one lower, so that the late ll_ready
  // only selects between sums made from registers. a beat is counted a cycle
  // after it is taken, since fo_valid may come late from the tag; it cannot
  // leave on ll_ before that cycle
  logic [9:0] backlog_less;
  logic       sent;
  logic       accepted;

  assign sent = ll_valid && ll_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      eg_backlog <= '0;
      backlog_less <= '1;
    end else if (sent) begin
      accepted <= accept;
      eg_backlog <= accepted ? eg_backlog : backlog_less;
      backlog_less <= accepted ? backlog_less : backlog_less - 1'b1;
    end else begin
      accepted <= accept;
      eg_backlog <= accepted ? eg_backlog + 1'b1 : eg_backlog;
      backlog_less <= accepted ? eg_backlog : backlog_less;
    end
  end

endmodule
