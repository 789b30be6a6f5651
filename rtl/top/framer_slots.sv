module framer_slots (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [127:0] cfg_fixed,
  input  logic         kc_valid,
  input  logic [4:0]   kc_slot,
  input  logic         kc_continue,
  output logic         kc_done,
  output logic         kc_refused,
  output logic [3:0]   kc_cause,
  output logic         key_load,
  output logic [4:0]   key_slot,
  input  logic         key_busy,
  input  logic         eng_on,
  input  logic         iso_req,
  input  logic         window_open,
  input  logic [4:0]   window_slot,
  input  logic         start_valid,
  input  logic [4:0]   start_slot,
  input  logic [23:0]  cut_mask,
  input  logic         rollback_valid,
  input  logic [23:0]  prep_select,
  input  logic         prep_valid,
  output logic [95:0]  slot_iv,
  output logic [23:0]  key_valid,
  output logic [23:0]  count_valid,
  output logic [23:0]  exhausted,
  output logic         load_active,
  output logic         count_busy,
  output logic         command_pending,
  output logic [4:0]   command_target,
  output logic         load_done,
  input  logic [4:0]   cnt_sel,
  output logic [63:0]  cnt_value
);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_RISE,
    LOAD_FALL
  } load_state_t;

  logic [63:0] counter [24];
  logic [31:0] fixed [24];
  load_state_t load_state;
  logic [2:0]  rise_timer;
  logic        power_off;
  logic        busy_seen;
  logic [3:0]  cause;
  logic        accept;
  logic        slot_busy;
  logic [63:0] next_count;
  logic        count_pending;
  logic [4:0]  count_slot;

  assign power_off = iso_req || !eng_on;

  // key_busy may be clamped or unknown once isolation starts
  assign busy_seen = key_busy && !power_off;

  assign load_active = load_state != LOAD_IDLE;
  assign count_busy = count_pending;

  // the command is held a cycle, so that its decision sees every window
  // start from registers and a start can wait for it
  logic       command_valid;
  logic [4:0] command_slot;
  logic       command_continue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_slot <= '0;
      command_continue <= 1'b0;
    end else begin
      command_valid <= kc_valid;
      if (kc_valid) begin
        command_slot <= kc_slot;
        command_continue <= kc_continue;
      end
    end
  end

  assign command_pending = command_valid;
  assign command_target = command_slot;

  // refusal causes in order of precedence
  assign slot_busy = window_open && window_slot == command_slot;
  always_comb begin
    if (command_slot > 5'd23) begin
      cause = 4'd5;
    end else if (power_off) begin
      cause = 4'd3;
    end else if (load_active || key_load) begin
      cause = 4'd4;
    end else if (slot_busy) begin
      cause = 4'd1;
    end else if (command_continue && !count_valid[command_slot]) begin
      cause = 4'd2;
    end else begin
      cause = 4'd0;
    end
  end

  assign accept = command_valid && cause == 4'd0;

  // command answer and engine load pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kc_done <= 1'b0;
      kc_refused <= 1'b0;
      kc_cause <= '0;
      key_load <= 1'b0;
      key_slot <= '0;
    end else begin
      kc_done <= command_valid;
      key_load <= accept;
      if (command_valid) begin
        kc_refused <= cause != 4'd0;
        kc_cause <= cause;
      end
      if (accept) begin
        key_slot <= command_slot;
      end
    end
  end

  // key expansion tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      rise_timer <= '0;
      load_done <= 1'b0;
    end else begin
      load_done <= 1'b0;
      if (power_off) begin
        load_state <= LOAD_IDLE;
      end else begin
        case (load_state)
          LOAD_IDLE: begin
            if (accept) begin
              load_state <= LOAD_RISE;
              rise_timer <= '0;
            end
          end
          LOAD_RISE: begin
            rise_timer <= rise_timer + 3'd1;
            if (busy_seen) begin
              load_state <= LOAD_FALL;
            end else if (rise_timer == 3'd7) begin
              load_state <= LOAD_IDLE;
              load_done <= 1'b1;
            end
          end
          LOAD_FALL: begin
            if (!busy_seen) begin
              load_state <= LOAD_IDLE;
              load_done <= 1'b1;
            end
          end
          default: begin
            load_state <= LOAD_IDLE;
          end
        endcase
      end
    end
  end

  // per-slot flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= '0;
      count_valid <= '0;
    end else begin
      for (int s = 0; s < 24; s++) begin
        if (power_off) begin
          key_valid[s] <= 1'b0;
        end else if (accept && command_slot == 5'(s)) begin
          key_valid[s] <= 1'b0;
        end else if (load_done && key_slot == 5'(s)) begin
          key_valid[s] <= 1'b1;
        end
        if (cut_mask[s]) begin
          count_valid[s] <= 1'b0;
        end else if (accept && !command_continue && command_slot == 5'(s)) begin
          count_valid[s] <= 1'b1;
        end
      end
    end
  end

  // invocation counters and latched fixed fields; the increment is made a
  // cycle after the window start to keep the 64-bit carry off the ingress path.
  // count_now keeps the start value, so a withdrawn window can put it back
  logic [63:0] count_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pending <= 1'b0;
      count_slot <= '0;
      count_now <= '0;
    end else begin
      count_pending <= start_valid;
      if (start_valid) begin
        count_slot <= start_slot;
        count_now <= slot_iv[63:0];
      end
    end
  end

  // increment through a log-depth and-prefix so that synthesis keeps a tree
  logic [63:0] prefix;

  always_comb begin
    logic [63:0] step;
    prefix = count_now;
    for (int level = 0; level < 6; level++) begin
      step = prefix;
      for (int i = 0; i < 64; i++) begin
        if (i >= (1 << level)) begin
          prefix[i] = step[i] & step[i - (1 << level)];
        end
      end
    end
  end

  assign next_count = count_now ^ {prefix[62:0], 1'b1};

  // a slot whose counter reaches all ones takes no more windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exhausted <= '0;
    end else begin
      for (int s = 0; s < 24; s++) begin
        if (accept && !command_continue && command_slot == 5'(s)) begin
          exhausted[s] <= 1'b0;
        end else if (rollback_valid && count_slot == 5'(s)) begin
          exhausted[s] <= 1'b0;
        end else if (count_pending && count_slot == 5'(s) && &count_now[63:1] && !count_now[0]) begin
          exhausted[s] <= 1'b1;
        end
      end
    end
  end

  // one write value serves every counter, and only the enables are per
  // slot. a load and a count update can meet in one cycle on different
  // slots, so the load's counter value of 1 is a set of its own
  logic [63:0] count_write;
  logic [23:0] load_select;
  logic [23:0] count_select;

  assign count_write = rollback_valid ? count_now : next_count;

  always_comb begin
    for (int s = 0; s < 24; s++) begin
      load_select[s] = accept && command_slot == 5'(s);
      count_select[s] = count_slot == 5'(s) && (rollback_valid || (count_pending && !load_select[s]));
    end
  end

  // each slot's counter and fixed field take their clock through gates of
  // their own, so that a write is a clock edge and no bit holds through a mux
  for (genvar g = 0; g < 24; g++) begin : slot
    logic set_one;
    logic count_enable;
    logic count_clk;
    logic fixed_clk;
    logic [63:0] count_value;
    logic [31:0] fixed_value;

    assign set_one = load_select[g] && !command_continue;
    assign count_enable = set_one || count_select[g];

    clock_gate count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    clock_gate fixed_gate (
      .clk         (clk),
      .enable      (load_select[g]),
      .test_enable (test_mode),
      .gated_clk   (fixed_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_value <= '0;
      end else if (set_one) begin
        count_value <= 64'd1;
      end else begin
        count_value <= count_write;
      end
    end

    always_ff @(posedge fixed_clk or negedge rst_n) begin
      if (!rst_n) begin
        fixed_value <= '0;
      end else begin
        fixed_value <= cfg_fixed[32*(g/6) +: 32];
      end
    end

    assign counter[g] = count_value;
    assign fixed[g] = fixed_value;
  end

  // one read port, shared in time: a window start first, else a prep, else
  // the counter readback. a prep never fires in the cycle of a start, and
  // the readback waits out both
  logic [23:0] read_select;
  logic [95:0] read_iv;

  always_comb begin
    read_iv = '0;
    for (int s = 0; s < 24; s++) begin
      if (start_valid) begin
        read_select[s] = start_slot == 5'(s);
      end else if (prep_valid) begin
        read_select[s] = prep_select[s];
      end else begin
        read_select[s] = cnt_sel == 5'(s);
      end
      read_iv = read_iv | ({fixed[s], counter[s]} & {96{read_select[s]}});
    end
  end

  assign slot_iv = read_iv;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_value <= '0;
    end else if (!prep_valid && !start_valid) begin
      cnt_value <= read_iv[63:0];
    end
  end

endmodule
