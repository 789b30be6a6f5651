module aes_round (
  input  logic [127:0] state_in,
  input  logic [127:0] round_key,
  input  logic         final_round,
  output logic [127:0] state_out
);

  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;

  // byte b of the state is state_in[127-8*b -: 8], row b%4, column b/4
  for (genvar b = 0; b < 16; b++) begin : g_sub
    aes_sbox u_sbox (
      .in  (state_in[127-8*b -: 8]),
      .out (substituted[127-8*b -: 8])
    );
  end

  // row r moves left by r columns
  for (genvar column = 0; column < 4; column++) begin : g_shift
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign shifted[127-8*(4*column+row) -: 8] = substituted[127-8*(4*((column+row)%4)+row) -: 8];
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_mix
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    logic [7:0] d0;
    logic [7:0] d1;
    logic [7:0] d2;
    logic [7:0] d3;

    assign a0 = shifted[127-32*column -: 8];
    assign a1 = shifted[119-32*column -: 8];
    assign a2 = shifted[111-32*column -: 8];
    assign a3 = shifted[103-32*column -: 8];

    // doubled sums of neighbouring bytes
    assign d0 = {a0[6:0] ^ a1[6:0], 1'b0} ^ (8'h1b & {8{a0[7] ^ a1[7]}});
    assign d1 = {a1[6:0] ^ a2[6:0], 1'b0} ^ (8'h1b & {8{a1[7] ^ a2[7]}});
    assign d2 = {a2[6:0] ^ a3[6:0], 1'b0} ^ (8'h1b & {8{a2[7] ^ a3[7]}});
    assign d3 = {a3[6:0] ^ a0[6:0], 1'b0} ^ (8'h1b & {8{a3[7] ^ a0[7]}});

    assign mixed[127-32*column -: 8] = d0 ^ a1 ^ a2 ^ a3;
    assign mixed[119-32*column -: 8] = d1 ^ a2 ^ a3 ^ a0;
    assign mixed[111-32*column -: 8] = d2 ^ a3 ^ a0 ^ a1;
    assign mixed[103-32*column -: 8] = d3 ^ a0 ^ a1 ^ a2;
  end

  assign state_out = (final_round ? shifted : mixed) ^ round_key;

endmodule
