module ks_scheduler #(
  parameter int ROUND_UNITS = 7,
  parameter int QUEUE_DEPTH = 10
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          window_valid,
  input  logic [2:0]    window_kind,
  input  logic [9:0]    window_index,
  input  logic          window_early,
  input  logic [4:0]    window_slot,
  input  logic [95:0]   window_iv,
  output logic          window_grant,

  input  logic          prep_valid,
  input  logic [2:0]    prep_kind,
  input  logic [3:0]    prep_sub,
  input  logic [3:0]    prep_generation,
  input  logic [9:0]    prep_index,
  input  logic [4:0]    prep_slot,
  input  logic [95:0]   prep_iv,
  output logic          prep_grant,

  input  logic          hold_valid,
  input  logic [4:0]    hold_slot,
  input  logic          store_blocked,
  input  logic [3:0]    queue_count,

  input  logic          window_open,
  input  logic [3:0]    window_sub,
  input  logic [3:0]    window_stored_blocks,
  input  logic [4:0]    window_words_read,
  input  logic [11:0]   pair_hold,
  input  logic          window_unsettled,

  input  logic          clear_tags,
  input  logic          kill_window,

  input  logic          exit_valid,
  input  logic [20:0]   exit_meta,

  output logic          entry_valid,
  output logic [20:0]   entry_meta,
  output logic [127:0]  entry_block,

  output logic [14:0]   key_read,
  output logic [6*15-1:0] key_row,
  output logic [14:0]   key_high_load,
  output logic [14:0]   key_low_load,

  output logic [4:0]    store_in_flight,
  output logic          ring_idle
);

  localparam int LEAD_STAGES = 2;
  localparam int WAVE_STAGES = 17;

  // injection slots: one cycle apart at least, and never onto a block that is still recirculating.
  // where a block passes the ring twice, grants stay an even distance apart while earlier blocks
  // go round, so that new blocks and second passes take alternate entry cycles. a grant at an odd
  // distance would leave entry cycles unused until the ring drains
  localparam int PASSES = (14 + ROUND_UNITS - 1) / ROUND_UNITS;

  logic [13:1] decided;
  logic        slot_free;

  always_comb begin
    slot_free = !decided[1];
    for (int pass = 1; pass * ROUND_UNITS <= 13; pass++) begin
      if (decided[pass*ROUND_UNITS]) begin
        slot_free = 1'b0;
      end
    end
    if (PASSES == 2) begin
      for (int distance = 3; distance < ROUND_UNITS; distance += 2) begin
        if (decided[distance]) begin
          slot_free = 1'b0;
        end
      end
    end
  end

  // prep gates
  logic       last_valid;
  logic [4:0] last_slot;
  logic       prep_hazard;
  logic       prep_allowed;

  always_comb begin
    prep_hazard = 1'b0;
    if (window_open && window_sub == prep_sub && prep_kind == 3'd6
        && prep_index[3:0] < window_stored_blocks
        && window_words_read < 5'({prep_index[3:0], 1'b0} + 5'd2)) begin
      prep_hazard = 1'b1;
    end
    if (pair_hold[prep_sub] && prep_kind != 3'd6) begin
      prep_hazard = 1'b1;
    end
  end

  // a prep that changes slot waits while a window's H and E_K(J0) are read, because its
  // round-key reads would hold banks 12 to 14 and those reads would fall behind the window starts.
  // it also waits while the open window reads its opening from the store, because each reload
  // holds the window's bank for two cycles, and two reloads there stalled the takes for four
  logic prep_reload;
  logic window_reading;

  assign prep_reload    = !(last_valid && last_slot == prep_slot);
  assign window_reading = window_open && window_words_read < {window_stored_blocks, 1'b0};
  assign prep_allowed   = prep_valid
                        && !(hold_valid && prep_slot == hold_slot)
                        && !store_blocked
                        && (5'(queue_count) + store_in_flight < 5'(QUEUE_DEPTH))
                        && !prep_hazard
                        && !((pair_hold != '0 || window_reading) && prep_reload)
                        && !window_unsettled;

  assign window_grant = slot_free && window_valid && !(hold_valid && window_slot == hold_slot);
  assign prep_grant   = slot_free && !window_grant && prep_allowed;

  logic         granted;
  logic [4:0]   granted_slot;
  logic [20:0]  granted_meta;
  logic [95:0]  granted_iv;

  assign granted      = window_grant || prep_grant;
  assign granted_slot = window_grant ? window_slot : prep_slot;
  assign granted_meta = window_grant ? {window_index, 3'd0, window_early, window_sub, window_kind}
                                     : {prep_index, prep_generation, prep_sub, prep_kind};
  assign granted_iv   = window_grant ? window_iv : prep_iv;

  // round-key reload on every change of slot
  logic       reload;

  assign reload = granted && !(last_valid && last_slot == granted_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided    <= '0;
      last_valid <= 1'b0;
      last_slot  <= '0;
    end else begin
      decided <= {decided[12:1], granted};
      if (granted) begin
        last_slot <= granted_slot;
      end
      if (clear_tags) begin
        last_valid <= 1'b0;
      end else if (granted) begin
        last_valid <= 1'b1;
      end
    end
  end

  logic       wave_valid [WAVE_STAGES];
  logic [4:0] wave_slot  [WAVE_STAGES];

  assign wave_valid[0] = reload;
  assign wave_slot[0]  = granted_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < WAVE_STAGES; k++) begin
        wave_valid[k] <= 1'b0;
        wave_slot[k]  <= '0;
      end
    end else begin
      for (int k = 1; k < WAVE_STAGES; k++) begin
        wave_valid[k] <= wave_valid[k-1];
        wave_slot[k]  <= wave_slot[k-1];
      end
    end
  end

  // Bank r is read at stages r-1 and r, banks 0 and 1 at stages 0 and 1 because round keys 0 and 1
  // are both used in the cycle of entry.
  for (genvar r = 0; r < 15; r++) begin : g_reload
    localparam int HIGH_STAGE = (r < 2) ? 0 : r - 1;

    always_comb begin
      key_read[r]       = wave_valid[HIGH_STAGE] || wave_valid[HIGH_STAGE+1];
      key_row[6*r +: 6] = wave_valid[HIGH_STAGE] ? {wave_slot[HIGH_STAGE], 1'b0} : {wave_slot[HIGH_STAGE+1], 1'b1};
      key_high_load[r]  = wave_valid[HIGH_STAGE+2];
      key_low_load[r]   = wave_valid[HIGH_STAGE+3];
    end
  end

  // decided blocks wait here while their round keys arrive
  logic         lead_valid [LEAD_STAGES+1];
  logic [20:0]  lead_meta  [LEAD_STAGES+1];
  logic [95:0]  lead_iv    [LEAD_STAGES+1];

  assign lead_valid[0] = granted;
  assign lead_meta[0]  = granted_meta;
  assign lead_iv[0]    = granted_iv;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= LEAD_STAGES; k++) begin
        lead_valid[k] <= 1'b0;
        lead_meta[k]  <= '0;
      end
    end else begin
      for (int k = 1; k <= LEAD_STAGES; k++) begin
        lead_valid[k] <= lead_valid[k-1];
        lead_meta[k]  <= lead_meta[k-1];
        if (kill_window && lead_meta[k-1][2:0] == 3'd1) begin
          lead_meta[k][2:0] <= 3'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= LEAD_STAGES; k++) begin
      lead_iv[k] <= lead_iv[k-1];
    end
  end

  // counter block
  logic [2:0]  entry_kind;
  logic [31:0] entry_counter;

  assign entry_valid   = lead_valid[LEAD_STAGES];
  assign entry_meta    = lead_meta[LEAD_STAGES];
  assign entry_kind    = entry_meta[2:0];
  assign entry_counter = 32'(entry_meta[20:11]) + 32'd2;

  always_comb begin
    case (entry_kind)
      3'd2, 3'd4: entry_block = '0;
      3'd3, 3'd5: entry_block = {lead_iv[LEAD_STAGES], 32'd1};
      default:    entry_block = {lead_iv[LEAD_STAGES], entry_counter};
    endcase
  end

  // blocks in flight
  logic [4:0] in_flight;
  logic       prep_exit;

  assign prep_exit = exit_valid && exit_meta[2] && exit_meta[2:0] != 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight       <= '0;
      store_in_flight <= '0;
    end else begin
      in_flight       <= in_flight + 5'(granted) - 5'(exit_valid);
      store_in_flight <= store_in_flight + 5'(prep_grant) - 5'(prep_exit);
    end
  end

  assign ring_idle = in_flight == 5'd0;

endmodule
