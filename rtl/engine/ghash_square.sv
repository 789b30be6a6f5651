module ghash_square (
  input  logic [127:0] value,
  output logic [127:0] result
);

  logic [254:0] spread;
  logic [254:0] folded;

  // squaring only spreads the coefficients, since the field has characteristic 2
  for (genvar k = 0; k < 255; k++) begin : g_spread
    if (k % 2 == 0) begin : g_even
      assign spread[k] = value[127-k/2];
    end else begin : g_odd
      assign spread[k] = 1'b0;
    end
  end

  // fold from the top so that terms pushed above x^127 are folded again
  always_comb begin
    folded = spread;
    for (int m = 254; m >= 128; m--) begin
      folded[m-128] = folded[m-128] ^ folded[m];
      folded[m-127] = folded[m-127] ^ folded[m];
      folded[m-126] = folded[m-126] ^ folded[m];
      folded[m-121] = folded[m-121] ^ folded[m];
    end
  end

  for (genvar k = 0; k < 128; k++) begin : g_result
    assign result[127-k] = folded[k];
  end

endmodule
