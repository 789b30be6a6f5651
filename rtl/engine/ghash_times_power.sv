module ghash_times_power #(
  parameter int POWER = 64
) (
  input  logic [127:0] value,
  output logic [127:0] result
);

  localparam int SPAN = 128 + POWER;

  logic [SPAN-1:0] shifted;
  logic [127:0]    reduced;

  for (genvar k = 0; k < SPAN; k++) begin : g_shift
    if (k >= POWER && k < POWER + 128) begin : g_bit
      assign shifted[k] = value[127-(k-POWER)];
    end else begin : g_zero
      assign shifted[k] = 1'b0;
    end
  end

  // a single reduction pass holds for POWER below 121
  always_comb begin
    reduced = shifted[127:0];
    for (int m = 128; m < SPAN; m++) begin
      reduced[m-128] = reduced[m-128] ^ shifted[m];
      reduced[m-127] = reduced[m-127] ^ shifted[m];
      reduced[m-126] = reduced[m-126] ^ shifted[m];
      reduced[m-121] = reduced[m-121] ^ shifted[m];
    end
  end

  for (genvar k = 0; k < 128; k++) begin : g_result
    assign result[127-k] = reduced[k];
  end

endmodule
