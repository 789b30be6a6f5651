module ks_ring #(
  parameter int ROUND_UNITS = 7,
  parameter int META_WIDTH  = 21
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  entry_valid,
  input  logic [META_WIDTH-1:0] entry_meta,
  input  logic [127:0]          entry_block,
  input  logic                  kill_window,

  input  logic [14:0]           key_high_load,
  input  logic [14:0]           key_low_load,
  input  logic [64*15-1:0]      bank_rdata,

  output logic                  exit_valid,
  output logic [META_WIDTH-1:0] exit_meta,
  output logic [127:0]          exit_block,
  output logic [3:0]              soon_valid,
  output logic [4*META_WIDTH-1:0] soon_meta
);

  localparam int PASSES     = (14 + ROUND_UNITS - 1) / ROUND_UNITS;
  localparam int EXIT_STAGE = 13 % ROUND_UNITS;

  // window kinds in the meta field are 1 to 3
  function automatic logic [META_WIDTH-1:0] killed(input logic [META_WIDTH-1:0] meta);
    killed = meta;
    if (kill_window && meta[2:0] == 3'd1) begin
      killed[2:0] = 3'd0;
    end
  endfunction

  logic [127:0] round_key [15];
  logic [127:0] round_key_now [15];

  // round keys, each half loaded from its own bank
  for (genvar r = 0; r < 15; r++) begin : g_key
    always_ff @(posedge clk) begin
      if (key_high_load[r]) begin
        round_key[r][127:64] <= bank_rdata[64*r +: 64];
      end
      if (key_low_load[r]) begin
        round_key[r][63:0] <= bank_rdata[64*r +: 64];
      end
    end

    // the lower half is used straight from the bank in the cycle it arrives
    assign round_key_now[r] = {round_key[r][127:64], key_low_load[r] ? bank_rdata[64*r +: 64] : round_key[r][63:0]};
  end

  logic                  entry_held;
  logic [META_WIDTH-1:0] entry_held_meta;
  logic [127:0]          entry_held_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_held      <= 1'b0;
      entry_held_meta <= '0;
    end else begin
      entry_held      <= entry_valid;
      entry_held_meta <= killed(entry_meta);
    end
  end

  always_ff @(posedge clk) begin
    entry_held_block <= entry_block;
  end

  logic                  stage_valid [ROUND_UNITS];
  logic [3:0]            stage_round [ROUND_UNITS];
  logic [127:0]          stage_state [ROUND_UNITS];
  logic [META_WIDTH-1:0] stage_meta  [ROUND_UNITS];

  for (genvar u = 0; u < ROUND_UNITS; u++) begin : g_unit
    logic                  in_valid;
    logic [3:0]            in_round;
    logic [127:0]          in_state;
    logic [META_WIDTH-1:0] in_meta;
    logic [3:0]            round_number;
    logic [127:0]          key;
    logic [127:0]          out_state;

    if (u == 0) begin : g_entry
      // round key 0 is added on the way in
      always_comb begin
        if (entry_held) begin
          in_valid = 1'b1;
          in_round = 4'd0;
          in_state = entry_held_block ^ round_key_now[0];
          in_meta  = entry_held_meta;
        end else begin
          in_valid = stage_valid[ROUND_UNITS-1] && stage_round[ROUND_UNITS-1] != 4'd14;
          in_round = stage_round[ROUND_UNITS-1];
          in_state = stage_state[ROUND_UNITS-1];
          in_meta  = stage_meta[ROUND_UNITS-1];
        end
      end
    end else begin : g_follow
      assign in_valid = stage_valid[u-1] && stage_round[u-1] != 4'd14;
      assign in_round = stage_round[u-1];
      assign in_state = stage_state[u-1];
      assign in_meta  = stage_meta[u-1];
    end

    assign round_number = in_round + 4'd1;

    // unit u does rounds u+1, u+1+R and so on
    logic [127:0] pass_key [PASSES];

    for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
      if (u + 1 + pass * ROUND_UNITS <= 14) begin : g_used
        assign pass_key[pass] = round_key_now[u+1+pass*ROUND_UNITS];
      end else begin : g_unused
        assign pass_key[pass] = '0;
      end
    end

    always_comb begin
      key = pass_key[0];
      for (int pass = 1; pass < PASSES; pass++) begin
        if (round_number == 4'(u + 1 + pass * ROUND_UNITS)) begin
          key = pass_key[pass];
        end
      end
    end

    aes_round u_round (
      .state_in    (in_state),
      .round_key   (key),
      .final_round (round_number == 4'd14),
      .state_out   (out_state)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[u] <= 1'b0;
        stage_round[u] <= '0;
        stage_meta[u]  <= '0;
      end else begin
        stage_valid[u] <= in_valid;
        stage_round[u] <= round_number;
        stage_meta[u]  <= killed(in_meta);
      end
    end

    always_ff @(posedge clk) begin
      stage_state[u] <= out_state;
    end
  end

  // a block may enter only where the ring has a gap
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(entry_held && stage_valid[ROUND_UNITS-1] && stage_round[ROUND_UNITS-1] != 4'd14));
    end
  end

  assign exit_valid = stage_valid[EXIT_STAGE] && stage_round[EXIT_STAGE] == 4'd14;
  assign exit_meta  = stage_meta[EXIT_STAGE];
  assign exit_block = stage_state[EXIT_STAGE];

  // blocks that leave in one to four cycles
  for (genvar ahead = 1; ahead <= 4; ahead++) begin : g_soon
    localparam int SOON_STAGE = (13 - ahead) % ROUND_UNITS;

    assign soon_valid[ahead-1]                          = stage_valid[SOON_STAGE] && stage_round[SOON_STAGE] == 4'(14 - ahead);
    assign soon_meta[META_WIDTH*(ahead-1) +: META_WIDTH] = stage_meta[SOON_STAGE];
  end

endmodule
