`timescale 1ns/1ps

module aes_round_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] state_in = '0;
  logic [127:0] round_key = '0;
  logic         final_round = 1'b0;
  logic [127:0] state_out;
  logic [7:0]   sbox_in = '0;
  logic [7:0]   sbox_out;
  logic         start = 1'b0;
  logic [255:0] key = '0;
  logic         busy;
  logic         rk_valid;
  logic [3:0]   rk_index;
  logic [127:0] rk_value;

  aes_round dut (
    .state_in    (state_in),
    .round_key   (round_key),
    .final_round (final_round),
    .state_out   (state_out)
  );

  aes_sbox u_sbox (
    .in  (sbox_in),
    .out (sbox_out)
  );

  aes_key_expand u_expand (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .key      (key),
    .busy     (busy),
    .rk_valid (rk_valid),
    .rk_index (rk_index),
    .rk_value (rk_value)
  );

  always #4 clk = !clk;

  int errors = 0;

  // FIPS-197 appendix C.3
  localparam logic [255:0] KEY       = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] PLAIN     = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] CIPHER    = 128'h8ea2b7ca516745bfeafc49904b496089;
  localparam logic [127:0] R1_START  = 128'h00102030405060708090a0b0c0d0e0f0;
  localparam logic [127:0] R1_KEY    = 128'h101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] R2_START  = 128'h4f63760643e0aa85efa7213201a4e705;
  localparam logic [127:0] R14_START = 128'h627bceb9999d5aaac945ecf423f56da5;
  localparam logic [127:0] R14_KEY   = 128'h24fc79ccbf0979e9371ac23c6d68de36;

  function automatic logic [7:0] multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ a;
      end
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  // inverse by search, then the affine map
  function automatic logic [7:0] reference_sbox(input logic [7:0] value);
    logic [7:0] inverse;
    logic [7:0] result;
    inverse = 8'h00;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (multiply(value, 8'(candidate)) == 8'h01) begin
        inverse = 8'(candidate);
      end
    end
    result = 8'h63;
    for (int i = 0; i < 5; i++) begin
      result = result ^ ((inverse << i) | (inverse >> (8 - i)));
    end
    return result;
  endfunction

  task automatic check(input string name, input logic [127:0] got, input logic [127:0] expected);
    if (got !== expected) begin
      $display("BENCH FAIL %s: %h, expected %h", name, got, expected);
      errors = errors + 1;
    end else begin
      $display("%s ok", name);
    end
  endtask

  logic [127:0] round_keys [0:14];
  logic [127:0] state;
  int           sbox_errors;

  initial begin
    sbox_errors = 0;
    for (int value = 0; value < 256; value++) begin
      sbox_in = 8'(value);
      #1;
      if (sbox_out !== reference_sbox(8'(value))) begin
        sbox_errors = sbox_errors + 1;
      end
    end
    if (sbox_errors != 0) begin
      $display("BENCH FAIL %0d S-box entries wrong", sbox_errors);
      errors = errors + 1;
    end else begin
      $display("S-box ok");
    end

    state_in = R1_START;
    round_key = R1_KEY;
    final_round = 1'b0;
    #1;
    check("round 1", state_out, R2_START);

    state_in = R14_START;
    round_key = R14_KEY;
    final_round = 1'b1;
    #1;
    check("round 14", state_out, CIPHER);

    // whole cipher with the expanded key
    repeat (2) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    key <= KEY;
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    for (int r = 0; r < 15; r++) begin
      while (!rk_valid) begin
        @(negedge clk);
      end
      round_keys[rk_index] = rk_value;
      @(negedge clk);
    end
    state = PLAIN ^ round_keys[0];
    for (int r = 1; r < 15; r++) begin
      state_in = state;
      round_key = round_keys[r];
      final_round = (r == 14);
      #1;
      state = state_out;
    end
    check("AES-256", state, CIPHER);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
