module ks_window #(
  parameter int LIVE_DEPTH = 10
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start,
  input  logic [3:0]    start_sub,
  input  logic [4:0]    start_slot,
  input  logic [95:0]   start_iv,
  input  logic          start_match,
  input  logic [3:0]    start_injected,
  input  logic [3:0]    start_written,
  input  logic [3:0]    start_generation,
  input  logic [127:0]  start_head,
  input  logic [127:0]  start_second,
  input  logic          finish,
  input  logic          invalidate,
  input  logic [4:0]    invalidate_slot,
  input  logic          ghash_tag,

  input  logic          gh_valid,
  input  logic [63:0]   gh_data,
  input  logic [1:0]    gh_dw_en,
  input  logic [1:0]    gh_ciph,
  input  logic          gh_tlp_end,
  input  logic          gh_win_end,
  input  logic          gh_spec,
  input  logic          gh_resolve,
  input  logic          gh_close,

  output logic          candidate_valid,
  output logic [2:0]    candidate_kind,
  output logic [9:0]    candidate_index,
  output logic          candidate_early,
  output logic [4:0]    candidate_slot,
  output logic [95:0]   candidate_iv,
  input  logic          candidate_grant,

  output logic          window_open,
  output logic [3:0]    window_sub,
  output logic [3:0]    window_stored_blocks,
  output logic [4:0]    window_words_read,
  output logic [11:0]   pair_hold,
  output logic          window_unsettled,

  output logic          open_read_valid,
  output logic [3:0]    open_read_bank,
  output logic [5:0]    open_read_row,
  input  logic          open_read_grant,
  input  logic          open_return_valid,
  input  logic [63:0]   open_return_data,

  output logic [1:0]    pair_read_valid,
  output logic [7:0]    pair_read_bank,
  output logic [4:0]    pair_read_pair,
  output logic [1:0]    pair_read_index,
  input  logic [1:0]    pair_read_grant,
  input  logic [1:0]    pair_return_valid,
  input  logic [127:0]  pair_return_data,

  input  logic          exit_valid,
  input  logic [20:0]   exit_meta,
  input  logic [127:0]  exit_block,
  input  logic [3:0]    soon_valid,
  input  logic [83:0]   soon_meta,

  output logic          rotator_flush,
  output logic          rotator_head_valid,
  output logic [127:0]  rotator_head_block,
  output logic          rotator_second_valid,
  output logic [127:0]  rotator_second_block,
  output logic [4:0]    rotator_stored_words,
  output logic          rotator_word_push,
  output logic [63:0]   rotator_word_data,
  output logic          rotator_word_coming,
  output logic          rotator_block_push,
  output logic [127:0]  rotator_block_data,
  output logic [1:0]    rotator_block_due,
  input  logic          rotator_block_pop,
  input  logic [2:0]    rotator_word_count,

  output logic          win_load,
  output logic [127:0]  win_h,
  output logic          win_ekj0_load,
  output logic [127:0]  win_ekj0,

  output logic          busy
);

  localparam int COUNT_WIDTH = $clog2(LIVE_DEPTH + 1);
  localparam int WORD_DEPTH  = 7;
  localparam int START_DEPTH = 3;
  localparam int RING_DELAY  = 17;
  localparam int JOIN_WORDS  = 40;

  localparam logic [2:0] KIND_WINDOW      = 3'd1;
  localparam logic [2:0] KIND_WINDOW_H    = 3'd2;
  localparam logic [2:0] KIND_WINDOW_EKJ0 = 3'd3;
  localparam logic [2:0] KIND_PREP_EKJ0   = 3'd5;
  localparam logic [2:0] KIND_PREP_OPEN   = 3'd6;

  // keystream needed, from the prefix and Length of each TLP seen on the GHASH
  // input. a speculative prefix counts its PCRC DW at once, so that the block
  // holding it is asked for early, and a resolution that keeps the window open
  // takes it back
  logic [1:0]  header_position;
  logic        closing;
  logic [13:0] need_words;
  logic [1:0]  gh_windows;
  logic [1:0]  ks_windows;
  logic        header_seen;
  logic        header_parsed;
  logic        joined;
  logic        definite;
  logic        final_need;

  logic [1:0]  position_next;
  logic        closing_next;
  logic        definite_next;
  logic [13:0] need_next;
  logic [1:0]  header_lane;
  logic [31:0] header_dw0;
  logic        header_closing;
  logic [13:0] header_need;

  always_comb begin
    position_next = header_position;
    closing_next  = closing;
    definite_next = definite;
    header_lane   = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (gh_valid && gh_dw_en[lane] && !gh_ciph[lane]) begin
        if (position_next == 2'd0) begin
          closing_next  = gh_data[32*lane+23] || gh_spec;
          definite_next = gh_data[32*lane+23] && !gh_spec;
        end else if (position_next == 2'd1) begin
          header_lane[lane] = 1'b1;
        end
        if (position_next != 2'd2) begin
          position_next = position_next + 2'd1;
        end
      end
    end
    if (gh_valid && gh_tlp_end) begin
      position_next = 2'd0;
    end
  end

  // a beat holds at most one header DW0, so its Length is picked before the one addition
  assign header_dw0     = header_lane[1] ? gh_data[63:32] : gh_data[31:0];
  assign header_closing = header_lane[1] ? closing_next : closing;
  assign header_need    = (header_dw0[30] ? ((header_dw0[9:0] == 10'd0) ? 14'd1024 : 14'(header_dw0[9:0])) : 14'd0)
                        + 14'(header_closing);
  assign need_next      = need_words + ((header_lane != 2'b00) ? header_need : 14'd0)
                        - 14'(gh_resolve && !gh_close);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_position <= '0;
      closing         <= 1'b0;
      definite        <= 1'b0;
      final_need      <= 1'b0;
      need_words      <= '0;
      gh_windows      <= '0;
    end else begin
      header_position <= position_next;
      closing         <= closing_next;
      definite        <= definite_next;
      // the window's need is final once the header of a TLP that surely
      // closes it has been read, or a speculative prefix resolves to close
      if ((header_lane != 2'b00 && (header_lane[1] ? definite_next : definite)) || (gh_resolve && gh_close)) begin
        final_need <= 1'b1;
      end
      need_words      <= need_next;
      if (gh_valid && gh_win_end) begin
        need_words <= '0;
        final_need <= 1'b0;
        gh_windows <= gh_windows + 2'd1;
      end
    end
  end

  // once a TLP of the window is known not to close it, from its prefix or its
  // resolution, a further TLP is certain to join, and keystream is made
  // JOIN_WORDS beyond the need, so that a long TLP joining late finds its
  // blocks out of the ring when the words before it run out. this follows
  // the need a cycle or two later, from registers
  logic [13:0] reach_words;
  logic        reach_joined;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_seen   <= 1'b0;
      header_parsed <= 1'b0;
      joined        <= 1'b0;
      reach_words   <= '0;
      reach_joined  <= 1'b0;
    end else begin
      header_parsed <= header_lane != 2'b00;
      reach_words   <= need_words + (joined ? 14'(JOIN_WORDS) : 14'd0);
      reach_joined  <= joined;
      if (gh_valid && gh_win_end) begin
        header_seen  <= 1'b0;
        joined       <= 1'b0;
        reach_words  <= '0;
        reach_joined <= 1'b0;
      end else begin
        if (header_lane != 2'b00) begin
          header_seen <= 1'b1;
        end
        if (gh_resolve) begin
          joined <= !gh_close;
        end else if (header_parsed) begin
          joined <= !closing;
        end
      end
    end
  end

  // window state
  logic                   open;
  logic [3:0]             sub;
  logic [4:0]             slot;
  logic [95:0]            iv;
  logic                   matched;
  logic [3:0]             stored;
  logic [3:0]             forward_generation;
  logic [9:0]             next_index;
  logic [COUNT_WIDTH-1:0] allocated;
  logic                   h_due;
  logic                   ekj0_due;
  logic [4:0]             words_read;
  logic                   epoch;
  logic                   early_granted;

  // a window may issue in the cycle its start arrives
  logic                   current_open;
  logic [3:0]             current_sub;
  logic [4:0]             current_slot;
  logic [95:0]            current_iv;
  logic                   current_matched;
  logic [3:0]             current_stored;
  logic [9:0]             current_next;
  logic [COUNT_WIDTH-1:0] current_allocated;
  logic                   current_h_due;
  logic                   current_ekj0_due;
  logic [4:0]             current_words_read;
  logic [13:0]            current_need;
  logic [13:0]            current_reach;
  logic                   current_seen;
  logic                   current_final;
  logic                   current_early;

  always_comb begin
    if (start) begin
      current_open       = 1'b1;
      current_sub        = start_sub;
      current_slot       = start_slot;
      current_iv         = start_iv;
      current_matched    = start_match;
      current_stored     = start_match ? start_written : 4'd0;
      current_next       = start_match ? 10'(start_injected) : 10'd0;
      current_allocated  = start_match ? COUNT_WIDTH'(start_injected - start_written) : '0;
      current_h_due      = !start_match;
      current_ekj0_due   = !start_match;
      current_words_read = (start_match && start_written >= 4'd2) ? 5'd4 : ((start_match && start_written != 4'd0) ? 5'd2 : 5'd0);
      current_need       = (gh_windows == ks_windows) ? need_words : 14'd0;
      current_reach      = (gh_windows == ks_windows) ? reach_words : 14'd0;
      current_seen       = (gh_windows == ks_windows) && header_seen;
      current_final      = (gh_windows == ks_windows) && final_need;
      current_early      = 1'b0;
    end else begin
      current_open       = open && !finish;
      current_sub        = sub;
      current_slot       = slot;
      current_iv         = iv;
      current_matched    = matched;
      current_stored     = stored;
      current_next       = next_index;
      current_allocated  = allocated;
      current_h_due      = h_due;
      current_ekj0_due   = ekj0_due;
      current_words_read = words_read;
      current_need       = (gh_windows == ks_windows - 2'd1) ? need_words : 14'd0;
      current_reach      = (gh_windows == ks_windows - 2'd1) ? reach_words : 14'd0;
      current_seen       = (gh_windows == ks_windows - 2'd1) && header_seen;
      current_final      = (gh_windows == ks_windows - 2'd1) && final_need;
      current_early      = early_granted;
    end
  end

  // the closing TLP's last block, which holds the PCRC's keystream, is
  // granted before the block ahead of it, so that the end beat, which needs
  // both, waits no longer than the beat before it. it is held on its way
  // out of the ring and follows the block ahead of it into the rotator
  logic [9:0] last_index;
  logic       swap_now;

  assign last_index = 10'((current_need - 14'd1) >> 2);
  assign swap_now   = current_final && current_need != 14'd0 && !current_early
                   && current_next + 10'd1 == last_index;

  // two blocks past the opening are made before the first header shows the
  // need, so the second is out of the ring when the opening words run out
  logic wanted;

  assign wanted = (current_matched && current_next < 10'd8)
               || (!current_seen && current_next == (current_matched ? 10'd8 : 10'd0))
               || (!current_seen && current_next == (current_matched ? 10'd9 : 10'd1))
               || {current_next, 2'b00} < 12'(current_need)
               || {current_next, 2'b00} < 12'(current_reach);

  always_comb begin
    candidate_valid = 1'b0;
    candidate_kind  = KIND_WINDOW;
    candidate_index = swap_now ? last_index : current_next;
    if (current_open && current_h_due) begin
      candidate_valid = 1'b1;
      candidate_kind  = KIND_WINDOW_H;
    end else if (current_open && current_ekj0_due) begin
      candidate_valid = 1'b1;
      candidate_kind  = KIND_WINDOW_EKJ0;
    end else if (current_open && current_allocated < COUNT_WIDTH'(LIVE_DEPTH) && wanted) begin
      candidate_valid = 1'b1;
    end
  end

  assign candidate_early = swap_now;
  assign candidate_slot = current_slot;
  assign candidate_iv   = current_iv;

  // opening store reads. room for one more word is decided a cycle ahead from
  // the queued and granted words, leaving pops out, so no queue count reaches
  // the bank address in the cycle of the read
  logic [1:0] read_pending;
  logic [1:0] read_epoch;
  logic [3:0] words_held;
  logic       read_room;

  assign words_held = 4'(rotator_word_count)
                    + 4'(read_pending[0] && read_epoch[0] == epoch)
                    + 4'(read_pending[1] && read_epoch[1] == epoch)
                    + 4'(open_read_grant);

  assign open_read_valid = current_open && current_words_read < {current_stored, 1'b0} && (start || read_room);
  assign open_read_bank  = current_sub;
  assign open_read_row   = 6'd48 + 6'(current_words_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_epoch   <= '0;
      read_room    <= 1'b0;
    end else begin
      read_pending <= {read_pending[0], open_read_grant};
      read_epoch   <= {read_epoch[0], start ? !epoch : epoch};
      read_room    <= start || words_held < 4'(WORD_DEPTH);
    end
  end

  assign rotator_flush        = start || finish;
  assign rotator_head_valid   = start && start_match && start_written != 4'd0;
  assign rotator_head_block   = start_head;
  assign rotator_second_valid = start && start_match && start_written >= 4'd2;
  assign rotator_second_block = start_second;
  assign rotator_stored_words = rotator_second_valid ? {start_written - 4'd2, 1'b0} : 5'd0;
  assign rotator_word_push    = open_return_valid && open && read_epoch[1] == epoch;
  assign rotator_word_data    = open_return_data;
  assign rotator_word_coming  = open_read_grant;

  // blocks from the ring, including the opening blocks still in flight
  logic [2:0] exit_kind;
  logic [3:0] exit_sub;
  logic [3:0] exit_generation;

  assign exit_kind          = exit_meta[2:0];
  assign exit_sub           = exit_meta[6:3];
  assign exit_generation    = exit_meta[10:7];
  // the early last block (generation bit 0 set) waits in tail_block until
  // the block ahead of it has left, and is pushed in the cycle after
  logic         exit_early;
  logic         tail_valid;
  logic         tail_due;
  logic [127:0] tail_block;

  assign exit_early         = exit_valid && exit_kind == KIND_WINDOW && exit_meta[7];
  assign rotator_block_push = open && !finish
                            && (tail_due
                                || (exit_valid && exit_kind == KIND_WINDOW && !exit_meta[7])
                                || (exit_valid && matched && exit_kind == KIND_PREP_OPEN && exit_sub == sub
                                    && exit_generation == forward_generation));
  assign rotator_block_data = tail_due ? tail_block : exit_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_due   <= 1'b0;
    end else if (start || finish) begin
      tail_valid <= 1'b0;
      tail_due   <= 1'b0;
    end else begin
      tail_due <= tail_valid && exit_valid && exit_kind == KIND_WINDOW && !exit_meta[7];
      if (exit_early) begin
        tail_valid <= 1'b1;
      end else if (tail_due) begin
        tail_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exit_early) begin
      tail_block <= exit_block;
    end
  end

  // blocks of the window that leave the ring in this cycle or the next three
  // are counted, a window block from its grant and an opening block still in
  // flight from its place in the ring, a cycle ahead so that the count starts
  // from registers. grants are two cycles apart at least, so at most two are due
  logic [RING_DELAY:1] ring_blocks;
  logic [RING_DELAY+1:1] ring_tail;
  logic [3:0]          forward_match;
  logic [3:0]          forward_due;
  logic [3:0]          match_generation;
  logic [2:0]          due_count;

  assign match_generation = start ? start_generation : forward_generation;

  always_comb begin
    for (int ahead = 0; ahead < 4; ahead++) begin
      forward_match[ahead] = soon_valid[ahead] && current_matched
                           && soon_meta[21*ahead +: 3] == KIND_PREP_OPEN
                           && soon_meta[21*ahead+3 +: 4] == current_sub
                           && soon_meta[21*ahead+7 +: 4] == match_generation;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_due <= '0;
    end else begin
      forward_due <= forward_match;
    end
  end

  always_comb begin
    due_count = 3'(ring_blocks[RING_DELAY]) + 3'(ring_blocks[RING_DELAY-1]) + 3'(ring_blocks[RING_DELAY-2])
              + 3'(ring_blocks[RING_DELAY-3])
              + 3'(ring_tail[RING_DELAY+1]) + 3'(ring_tail[RING_DELAY]) + 3'(ring_tail[RING_DELAY-1])
              + 3'(ring_tail[RING_DELAY-2])
              + 3'(forward_due[0]) + 3'(forward_due[1]) + 3'(forward_due[2]) + 3'(forward_due[3]);
  end

  assign rotator_block_due = (open && !finish) ? 2'(due_count) : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_blocks <= '0;
      ring_tail   <= '0;
    end else if (finish) begin
      ring_blocks <= '0;
      ring_tail   <= '0;
    end else begin
      // the early block is counted with the block granted after it, as
      // leaving the ring a cycle after that block
      ring_blocks <= {ring_blocks[RING_DELAY-1:1], candidate_grant && candidate_kind == KIND_WINDOW && !swap_now};
      ring_tail   <= {ring_tail[RING_DELAY:1], candidate_grant && candidate_kind == KIND_WINDOW && current_early};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && open && !finish) begin
      assert (ring_blocks[RING_DELAY] == (exit_valid && exit_kind == KIND_WINDOW && !exit_meta[7]));
      assert (ring_tail[RING_DELAY+1] == tail_due);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open               <= 1'b0;
      sub                <= '0;
      slot               <= '0;
      iv                 <= '0;
      matched            <= 1'b0;
      stored             <= '0;
      forward_generation <= '0;
      next_index         <= '0;
      allocated          <= '0;
      h_due              <= 1'b0;
      ekj0_due           <= 1'b0;
      words_read         <= '0;
      epoch              <= 1'b0;
      ks_windows         <= '0;
      early_granted      <= 1'b0;
    end else begin
      early_granted <= current_early;
      open       <= current_open;
      sub        <= current_sub;
      slot       <= current_slot;
      iv         <= current_iv;
      matched    <= current_matched;
      stored     <= current_stored;
      next_index <= current_next;
      h_due      <= current_h_due;
      ekj0_due   <= current_ekj0_due;
      words_read <= current_words_read + 5'(open_read_grant);
      allocated  <= current_allocated + COUNT_WIDTH'(candidate_grant && candidate_kind == KIND_WINDOW)
                                      - COUNT_WIDTH'(rotator_block_pop && !start);
      if (candidate_grant) begin
        if (candidate_kind == KIND_WINDOW_H) begin
          h_due <= 1'b0;
        end else if (candidate_kind == KIND_WINDOW_EKJ0) begin
          ekj0_due <= 1'b0;
        end else if (swap_now) begin
          early_granted <= 1'b1;
        end else begin
          next_index    <= current_next + (current_early ? 10'd2 : 10'd1);
          early_granted <= 1'b0;
        end
      end
      if (start) begin
        forward_generation <= start_generation;
        epoch              <= !epoch;
        ks_windows         <= ks_windows + 2'd1;
      end
    end
  end

  assign window_open          = open;
  assign window_sub           = sub;
  assign window_stored_blocks = stored;
  assign window_words_read    = words_read;

  // preps wait until the open window's need is final or carried ahead by
  // the reach, for at most SETTLE_CYCLES after its start. the blocks that the
  // window asks for then would otherwise find all four ring entries held by
  // prep blocks granted meanwhile, and its last block could wait 9 cycles
  localparam int SETTLE_CYCLES = 15;

  logic [3:0] settle_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_left <= '0;
    end else if (start) begin
      settle_left <= 4'(SETTLE_CYCLES);
    end else if (settle_left != 4'd0) begin
      settle_left <= settle_left - 4'd1;
    end
  end

  assign window_unsettled = open && !finish && settle_left != 4'd0 && gh_windows == ks_windows - 2'd1
                          && !final_need && !reach_joined;

  // H and E_K(J0) for GHASH, read from the store or made in the ring. the
  // halves of each lie in two banks and are read on their own, H first, since
  // GHASH can't step before H is in. the first reads go out with the start
  logic         pair_busy;
  logic [3:0]   pair_sub;
  logic [4:0]   pair_slot;
  logic         pair_from_ring;
  logic [1:0]   pair_issued [2];
  logic [3:0]   pair_have;
  logic [1:0]   pair_word [2];
  logic [1:0]   queued_count;
  logic [3:0]   queued_sub [START_DEPTH];
  logic [4:0]   queued_slot [START_DEPTH];
  logic         queued_from_ring [START_DEPTH];
  logic         queued_valid;
  logic         enqueue;
  logic         pair_done;
  logic         pair_free;
  logic         take_queued;
  logic         session_start;
  logic         session_busy;
  logic [3:0]   session_sub;
  logic [4:0]   session_slot;
  logic         session_from_ring;
  logic [1:0]   session_issued [2];

  // the latest E_K(J0) out of the ring is kept for a few cycles. a window that
  // starts while it still waits for its bank write takes it from here with its
  // H, instead of reading it after the write
  logic         held_valid;
  logic [3:0]   held_sub;
  logic [3:0]   held_generation;
  logic [2:0]   held_age;
  logic [95:0]  held_ekj0;
  logic         session_held;
  logic         pair_held;
  logic         held_now;
  logic [95:0]  pair_ekj0;

  assign session_held = session_start && start_match && held_valid && held_sub == start_sub
                      && held_generation == start_generation;
  assign held_now     = session_start ? session_held : (!take_queued && pair_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid      <= 1'b0;
      held_sub        <= '0;
      held_generation <= '0;
      held_age        <= '0;
    end else if (exit_valid && exit_kind == KIND_PREP_EKJ0) begin
      held_valid      <= 1'b1;
      held_sub        <= exit_sub;
      held_generation <= exit_generation;
      held_age        <= '0;
    end else begin
      held_age <= held_age + 3'd1;
      if (held_age == 3'd7) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exit_valid && exit_kind == KIND_PREP_EKJ0) begin
      held_ekj0 <= exit_block[127:32];
    end
    if (session_start) begin
      pair_ekj0 <= held_ekj0;
    end
  end

  // GHASH queues two windows, counted here from their loads to their tags
  logic [1:0]   ghash_windows;
  logic         ghash_room;

  assign ghash_room = ghash_windows != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ghash_windows <= '0;
    end else begin
      ghash_windows <= ghash_windows + 2'(win_load) - 2'(ghash_tag);
    end
  end

  // H of the last two slots loaded, so that a window on one of them loads H
  // in the cycle its session begins. a key load drops its slot's entry
  logic         cache_valid [2];
  logic [4:0]   cache_slot  [2];
  logic [127:0] cache_h     [2];
  logic         cache_victim;
  logic         cache_hit;
  logic         cache_way;
  logic         pair_stale;
  logic         session_begin;

  always_comb begin
    cache_hit = 1'b0;
    cache_way = 1'b0;
    for (int way = 0; way < 2; way++) begin
      if (cache_valid[way] && cache_slot[way] == session_slot
          && !(invalidate && invalidate_slot == session_slot)) begin
        cache_hit = 1'b1;
        cache_way = 1'(way);
      end
    end
    if (session_from_ring) begin
      cache_hit = 1'b0;
    end
  end

  assign pair_done         = pair_busy && pair_have == 4'b1111;
  assign pair_free         = !pair_busy || pair_done;
  assign queued_valid      = queued_count != 2'd0;
  assign take_queued       = pair_free && ghash_room && queued_valid;
  assign session_start     = pair_free && ghash_room && !queued_valid && start;
  assign session_begin     = session_start || take_queued;
  assign enqueue           = start && !session_start;
  assign session_busy      = session_begin || !pair_free;
  assign session_sub       = session_start ? start_sub : take_queued ? queued_sub[0] : pair_sub;
  assign session_slot      = session_start ? start_slot : take_queued ? queued_slot[0] : pair_slot;
  assign session_from_ring = session_start ? !start_match : take_queued ? queued_from_ring[0] : pair_from_ring;

  // rows of sub-stream s: 48 + 4(s/3) for H and the next pair for E_K(J0), the
  // high halves in bank 12 + s%3 and the low halves in the next of banks 12 to 14
  logic [1:0] session_third;
  logic [1:0] session_group;

  assign session_third  = 2'(session_sub % 4'd3);
  assign session_group  = 2'(session_sub / 4'd3);
  assign pair_read_bank = {4'd12 + 4'(session_third), (session_third == 2'd2) ? 4'd12 : 4'd13 + 4'(session_third)};
  assign pair_read_pair = 5'd24 + 5'({session_group, 1'b0});

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign session_issued[half]  = session_begin ? {1'b0, cache_hit} : pair_issued[half];
    assign pair_read_valid[half] = session_busy && !session_from_ring && session_issued[half] < (held_now ? 2'd1 : 2'd2);
    assign pair_read_index[half] = session_issued[half][0];
  end

  // a value goes to GHASH in the cycle its second half returns, the first
  // half being kept until then
  logic         h_high_now;
  logic         h_low_now;
  logic         e_high_now;
  logic         e_low_now;
  logic         e_from_store;
  logic [63:0]  h_part;
  logic [63:0]  e_part;
  logic [127:0] h_store;
  logic [127:0] e_store;

  assign h_high_now   = pair_return_valid[1] && pair_word[1][1] == 1'b0;
  assign h_low_now    = pair_return_valid[0] && pair_word[1][0] == 1'b0;
  assign e_high_now   = pair_return_valid[1] && pair_word[1][1] == 1'b1;
  assign e_low_now    = pair_return_valid[0] && pair_word[1][0] == 1'b1;
  assign e_from_store = (e_high_now || e_low_now) && (e_high_now || pair_have[1]) && (e_low_now || pair_have[0]);
  assign h_store      = {h_high_now ? pair_return_data[127:64] : h_part, h_low_now ? pair_return_data[63:0] : h_part};
  assign e_store      = {e_high_now ? pair_return_data[127:64] : e_part, e_low_now ? pair_return_data[63:0] : e_part};

  always_ff @(posedge clk) begin
    if (h_high_now && !h_low_now) begin
      h_part <= pair_return_data[127:64];
    end else if (h_low_now && !h_high_now) begin
      h_part <= pair_return_data[63:0];
    end
    if (e_high_now && !e_low_now) begin
      e_part <= pair_return_data[127:64];
    end else if (e_low_now && !e_high_now) begin
      e_part <= pair_return_data[63:0];
    end
  end

  logic h_from_cache;
  logic h_from_store;

  assign h_from_cache  = session_begin && cache_hit;
  assign h_from_store  = (h_high_now || h_low_now) && (h_high_now || pair_have[3]) && (h_low_now || pair_have[2]);

  assign win_load      = h_from_cache || h_from_store
                       || (exit_valid && exit_kind == KIND_WINDOW_H);
  assign win_ekj0_load = e_from_store
                       || (h_from_store && pair_held)
                       || (h_from_cache && session_held)
                       || (exit_valid && exit_kind == KIND_WINDOW_EKJ0);
  assign win_h         = (exit_valid && exit_kind == KIND_WINDOW_H) ? exit_block
                       : h_from_cache ? cache_h[cache_way]
                       : h_store;
  assign win_ekj0      = (exit_valid && exit_kind == KIND_WINDOW_EKJ0) ? exit_block
                       : h_from_cache ? {held_ekj0, 32'd0}
                       : pair_held ? {pair_ekj0, 32'd0}
                       : e_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_busy        <= 1'b0;
      pair_sub         <= '0;
      pair_from_ring   <= 1'b0;
      pair_issued[0]   <= '0;
      pair_issued[1]   <= '0;
      pair_have        <= '0;
      pair_word[0]     <= '0;
      pair_word[1]     <= '0;
      pair_held        <= 1'b0;
      pair_slot        <= '0;
      pair_stale       <= 1'b0;
    end else begin
      pair_word[0] <= {session_issued[1][0], session_issued[0][0]};
      pair_word[1] <= pair_word[0];
      pair_busy      <= session_busy;
      pair_sub       <= session_sub;
      pair_slot      <= session_slot;
      pair_from_ring <= session_from_ring;
      pair_issued[0] <= session_issued[0] + 2'(pair_read_grant[0]);
      pair_issued[1] <= session_issued[1] + 2'(pair_read_grant[1]);
      if (session_begin) begin
        pair_have  <= {cache_hit, cache_hit, session_held, session_held};
        pair_held  <= session_held;
        pair_stale <= invalidate && invalidate_slot == session_slot;
      end else if (invalidate && invalidate_slot == pair_slot) begin
        pair_stale <= 1'b1;
      end
      if (h_high_now) begin
        pair_have[3] <= 1'b1;
      end
      if (h_low_now) begin
        pair_have[2] <= 1'b1;
      end
      if (e_high_now) begin
        pair_have[1] <= 1'b1;
      end
      if (e_low_now) begin
        pair_have[0] <= 1'b1;
      end
      if (exit_valid && exit_kind == KIND_WINDOW_H) begin
        pair_have[3:2] <= 2'b11;
      end
      if (exit_valid && exit_kind == KIND_WINDOW_EKJ0) begin
        pair_have[1:0] <= 2'b11;
      end
    end
  end

  // starts waiting for their H and E_K(J0), served in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_count <= '0;
      for (int i = 0; i < START_DEPTH; i++) begin
        queued_sub[i]       <= '0;
        queued_slot[i]      <= '0;
        queued_from_ring[i] <= 1'b0;
      end
    end else begin
      queued_count <= queued_count + 2'(enqueue) - 2'(take_queued);
      if (take_queued) begin
        for (int i = 0; i < START_DEPTH - 1; i++) begin
          queued_sub[i]       <= queued_sub[i+1];
          queued_slot[i]      <= queued_slot[i+1];
          queued_from_ring[i] <= queued_from_ring[i+1];
        end
      end
      if (enqueue) begin
        queued_sub[queued_count - 2'(take_queued)]       <= start_sub;
        queued_slot[queued_count - 2'(take_queued)]      <= start_slot;
        queued_from_ring[queued_count - 2'(take_queued)] <= !start_match;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(enqueue && queued_count == 2'(START_DEPTH) && !take_queued));
      assert (queued_count <= 2'(START_DEPTH));
    end
  end

  // an H read from the store or made in the ring fills the older entry,
  // unless a key load for its slot came after the session began
  logic cache_fill;

  assign cache_fill = win_load && !h_from_cache && !pair_stale
                    && !(invalidate && invalidate_slot == pair_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid[0] <= 1'b0;
      cache_valid[1] <= 1'b0;
      cache_slot[0]  <= '0;
      cache_slot[1]  <= '0;
      cache_victim   <= 1'b0;
    end else begin
      for (int way = 0; way < 2; way++) begin
        if (invalidate && cache_slot[way] == invalidate_slot) begin
          cache_valid[way] <= 1'b0;
        end
      end
      if (cache_fill) begin
        cache_valid[cache_victim] <= 1'b1;
        cache_slot[cache_victim]  <= pair_slot;
        cache_victim              <= !cache_victim;
      end else if (h_from_cache) begin
        cache_victim <= !cache_way;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cache_fill) begin
      cache_h[cache_victim] <= win_h;
    end
  end

  always_comb begin
    pair_hold = '0;
    if (pair_busy) begin
      pair_hold[pair_sub] = 1'b1;
    end
    for (int i = 0; i < START_DEPTH; i++) begin
      if (2'(i) < queued_count) begin
        pair_hold[queued_sub[i]] = 1'b1;
      end
    end
  end

  assign busy = open || pair_busy;

endmodule
