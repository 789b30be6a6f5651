`timescale 1ns/1ps

module aes_key_expand_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [255:0] key = '0;
  logic         busy;
  logic         rk_valid;
  logic [3:0]   rk_index;
  logic [127:0] rk_value;

  aes_key_expand dut (.*);

  always #4 clk = !clk;

  // FIPS-197 appendix A.3, round key r is w[4r] .. w[4r+3]
  localparam logic [255:0] KEY = 256'h603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4;
  localparam logic [127:0] RK2  = 128'h9ba354118e6925afa51a8b5f2067fcde;
  localparam logic [127:0] RK7  = 128'h98c5bfc9bebd198e268c3ba709e04214;
  localparam logic [127:0] RK14 = 128'hfe4890d1e6188d0b046df344706c631e;
  // FIPS-197 appendix C.3
  localparam logic [255:0] KEY_C3  = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] RK14_C3 = 128'h24fc79ccbf0979e9371ac23c6d68de36;

  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input string name, input logic [127:0] got, input logic [127:0] expected);
    if (got !== expected) begin
      $display("BENCH FAIL %s: %h, expected %h", name, got, expected);
      errors = errors + 1;
    end
  endtask

  // start, then every round key in order, two or more cycles apart;
  // outputs are sampled at the falling edge
  task automatic expand(input logic [255:0] value, input logic [127:0] last_key, input bit full_check);
    longint start_cycle;
    longint previous;
    logic [127:0] keys [0:14];
    @(negedge clk);
    key <= value;
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    start_cycle = cycle;
    previous = -10;
    for (int r = 0; r < 15; r++) begin
      if (r > 0) begin
        @(negedge clk);
      end
      while (!rk_valid) begin
        if (!busy) begin
          $display("BENCH FAIL busy low before round key %0d", r);
          errors = errors + 1;
        end
        @(negedge clk);
      end
      if (!busy) begin
        $display("BENCH FAIL busy low with round key %0d", r);
        errors = errors + 1;
      end
      if (rk_index != 4'(r)) begin
        $display("BENCH FAIL round key %0d came as index %0d", r, rk_index);
        errors = errors + 1;
      end
      if (cycle - previous < 2) begin
        $display("BENCH FAIL round key %0d one cycle after the previous one", r);
        errors = errors + 1;
      end
      previous = cycle;
      keys[r] = rk_value;
    end
    @(negedge clk);
    if (!busy) begin
      $display("BENCH FAIL busy low in the cycle after round key 14");
      errors = errors + 1;
    end
    @(negedge clk);
    if (busy) begin
      $display("BENCH FAIL busy still high two cycles after round key 14");
      errors = errors + 1;
    end
    $display("FIGURE key_expansion_cycles %0d", previous - start_cycle);
    if (full_check) begin
      check("round key 0", keys[0], value[255:128]);
      check("round key 1", keys[1], value[127:0]);
      check("round key 2", keys[2], RK2);
      check("round key 7", keys[7], RK7);
    end
    check("round key 14", keys[14], last_key);
    if (errors > 20) begin
      $fatal(1, "BENCH FAIL");
    end
  endtask

  initial begin
    repeat (2) @(negedge clk);
    rst_n <= 1'b1;
    expand(KEY, RK14, 1'b1);

    // a new start in mid-expansion restarts it
    @(negedge clk);
    key <= KEY;
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    repeat (20) @(negedge clk);
    expand(KEY_C3, RK14_C3, 1'b0);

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
