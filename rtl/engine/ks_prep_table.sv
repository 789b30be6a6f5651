module ks_prep_table #(
  parameter int READY_DELAY = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         prep,
  input  logic [3:0]   prep_sub,
  input  logic [4:0]   prep_slot,
  input  logic [95:0]  prep_iv,

  input  logic         invalidate,
  input  logic [4:0]   invalidate_slot,

  input  logic [3:0]   start_sub,
  input  logic [4:0]   start_slot,
  input  logic [95:0]  start_iv,
  input  logic [3:0]   next_start_sub,
  input  logic [4:0]   next_start_slot,
  input  logic [95:0]  next_start_iv,
  input  logic         start_takeover,
  output logic         start_match,
  output logic [3:0]   start_injected,
  output logic [3:0]   start_written,
  output logic [3:0]   start_generation,
  output logic [127:0] start_head,
  output logic [127:0] start_second,

  output logic         candidate_valid,
  output logic [2:0]   candidate_kind,
  output logic [3:0]   candidate_sub,
  output logic [3:0]   candidate_generation,
  output logic [9:0]   candidate_index,
  output logic [4:0]   candidate_slot,
  output logic [95:0]  candidate_iv,
  input  logic         candidate_grant,

  input  logic         exit_valid,
  input  logic [20:0]  exit_meta,
  input  logic [127:0] exit_block,
  output logic         store_push,
  output logic [3:0]   store_bank,
  output logic [3:0]   store_bank_low,
  output logic [4:0]   store_pair,

  output logic [11:0]  open_ready,
  output logic         busy
);

  localparam logic [2:0] KIND_PREP_H    = 3'd4;
  localparam logic [2:0] KIND_PREP_EKJ0 = 3'd5;
  localparam logic [2:0] KIND_PREP_OPEN = 3'd6;

  logic         tag_valid   [12];
  logic [4:0]   tag_slot    [12];
  logic [95:0]  tag_iv      [12];
  logic [3:0]   generation  [12];
  logic         h_due       [12];
  logic         ekj0_due    [12];
  logic [3:0]   injected    [12];
  logic [3:0]   written     [12];
  logic         ready       [12];
  logic         h_valid     [12];
  logic [4:0]   h_slot      [12];
  logic         queued      [12];
  logic [127:0] head_block  [12];
  logic [127:0] second_block [12];

  // arrival order
  logic [3:0]   order [12];
  logic [3:0]   order_count;

  logic [3:0]   head;
  logic         head_active;
  logic         pop;
  logic         push;

  assign head        = order[0];
  assign head_active = tag_valid[head] && (h_due[head] || ekj0_due[head] || injected[head] != 4'd8);
  assign pop         = order_count != 4'd0 && !head_active;
  assign push        = prep && (!queued[prep_sub] || (pop && head == prep_sub));

  assign candidate_valid      = order_count != 4'd0 && head_active;
  assign candidate_sub        = head;
  assign candidate_generation = generation[head];
  assign candidate_slot       = tag_slot[head];
  assign candidate_iv         = tag_iv[head];
  assign candidate_index      = {6'd0, injected[head]};

  always_comb begin
    if (h_due[head]) begin
      candidate_kind = KIND_PREP_H;
    end else if (ekj0_due[head]) begin
      candidate_kind = KIND_PREP_EKJ0;
    end else begin
      candidate_kind = KIND_PREP_OPEN;
    end
  end

  // ring exits of preps still current. an exit that meets a new prep or a key load of
  // its entry is not, as in any later cycle: the stored H, E_K(J0) and openings that the
  // entry records would otherwise take a block of the old prep or of the old key
  logic [2:0] exit_kind;
  logic [3:0] exit_sub;
  logic [3:0] exit_generation;
  logic [3:0] exit_index;
  logic       exit_superseded;
  logic       exit_current;

  assign exit_kind       = exit_meta[2:0];
  assign exit_sub        = exit_meta[6:3];
  assign exit_generation = exit_meta[10:7];
  assign exit_index      = exit_meta[14:11];
  assign exit_superseded = (prep && prep_sub == exit_sub) || (invalidate && tag_slot[exit_sub] == invalidate_slot);
  assign exit_current    = exit_valid && exit_kind[2] && exit_kind != 3'd7 && exit_generation == generation[exit_sub]
                         && !exit_superseded;

  assign store_push = exit_current;

  // H and E_K(J0) of sub-stream s take rows 48 + 4(s/3) to 51 + 4(s/3), the high
  // halves in bank 12 + s%3 and the low halves in the next of banks 12 to 14
  logic [1:0] exit_third;
  logic [1:0] exit_group;

  always_comb begin
    exit_third = 2'(exit_sub % 4'd3);
    exit_group = 2'(exit_sub / 4'd3);
    store_bank     = 4'd12 + 4'(exit_third);
    store_bank_low = (exit_third == 2'd2) ? 4'd12 : 4'd13 + 4'(exit_third);
    store_pair     = 5'd24 + 5'({exit_group, 1'b0});
    if (exit_kind == KIND_PREP_EKJ0) begin
      store_pair = 5'd25 + 5'({exit_group, 1'b0});
    end else if (exit_kind == KIND_PREP_OPEN) begin
      store_bank     = exit_sub;
      store_bank_low = exit_sub;
      store_pair     = 5'd24 + 5'(exit_index);
    end
  end

  // window start
  assign start_injected   = injected[start_sub];
  assign start_written    = written[start_sub] + 4'(exit_current && exit_kind == KIND_PREP_OPEN && exit_sub == start_sub);
  assign start_generation = generation[start_sub];

  // ready follows the grant of the opening's last block by READY_DELAY cycles,
  // so that the window's first block past the opening finds a ring entry by the
  // time its beats need it. blocks 0 and 1 have then left the ring long before
  // the window's first take, and an opening that blocks of the open window
  // held back makes its window wait instead of its takes
  localparam int READY_BLOCK = 7;

  logic       pace_grant;
  logic       ready_due;
  logic [3:0] ready_due_sub;
  logic [3:0] ready_due_generation;
  logic       lead_valid      [1:READY_DELAY-1];
  logic [3:0] lead_sub        [1:READY_DELAY-1];
  logic [3:0] lead_generation [1:READY_DELAY-1];

  assign pace_grant           = candidate_grant && candidate_kind == KIND_PREP_OPEN
                              && injected[head] == 4'(READY_BLOCK);
  assign ready_due            = lead_valid[READY_DELAY-1];
  assign ready_due_sub        = lead_sub[READY_DELAY-1];
  assign ready_due_generation = lead_generation[READY_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < READY_DELAY; k++) begin
        lead_valid[k] <= 1'b0;
      end
    end else begin
      lead_valid[1] <= pace_grant;
      for (int k = 2; k < READY_DELAY; k++) begin
        lead_valid[k] <= lead_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lead_sub[1]        <= head;
    lead_generation[1] <= generation[head];
    for (int k = 2; k < READY_DELAY; k++) begin
      lead_sub[k]        <= lead_sub[k-1];
      lead_generation[k] <= lead_generation[k-1];
    end
  end

  // window start match
  // The match of a start is found a cycle ahead, from the values that the
  // engine's input registers take (next_start_*), against the entry as it
  // will stand in the start's cycle: a prep or a drop of the entry in this
  // cycle clears its ready bit, and a ready bit due in this cycle sets it.
  // The compare of the 96-bit IV otherwise led the path from the start's
  // sub-stream register through the store's grants to a bank's write enable.
  logic start_match_ahead;
  logic start_match_q;

  always_comb begin
    start_match_ahead = 1'b0;
    for (int s = 0; s < 12; s++) begin
      if (next_start_sub == 4'(s)) begin
        start_match_ahead = tag_valid[s] && tag_slot[s] == next_start_slot && tag_iv[s] == next_start_iv
                         && !(prep && prep_sub == 4'(s))
                         && !(invalidate && tag_slot[s] == invalidate_slot)
                         && (ready[s] || (ready_due && ready_due_sub == 4'(s) && ready_due_generation == generation[s]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_match_q <= 1'b0;
    end else begin
      start_match_q <= start_match_ahead;
    end
  end

  assign start_match      = start_match_q;

  // blocks 0 and 1 of each opening are also kept in registers. the window's
  // first takes come from them while its store reads start, which a round-key
  // reload at a slot change can hold off for two cycles
  logic head_exit;
  logic second_exit;

  assign head_exit    = exit_current && exit_kind == KIND_PREP_OPEN && exit_index == 4'd0;
  assign second_exit  = exit_current && exit_kind == KIND_PREP_OPEN && exit_index == 4'd1;
  assign start_head   = (head_exit && exit_sub == start_sub) ? exit_block : head_block[start_sub];
  assign start_second = (second_exit && exit_sub == start_sub) ? exit_block : second_block[start_sub];

  always_ff @(posedge clk) begin
    if (head_exit) begin
      head_block[exit_sub] <= exit_block;
    end
    if (second_exit) begin
      second_block[exit_sub] <= exit_block;
    end
  end

  for (genvar s = 0; s < 12; s++) begin : g_sub
    logic new_prep;
    logic dropped;
    logic granted;
    logic exited;

    assign new_prep = prep && prep_sub == 4'(s);
    assign dropped  = invalidate && tag_valid[s] && tag_slot[s] == invalidate_slot;
    assign granted  = candidate_grant && head == 4'(s);
    assign exited   = exit_current && exit_sub == 4'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid[s]  <= 1'b0;
        tag_slot[s]   <= '0;
        tag_iv[s]     <= '0;
        generation[s] <= '0;
        h_due[s]      <= 1'b0;
        ekj0_due[s]   <= 1'b0;
        injected[s]   <= 4'd8;
        written[s]    <= '0;
        ready[s]      <= 1'b0;
        h_valid[s]    <= 1'b0;
        h_slot[s]     <= '0;
      end else begin
        if (new_prep) begin
          tag_valid[s]  <= 1'b1;
          tag_slot[s]   <= prep_slot;
          tag_iv[s]     <= prep_iv;
          generation[s] <= generation[s] + 4'd1;
          h_due[s]      <= !(h_valid[s] && h_slot[s] == prep_slot && !(invalidate && h_slot[s] == invalidate_slot));
          ekj0_due[s]   <= 1'b1;
          injected[s]   <= '0;
          written[s]    <= '0;
          ready[s]      <= 1'b0;
        end else if (dropped) begin
          tag_valid[s]  <= 1'b0;
          generation[s] <= generation[s] + 4'd1;
          h_due[s]      <= 1'b0;
          ekj0_due[s]   <= 1'b0;
          injected[s]   <= 4'd8;
          written[s]    <= '0;
          ready[s]      <= 1'b0;
        end else begin
          if (granted) begin
            if (h_due[s]) begin
              h_due[s] <= 1'b0;
            end else if (ekj0_due[s]) begin
              ekj0_due[s] <= 1'b0;
            end else begin
              injected[s] <= injected[s] + 4'd1;
            end
          end
          if (start_takeover && start_sub == 4'(s)) begin
            injected[s] <= 4'd8;
          end
          if (exited && exit_kind == KIND_PREP_OPEN) begin
            written[s] <= written[s] + 4'd1;
          end
          if (ready_due && ready_due_sub == 4'(s) && ready_due_generation == generation[s]) begin
            ready[s] <= 1'b1;
          end
        end

        // stored H follows its own slot
        if (invalidate && h_slot[s] == invalidate_slot) begin
          h_valid[s] <= 1'b0;
        end else if (exited && exit_kind == KIND_PREP_H) begin
          h_valid[s] <= 1'b1;
          h_slot[s]  <= tag_slot[s];
        end
      end
    end

    assign open_ready[s] = ready[s];
  end

  // order of arrival, one entry per sub-stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_count <= '0;
      for (int i = 0; i < 12; i++) begin
        order[i]  <= '0;
        queued[i] <= 1'b0;
      end
    end else begin
      if (pop) begin
        for (int i = 0; i < 11; i++) begin
          order[i] <= order[i+1];
        end
        queued[head] <= 1'b0;
      end
      if (push) begin
        order[pop ? order_count - 4'd1 : order_count] <= prep_sub;
        queued[prep_sub] <= 1'b1;
      end
      order_count <= order_count + 4'(push) - 4'(pop);
    end
  end

  assign busy = order_count != 4'd0;

  // the match found ahead is the match of the entry as it stands
  always_ff @(posedge clk) begin
    if (rst_n && start_sub < 4'd12) begin
      assert (start_match == (tag_valid[start_sub] && ready[start_sub] && tag_slot[start_sub] == start_slot
                              && tag_iv[start_sub] == start_iv));
    end
  end

endmodule
