module framer_prep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] cfg_active_set,
  input  logic [23:0] key_valid,
  input  logic [23:0] count_valid,
  input  logic [23:0] exhausted,
  input  logic        eng_on,
  input  logic        iso_req,
  input  logic        load_done,
  input  logic [4:0]  load_slot,
  input  logic        start_request,
  input  logic [3:0]  start_sub,
  input  logic [4:0]  start_slot,
  input  logic        count_busy,
  output logic [4:0]  prep_slot,
  output logic [23:0] prep_select,
  output logic        prep_candidate,
  input  logic [95:0] slot_iv,
  input  logic [11:0] ks_open_ready,
  output logic [11:0] open_ready,
  output logic        ks_prep,
  output logic        ks_start,
  output logic [3:0]  ks_sub,
  output logic [4:0]  ks_slot,
  output logic [95:0] ks_iv
);

  logic [11:0] prep_needed;
  logic [2:0]  age [12];
  logic [11:0] ready_seen;
  logic [11:0] last_set;
  logic [11:0] eligible;
  logic [3:0]  prep_sub;
  logic        prep_fire;
  logic        power_off;

  assign power_off = iso_req || !eng_on;

  // a prep waits for a usable key on the active slot
  always_comb begin
    for (int s = 0; s < 12; s++) begin
      eligible[s] = prep_needed[s]
                 && key_valid[2*s + int'(cfg_active_set[s])]
                 && count_valid[2*s + int'(cfg_active_set[s])]
                 && !exhausted[2*s + int'(cfg_active_set[s])];
    end
  end

  always_comb begin
    prep_sub = '0;
    for (int s = 11; s >= 0; s--) begin
      if (eligible[s]) begin
        prep_sub = 4'(s);
      end
    end
  end

  assign prep_slot = {prep_sub, cfg_active_set[prep_sub]};

  // the same choice as a one-hot slot select, made without the encoder, for
  // the slot table's read port
  logic [11:0] eligible_below;

  always_comb begin
    eligible_below[0] = 1'b0;
    for (int s = 1; s < 12; s++) begin
      eligible_below[s] = eligible_below[s-1] || eligible[s-1];
    end
    for (int s = 0; s < 12; s++) begin
      prep_select[2*s] = eligible[s] && !eligible_below[s] && !cfg_active_set[s];
      prep_select[2*s + 1] = eligible[s] && !eligible_below[s] && cfg_active_set[s];
    end
  end
  // a prep waits out the counter update that follows a window start
  assign prep_candidate = |eligible && !count_busy && !power_off;
  assign prep_fire = prep_candidate && !start_request;

  // ks_open_ready is registered here and reflects a prep only three cycles
  // after it, so the bit is trusted four cycles after the prep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= ks_open_ready & {12{!power_off}};
    end
  end

  always_comb begin
    for (int s = 0; s < 12; s++) begin
      open_ready[s] = ready_seen[s] && !prep_needed[s] && age[s] == 3'd0 && !power_off;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_needed <= '1;
      last_set <= '0;
      for (int s = 0; s < 12; s++) begin
        age[s] <= '0;
      end
    end else begin
      last_set <= cfg_active_set;
      for (int s = 0; s < 12; s++) begin
        if (age[s] != 3'd0) begin
          age[s] <= age[s] - 3'd1;
        end
        if (power_off) begin
          prep_needed[s] <= 1'b1;
        end else if (start_request && start_sub == 4'(s)) begin
          prep_needed[s] <= 1'b1;
        end else if (load_done && load_slot[4:1] == 4'(s)) begin
          prep_needed[s] <= 1'b1;
        end else if (last_set[s] != cfg_active_set[s]) begin
          prep_needed[s] <= 1'b1;
        end else if (prep_fire && prep_sub == 4'(s)) begin
          prep_needed[s] <= 1'b0;
          age[s] <= 3'd4;
        end
      end
    end
  end

  // keystream request port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ks_prep <= 1'b0;
      ks_start <= 1'b0;
      ks_sub <= '0;
      ks_slot <= '0;
      ks_iv <= '0;
    end else begin
      ks_prep <= prep_fire;
      ks_start <= start_request;
      if (start_request) begin
        ks_sub <= start_sub;
        ks_slot <= start_slot;
      end else if (prep_fire) begin
        ks_sub <= prep_sub;
        ks_slot <= prep_slot;
      end
      // the slot table's one read port serves the start or the prep
      if (start_request || prep_candidate) begin
        ks_iv <= slot_iv;
      end
    end
  end

endmodule
