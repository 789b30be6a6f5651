module aes_key_expand (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [255:0] key,
  output logic         busy,
  output logic         rk_valid,
  output logic [3:0]   rk_index,
  output logic [127:0] rk_value
);

  // words w[i-8] .. w[i-1] of the schedule, w[i-1] in bits [31:0]
  logic [255:0] words;
  logic [5:0]   word_index;
  logic [7:0]   round_constant;
  logic         running;
  logic [1:0]   second_key_due;
  logic         finishing;

  logic [31:0] previous;
  logic [31:0] rotated;
  logic [31:0] substituted;
  logic [31:0] mixed;
  logic [31:0] next_word;
  logic        rcon_step;
  logic        sub_step;
  logic        round_key_done;

  assign previous  = words[31:0];
  assign rcon_step = (word_index[2:0] == 3'd0);
  assign sub_step  = (word_index[2:0] == 3'd4);
  assign rotated   = rcon_step ? {previous[23:0], previous[31:24]} : previous;

  for (genvar b = 0; b < 4; b++) begin : g_sub
    aes_sbox u_sbox (
      .in  (rotated[31-8*b -: 8]),
      .out (substituted[31-8*b -: 8])
    );
  end

  always_comb begin
    mixed = previous;
    if (rcon_step) begin
      mixed = substituted ^ {round_constant, 24'h000000};
    end else if (sub_step) begin
      mixed = substituted;
    end
  end

  assign next_word      = words[255:224] ^ mixed;
  assign round_key_done = running && (word_index[1:0] == 2'd3);

  // one word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words          <= '0;
      word_index     <= '0;
      round_constant <= 8'h01;
      running        <= 1'b0;
    end else if (start) begin
      words          <= key;
      word_index     <= 6'd8;
      round_constant <= 8'h01;
      running        <= 1'b1;
    end else if (running) begin
      words      <= {words[223:0], next_word};
      word_index <= word_index + 6'd1;
      if (rcon_step) begin
        round_constant <= {round_constant[6:0], 1'b0};
      end
      if (word_index == 6'd59) begin
        running <= 1'b0;
      end
    end
  end

  // round keys 0 and 1 come straight from the key, two cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rk_valid       <= 1'b0;
      rk_index       <= '0;
      rk_value       <= '0;
      second_key_due <= '0;
      finishing      <= 1'b0;
      busy           <= 1'b0;
    end else begin
      rk_valid       <= 1'b0;
      second_key_due <= {second_key_due[0], 1'b0};
      finishing      <= rk_valid && (rk_index == 4'd14);
      if (start) begin
        rk_valid       <= 1'b1;
        rk_index       <= 4'd0;
        rk_value       <= key[255:128];
        second_key_due <= 2'b01;
        busy           <= 1'b1;
      end else if (second_key_due[1]) begin
        rk_valid <= 1'b1;
        rk_index <= 4'd1;
        rk_value <= words[159:32];
      end else if (round_key_done) begin
        rk_valid <= 1'b1;
        rk_index <= word_index[5:2];
        rk_value <= {words[95:0], next_word};
      end else if (finishing) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
