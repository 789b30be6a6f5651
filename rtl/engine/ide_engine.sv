module ide_engine #(
  parameter int ROUND_UNITS = 4
) (
  input  logic          tx_clk,
  input  logic          eng_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  input  logic          key_load,
  input  logic [4:0]    key_slot,
  input  logic [255:0]  key_value,
  output logic          key_busy,

  input  logic          ks_prep,
  input  logic          ks_start,
  input  logic [3:0]    ks_sub,
  input  logic [4:0]    ks_slot,
  input  logic [95:0]   ks_iv,
  input  logic [1:0]    ks_take,
  input  logic          ks_end,
  output logic [63:0]   ks_data,
  output logic [3:0]    ks_avail,
  output logic [11:0]   ks_open_ready,

  input  logic          gh_valid,
  input  logic [63:0]   gh_data,
  input  logic [1:0]    gh_dw_en,
  input  logic [1:0]    gh_ciph,
  input  logic          gh_tlp_end,
  input  logic          gh_win_end,
  input  logic          gh_spec,
  input  logic          gh_resolve,
  input  logic          gh_close,
  output logic          gh_afull,
  output logic          gh_tag_valid,
  output logic [95:0]   gh_tag,

  output logic          eng_idle
);

  localparam int QUEUE_DEPTH = 10;
  localparam int LIVE_DEPTH  = 10;

  // a block leaves the ring 17 cycles after its grant. ks_open_ready sets READY_DELAY
  // cycles after the grant of an opening's last block (7), and the framer's start comes
  // 7 or more cycles after that grant. blocks granted before the start can hold the ring,
  // so the window's first three blocks past the opening may be granted up to 8, 10 and 14
  // cycles after it, and the framer holds a TLP whose PCRC falls in them at ingress
  // (doc/specification.rst, Preps)
  localparam int READY_DELAY = 4;

  logic clk;
  logic rst_n;

  assign clk      = tx_clk;
  assign rst_n    = eng_rst_n;
  assign scan_out = 4'd0;

  // input registers
  logic         key_load_q;
  logic [4:0]   key_slot_q;
  logic [255:0] key_value_q;
  logic         ks_prep_q;
  logic         ks_start_q;
  logic [3:0]   ks_sub_q;
  logic [4:0]   ks_slot_q;
  logic [95:0]  ks_iv_q;
  logic [1:0]   ks_take_q;
  logic         ks_end_q;
  logic         gh_valid_q;
  logic [63:0]  gh_data_q;
  logic [1:0]   gh_dw_en_q;
  logic [1:0]   gh_ciph_q;
  logic         gh_tlp_end_q;
  logic         gh_win_end_q;
  logic         gh_spec_q;
  logic         gh_resolve_q;
  logic         gh_close_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_load_q   <= 1'b0;
      key_slot_q   <= '0;
      ks_prep_q    <= 1'b0;
      ks_start_q   <= 1'b0;
      ks_sub_q     <= '0;
      ks_slot_q    <= '0;
      ks_iv_q      <= '0;
      ks_take_q    <= '0;
      ks_end_q     <= 1'b0;
      gh_valid_q   <= 1'b0;
      gh_data_q    <= '0;
      gh_dw_en_q   <= '0;
      gh_ciph_q    <= '0;
      gh_tlp_end_q <= 1'b0;
      gh_win_end_q <= 1'b0;
      gh_spec_q    <= 1'b0;
      gh_resolve_q <= 1'b0;
      gh_close_q   <= 1'b0;
    end else begin
      key_load_q   <= key_load;
      key_slot_q   <= key_slot;
      ks_prep_q    <= ks_prep;
      ks_start_q   <= ks_start;
      ks_sub_q     <= ks_sub;
      ks_slot_q    <= ks_slot;
      ks_iv_q      <= ks_iv;
      ks_take_q    <= ks_take;
      ks_end_q     <= ks_end;
      gh_valid_q   <= gh_valid;
      gh_data_q    <= gh_data;
      gh_dw_en_q   <= gh_dw_en;
      gh_ciph_q    <= gh_ciph;
      gh_tlp_end_q <= gh_tlp_end;
      gh_win_end_q <= gh_win_end;
      gh_spec_q    <= gh_spec;
      gh_resolve_q <= gh_resolve;
      gh_close_q   <= gh_close;
    end
  end

  // the key is held for the whole expansion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_value_q <= '0;
    end else if (key_load) begin
      key_value_q <= key_value;
    end
  end

  // key loading
  logic         load_busy;
  logic         hold_valid;
  logic [4:0]   hold_slot;
  logic         store_blocked;
  logic         key_push_valid;
  logic [3:0]   key_push_bank;
  logic [4:0]   key_push_pair;
  logic [127:0] key_push_data;
  logic [4:0]   store_in_flight;
  logic         queue_empty;
  logic [3:0]   queue_count;

  key_loader u_key_loader (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (key_load_q),
    .load_slot       (key_slot_q),
    .key             (key_value_q),
    .store_in_flight (store_in_flight),
    .queue_empty     (queue_empty),
    .busy            (load_busy),
    .hold_valid      (hold_valid),
    .hold_slot       (hold_slot),
    .store_blocked   (store_blocked),
    .push_valid      (key_push_valid),
    .push_bank       (key_push_bank),
    .push_pair       (key_push_pair),
    .push_data       (key_push_data)
  );

  // preps
  logic         exit_valid;
  logic [20:0]  exit_meta;
  logic [127:0] exit_block;

  logic         start_match;
  logic [3:0]   start_injected;
  logic [3:0]   start_written;
  logic [3:0]   start_generation;
  logic [127:0] start_head;
  logic [127:0] start_second;
  logic [3:0]   soon_valid;
  logic [83:0]  soon_meta;

  logic         prep_valid;
  logic [2:0]   prep_kind;
  logic [3:0]   prep_sub;
  logic [3:0]   prep_generation;
  logic [9:0]   prep_index;
  logic [4:0]   prep_slot;
  logic [95:0]  prep_iv;
  logic         prep_grant;

  logic         prep_push;
  logic [3:0]   prep_push_bank;
  logic [3:0]   prep_push_bank_low;
  logic [4:0]   prep_push_pair;
  logic [11:0]  open_ready;
  logic         prep_busy;

  ks_prep_table #(
    .READY_DELAY (READY_DELAY)
  ) u_prep_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .prep                 (ks_prep_q),
    .prep_sub             (ks_sub_q),
    .prep_slot            (ks_slot_q),
    .prep_iv              (ks_iv_q),
    .invalidate           (key_load_q),
    .invalidate_slot      (key_slot_q),
    .start_sub            (ks_sub_q),
    .start_slot           (ks_slot_q),
    .start_iv             (ks_iv_q),
    .next_start_sub       (ks_sub),
    .next_start_slot      (ks_slot),
    .next_start_iv        (ks_iv),
    .start_takeover       (ks_start_q && start_match),
    .start_match          (start_match),
    .start_injected       (start_injected),
    .start_written        (start_written),
    .start_generation     (start_generation),
    .start_head           (start_head),
    .start_second         (start_second),
    .candidate_valid      (prep_valid),
    .candidate_kind       (prep_kind),
    .candidate_sub        (prep_sub),
    .candidate_generation (prep_generation),
    .candidate_index      (prep_index),
    .candidate_slot       (prep_slot),
    .candidate_iv         (prep_iv),
    .candidate_grant      (prep_grant),
    .exit_valid           (exit_valid),
    .exit_meta            (exit_meta),
    .exit_block           (exit_block),
    .store_push           (prep_push),
    .store_bank           (prep_push_bank),
    .store_bank_low       (prep_push_bank_low),
    .store_pair           (prep_push_pair),
    .open_ready           (open_ready),
    .busy                 (prep_busy)
  );

  // open window
  logic         window_valid;
  logic [2:0]   window_kind;
  logic [9:0]   window_index;
  logic         window_early;
  logic [4:0]   window_slot;
  logic [95:0]  window_iv;
  logic         window_grant;
  logic         window_open;
  logic [3:0]   window_sub;
  logic [3:0]   window_stored_blocks;
  logic [4:0]   window_words_read;
  logic [11:0]  pair_hold;
  logic         window_unsettled;

  logic         open_read_valid;
  logic [3:0]   open_read_bank;
  logic [5:0]   open_read_row;
  logic         open_read_grant;
  logic         open_return_valid;
  logic [63:0]  open_return_data;
  logic [1:0]   pair_read_valid;
  logic [7:0]   pair_read_bank;
  logic [4:0]   pair_read_pair;
  logic [1:0]   pair_read_index;
  logic [1:0]   pair_read_grant;
  logic [1:0]   pair_return_valid;
  logic [127:0] pair_return_data;

  logic         rotator_flush;
  logic         rotator_head_valid;
  logic [127:0] rotator_head_block;
  logic         rotator_second_valid;
  logic [127:0] rotator_second_block;
  logic         rotator_word_coming;
  logic [1:0]   rotator_block_due;
  logic [4:0]   rotator_stored_words;
  logic         rotator_word_push;
  logic [63:0]  rotator_word_data;
  logic         rotator_block_push;
  logic [127:0] rotator_block_data;
  logic         rotator_block_pop;
  logic [2:0]   rotator_word_count;

  logic         window_tag;
  logic         win_load;
  logic [127:0] win_h;
  logic         win_ekj0_load;
  logic [127:0] win_ekj0;
  logic         window_busy;

  ks_window #(
    .LIVE_DEPTH (LIVE_DEPTH)
  ) u_window (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (ks_start_q),
    .start_sub            (ks_sub_q),
    .start_slot           (ks_slot_q),
    .start_iv             (ks_iv_q),
    .start_match          (start_match),
    .start_injected       (start_injected),
    .start_written        (start_written),
    .start_generation     (start_generation),
    .start_head           (start_head),
    .start_second         (start_second),
    .finish               (ks_end_q),
    .invalidate           (key_load_q),
    .invalidate_slot      (key_slot_q),
    .ghash_tag            (window_tag),
    .gh_valid             (gh_valid_q),
    .gh_data              (gh_data_q),
    .gh_dw_en             (gh_dw_en_q),
    .gh_ciph              (gh_ciph_q),
    .gh_tlp_end           (gh_tlp_end_q),
    .gh_win_end           (gh_win_end_q),
    .gh_spec              (gh_spec_q),
    .gh_resolve           (gh_resolve_q),
    .gh_close             (gh_close_q),
    .candidate_valid      (window_valid),
    .candidate_kind       (window_kind),
    .candidate_index      (window_index),
    .candidate_early      (window_early),
    .candidate_slot       (window_slot),
    .candidate_iv         (window_iv),
    .candidate_grant      (window_grant),
    .window_open          (window_open),
    .window_sub           (window_sub),
    .window_stored_blocks (window_stored_blocks),
    .window_words_read    (window_words_read),
    .pair_hold            (pair_hold),
    .window_unsettled     (window_unsettled),
    .open_read_valid      (open_read_valid),
    .open_read_bank       (open_read_bank),
    .open_read_row        (open_read_row),
    .open_read_grant      (open_read_grant),
    .open_return_valid    (open_return_valid),
    .open_return_data     (open_return_data),
    .pair_read_valid      (pair_read_valid),
    .pair_read_bank       (pair_read_bank),
    .pair_read_pair       (pair_read_pair),
    .pair_read_index      (pair_read_index),
    .pair_read_grant      (pair_read_grant),
    .pair_return_valid    (pair_return_valid),
    .pair_return_data     (pair_return_data),
    .exit_valid           (exit_valid),
    .exit_meta            (exit_meta),
    .exit_block           (exit_block),
    .soon_valid           (soon_valid),
    .soon_meta            (soon_meta),
    .rotator_flush        (rotator_flush),
    .rotator_head_valid   (rotator_head_valid),
    .rotator_head_block   (rotator_head_block),
    .rotator_second_valid (rotator_second_valid),
    .rotator_second_block (rotator_second_block),
    .rotator_stored_words (rotator_stored_words),
    .rotator_word_push    (rotator_word_push),
    .rotator_word_data    (rotator_word_data),
    .rotator_word_coming  (rotator_word_coming),
    .rotator_block_push   (rotator_block_push),
    .rotator_block_data   (rotator_block_data),
    .rotator_block_due    (rotator_block_due),
    .rotator_block_pop    (rotator_block_pop),
    .rotator_word_count   (rotator_word_count),
    .win_load             (win_load),
    .win_h                (win_h),
    .win_ekj0_load        (win_ekj0_load),
    .win_ekj0             (win_ekj0),
    .busy                 (window_busy)
  );

  logic [63:0] data_next;
  logic [3:0]  avail_next;

  ks_rotator #(
    .LIVE_DEPTH (LIVE_DEPTH)
  ) u_rotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (rotator_flush),
    .head_valid   (rotator_head_valid),
    .head_block   (rotator_head_block),
    .second_valid (rotator_second_valid),
    .second_block (rotator_second_block),
    .stored_words (rotator_stored_words),
    .word_push    (rotator_word_push),
    .word_data    (rotator_word_data),
    .word_coming  (rotator_word_coming),
    .block_push   (rotator_block_push),
    .block_data   (rotator_block_data),
    .block_due    (rotator_block_due),
    .take         (ks_take_q),
    .block_pop    (rotator_block_pop),
    .word_count   (rotator_word_count),
    .data_next    (data_next),
    .avail_next   (avail_next)
  );

  // scheduler and ring
  logic              entry_valid;
  logic [20:0]       entry_meta;
  logic [127:0]      entry_block;
  logic [14:0]       key_read;
  logic [6*15-1:0]   key_row;
  logic [14:0]       key_high_load;
  logic [14:0]       key_low_load;
  logic [64*15-1:0]  bank_rdata;
  logic              ring_idle;

  ks_scheduler #(
    .ROUND_UNITS (ROUND_UNITS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .window_valid         (window_valid),
    .window_kind          (window_kind),
    .window_index         (window_index),
    .window_early         (window_early),
    .window_slot          (window_slot),
    .window_iv            (window_iv),
    .window_grant         (window_grant),
    .prep_valid           (prep_valid),
    .prep_kind            (prep_kind),
    .prep_sub             (prep_sub),
    .prep_generation      (prep_generation),
    .prep_index           (prep_index),
    .prep_slot            (prep_slot),
    .prep_iv              (prep_iv),
    .prep_grant           (prep_grant),
    .hold_valid           (hold_valid),
    .hold_slot            (hold_slot),
    .store_blocked        (store_blocked),
    .queue_count          (queue_count),
    .window_open          (window_open),
    .window_sub           (window_sub),
    .window_stored_blocks (window_stored_blocks),
    .window_words_read    (window_words_read),
    .pair_hold            (pair_hold),
    .window_unsettled     (window_unsettled),
    .clear_tags           (key_load_q),
    .kill_window          (ks_end_q),
    .exit_valid           (exit_valid),
    .exit_meta            (exit_meta),
    .entry_valid          (entry_valid),
    .entry_meta           (entry_meta),
    .entry_block          (entry_block),
    .key_read             (key_read),
    .key_row              (key_row),
    .key_high_load        (key_high_load),
    .key_low_load         (key_low_load),
    .store_in_flight      (store_in_flight),
    .ring_idle            (ring_idle)
  );

  ks_ring #(
    .ROUND_UNITS (ROUND_UNITS),
    .META_WIDTH  (21)
  ) u_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .entry_valid   (entry_valid),
    .entry_meta    (entry_meta),
    .entry_block   (entry_block),
    .kill_window   (ks_end_q),
    .key_high_load (key_high_load),
    .key_low_load  (key_low_load),
    .bank_rdata    (bank_rdata),
    .exit_valid    (exit_valid),
    .exit_meta     (exit_meta),
    .exit_block    (exit_block),
    .soon_valid    (soon_valid),
    .soon_meta     (soon_meta)
  );

  // store
  logic         push_valid;
  logic [3:0]   push_bank;
  logic [3:0]   push_bank_low;
  logic [4:0]   push_pair;
  logic [127:0] push_data;

  assign push_valid = prep_push || key_push_valid;
  assign push_bank  = key_push_valid ? key_push_bank : prep_push_bank;
  assign push_bank_low = key_push_valid ? key_push_bank : prep_push_bank_low;
  assign push_pair  = key_push_valid ? key_push_pair : prep_push_pair;
  assign push_data  = key_push_valid ? key_push_data : exit_block;

  ks_store #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .key_read          (key_read),
    .key_row           (key_row),
    .bank_rdata        (bank_rdata),
    .open_read_valid   (open_read_valid),
    .open_read_bank    (open_read_bank),
    .open_read_row     (open_read_row),
    .open_read_grant   (open_read_grant),
    .open_return_valid (open_return_valid),
    .open_return_data  (open_return_data),
    .pair_read_valid   (pair_read_valid),
    .pair_read_bank    (pair_read_bank),
    .pair_read_pair    (pair_read_pair),
    .pair_read_index   (pair_read_index),
    .pair_read_grant   (pair_read_grant),
    .pair_return_valid (pair_return_valid),
    .pair_return_data  (pair_return_data),
    .push_valid        (push_valid),
    .push_bank         (push_bank),
    .push_bank_low     (push_bank_low),
    .push_pair         (push_pair),
    .push_data         (push_data),
    .queue_count       (queue_count),
    .queue_empty       (queue_empty)
  );

  // GHASH
  logic        tag_valid;
  logic [95:0] tag;
  logic        ghash_afull;
  logic        ghash_idle;

  ghash_core u_ghash (
    .clk           (clk),
    .rst_n         (rst_n),
    .win_load      (win_load),
    .win_h         (win_h),
    .win_ekj0_load (win_ekj0_load),
    .win_ekj0      (win_ekj0),
    .in_valid      (gh_valid_q),
    .in_data       (gh_data_q),
    .in_dw_en      (gh_dw_en_q),
    .in_ciph       (gh_ciph_q),
    .in_tlp_end    (gh_tlp_end_q),
    .in_win_end    (gh_win_end_q),
    .in_spec       (gh_spec_q),
    .in_afull      (ghash_afull),
    .resolve_valid (gh_resolve_q),
    .resolve_close (gh_close_q),
    .tag_valid     (tag_valid),
    .tag           (tag),
    .idle          (ghash_idle)
  );

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_busy      <= 1'b0;
      ks_data       <= '0;
      ks_avail      <= '0;
      ks_open_ready <= '0;
      gh_afull      <= 1'b0;
      gh_tag_valid  <= 1'b0;
      gh_tag        <= '0;
      eng_idle      <= 1'b0;
    end else begin
      key_busy      <= load_busy;
      ks_data       <= data_next;
      ks_avail      <= avail_next;
      ks_open_ready <= open_ready;
      gh_afull      <= ghash_afull;
      gh_tag_valid  <= tag_valid;
      gh_tag        <= tag;
      eng_idle      <= !load_busy && !prep_busy && ring_idle && queue_empty && !window_busy && ghash_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(prep_push && key_push_valid));
    end
  end

  // tags let the window control count the windows that GHASH holds
  assign window_tag = tag_valid;

endmodule
