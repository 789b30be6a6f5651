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
  input  logic          finish,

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
  output logic [4:0]    candidate_slot,
  output logic [95:0]   candidate_iv,
  input  logic          candidate_grant,

  output logic          window_open,
  output logic [3:0]    window_sub,
  output logic [3:0]    window_stored_blocks,
  output logic [4:0]    window_words_read,
  output logic [11:0]   pair_hold,

  output logic          open_read_valid,
  output logic [3:0]    open_read_bank,
  output logic [5:0]    open_read_row,
  input  logic          open_read_grant,
  input  logic          open_return_valid,
  input  logic [63:0]   open_return_data,

  output logic          pair_read_valid,
  output logic [3:0]    pair_read_bank,
  output logic [5:0]    pair_read_row,
  input  logic          pair_read_grant,
  input  logic          pair_return_valid,
  input  logic [63:0]   pair_return_data,

  input  logic          exit_valid,
  input  logic [20:0]   exit_meta,
  input  logic [127:0]  exit_block,
  input  logic [2:0]    soon_valid,
  input  logic [62:0]   soon_meta,

  output logic          rotator_flush,
  output logic          rotator_head_valid,
  output logic [127:0]  rotator_head_block,
  output logic [4:0]    rotator_stored_words,
  output logic          rotator_word_push,
  output logic [63:0]   rotator_word_data,
  output logic          rotator_word_coming,
  output logic          rotator_block_push,
  output logic [127:0]  rotator_block_data,
  output logic          rotator_block_coming,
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

  localparam logic [2:0] KIND_WINDOW      = 3'd1;
  localparam logic [2:0] KIND_WINDOW_H    = 3'd2;
  localparam logic [2:0] KIND_WINDOW_EKJ0 = 3'd3;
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

  logic [1:0]  position_next;
  logic        closing_next;
  logic [13:0] need_next;

  always_comb begin
    position_next = header_position;
    closing_next  = closing;
    need_next     = need_words;
    for (int lane = 0; lane < 2; lane++) begin
      if (gh_valid && gh_dw_en[lane] && !gh_ciph[lane]) begin
        if (position_next == 2'd0) begin
          closing_next = gh_data[32*lane+23] || gh_spec;
        end else if (position_next == 2'd1) begin
          if (gh_data[32*lane+30]) begin
            need_next = need_next + ((gh_data[32*lane +: 10] == 10'd0) ? 14'd1024 : 14'(gh_data[32*lane +: 10]));
          end
          need_next = need_next + 14'(closing_next);
        end
        if (position_next != 2'd2) begin
          position_next = position_next + 2'd1;
        end
      end
    end
    if (gh_valid && gh_tlp_end) begin
      position_next = 2'd0;
    end
    if (gh_resolve && !gh_close) begin
      need_next = need_next - 14'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_position <= '0;
      closing         <= 1'b0;
      need_words      <= '0;
      gh_windows      <= '0;
    end else begin
      header_position <= position_next;
      closing         <= closing_next;
      need_words      <= need_next;
      if (gh_valid && gh_win_end) begin
        need_words <= '0;
        gh_windows <= gh_windows + 2'd1;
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
      current_words_read = (start_match && start_written != 4'd0) ? 5'd2 : 5'd0;
      current_need       = (gh_windows == ks_windows) ? need_words : 14'd0;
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
    end
  end

  // two blocks past the opening are made before their need is known, so the
  // second is out of the ring when the opening words run out
  logic wanted;

  assign wanted = (current_matched && current_next < 10'd8)
               || current_next == (current_matched ? 10'd8 : 10'd0)
               || current_next == (current_matched ? 10'd9 : 10'd1)
               || {current_next, 2'b00} < 12'(current_need);

  always_comb begin
    candidate_valid = 1'b0;
    candidate_kind  = KIND_WINDOW;
    candidate_index = current_next;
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
  assign rotator_stored_words = rotator_head_valid ? {start_written - 4'd1, 1'b0} : 5'd0;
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
  assign rotator_block_push = exit_valid && open && !finish
                            && (exit_kind == KIND_WINDOW
                                || (matched && exit_kind == KIND_PREP_OPEN && exit_sub == sub
                                    && exit_generation == forward_generation));
  assign rotator_block_data = exit_block;

  // a block due to leave the ring in any of the next three cycles is
  // announced, a window block from its grant and an opening block still in
  // flight from its place in the ring
  logic [RING_DELAY:1] ring_blocks;
  logic                forward_coming;

  always_comb begin
    forward_coming = 1'b0;
    for (int ahead = 0; ahead < 3; ahead++) begin
      if (soon_valid[ahead] && soon_meta[21*ahead +: 3] == KIND_PREP_OPEN
          && soon_meta[21*ahead+3 +: 4] == sub && soon_meta[21*ahead+7 +: 4] == forward_generation) begin
        forward_coming = open && !finish && matched;
      end
    end
  end

  assign rotator_block_coming = ((ring_blocks[RING_DELAY-1] || ring_blocks[RING_DELAY-2] || ring_blocks[RING_DELAY-3])
                                 && !finish)
                              || forward_coming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_blocks <= '0;
    end else if (finish) begin
      ring_blocks <= '0;
    end else begin
      ring_blocks <= {ring_blocks[RING_DELAY-1:1], candidate_grant && candidate_kind == KIND_WINDOW};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && open && !finish) begin
      assert (ring_blocks[RING_DELAY] == (exit_valid && exit_kind == KIND_WINDOW));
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
    end else begin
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
        end else begin
          next_index <= current_next + 10'd1;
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

  // H and E_K(J0) for GHASH, read from the store or made in the ring. the
  // first read goes out with the start, and each half goes to GHASH in the
  // cycle its last word returns, because GHASH can't step before H is in
  logic         pair_busy;
  logic [3:0]   pair_sub;
  logic         pair_from_ring;
  logic [2:0]   pair_issued;
  logic [3:0]   pair_have;
  logic [1:0]   pair_word [2];
  logic [1:0]   queued_count;
  logic [3:0]   queued_sub [START_DEPTH];
  logic         queued_from_ring [START_DEPTH];
  logic         queued_valid;
  logic         enqueue;
  logic         pair_done;
  logic         pair_free;
  logic         take_queued;
  logic         session_start;
  logic         session_busy;
  logic [3:0]   session_sub;
  logic         session_from_ring;
  logic [2:0]   session_issued;
  logic [63:0]  h_high;
  logic [63:0]  ekj0_high;

  assign pair_done         = pair_busy && pair_have == 4'b1111;
  assign pair_free         = !pair_busy || pair_done;
  assign queued_valid      = queued_count != 2'd0;
  assign take_queued       = pair_free && queued_valid;
  assign session_start     = pair_free && !queued_valid && start;
  assign enqueue           = start && !session_start;
  assign session_busy      = session_start || take_queued || !pair_free;
  assign session_sub       = session_start ? start_sub : take_queued ? queued_sub[0] : pair_sub;
  assign session_from_ring = session_start ? !start_match : take_queued ? queued_from_ring[0] : pair_from_ring;
  assign session_issued    = (session_start || take_queued) ? 3'd0 : pair_issued;

  assign pair_read_valid = session_busy && !session_from_ring && session_issued != 3'd4;
  assign pair_read_bank  = 4'd12 + 4'(session_sub[3:2]);
  assign pair_read_row   = 6'd48 + 6'({session_sub[1:0], session_issued[1:0]});

  assign win_load      = (pair_return_valid && pair_word[1] == 2'd1)
                       || (exit_valid && exit_kind == KIND_WINDOW_H);
  assign win_ekj0_load = (pair_return_valid && pair_word[1] == 2'd3)
                       || (exit_valid && exit_kind == KIND_WINDOW_EKJ0);
  assign win_h         = (exit_valid && exit_kind == KIND_WINDOW_H) ? exit_block
                       : {h_high, pair_return_data};
  assign win_ekj0      = (exit_valid && exit_kind == KIND_WINDOW_EKJ0) ? exit_block
                       : {ekj0_high, pair_return_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_busy        <= 1'b0;
      pair_sub         <= '0;
      pair_from_ring   <= 1'b0;
      pair_issued      <= '0;
      pair_have        <= '0;
      pair_word[0]     <= '0;
      pair_word[1]     <= '0;
    end else begin
      pair_word[0] <= session_issued[1:0];
      pair_word[1] <= pair_word[0];
      pair_busy      <= session_busy;
      pair_sub       <= session_sub;
      pair_from_ring <= session_from_ring;
      pair_issued    <= session_issued + 3'(pair_read_grant);
      if (session_start || take_queued) begin
        pair_have <= '0;
      end
      if (pair_return_valid) begin
        pair_have[3 - pair_word[1]] <= 1'b1;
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
        queued_from_ring[i] <= 1'b0;
      end
    end else begin
      queued_count <= queued_count + 2'(enqueue) - 2'(take_queued);
      if (take_queued) begin
        for (int i = 0; i < START_DEPTH - 1; i++) begin
          queued_sub[i]       <= queued_sub[i+1];
          queued_from_ring[i] <= queued_from_ring[i+1];
        end
      end
      if (enqueue) begin
        queued_sub[queued_count - 2'(take_queued)]       <= start_sub;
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

  always_ff @(posedge clk) begin
    if (pair_return_valid && pair_word[1] == 2'd0) begin
      h_high <= pair_return_data;
    end
    if (pair_return_valid && pair_word[1] == 2'd2) begin
      ekj0_high <= pair_return_data;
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
