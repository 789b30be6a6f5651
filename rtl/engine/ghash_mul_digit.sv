module ghash_mul_digit #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] digit,
  input  logic [127:0]     operand,
  input  logic [127:0]     accumulate,
  output logic [127:0]     result
);

  localparam int LEAVES = 2 ** $clog2(WIDTH);
  localparam int SPAN   = WIDTH + 127;

  // coefficient k of x^k sits in bit k of the *_coef vectors, while the
  // field elements on the ports keep GCM order (x^0 in bit 127)
  logic [127:0]    operand_coef;
  logic [SPAN-1:0] node [2*LEAVES-1];
  logic [SPAN-1:0] product;
  logic [127:0]    reduced;

  for (genvar j = 0; j < 128; j++) begin : g_operand
    assign operand_coef[j] = operand[127-j];
  end

  // partial products, digit bit WIDTH-1 is x^0
  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    if (i < WIDTH) begin : g_term
      assign node[LEAVES-1+i] = {{(WIDTH-1){1'b0}}, operand_coef & {128{digit[WIDTH-1-i]}}} << i;
    end else begin : g_empty
      assign node[LEAVES-1+i] = '0;
    end
  end

  // balanced xor tree
  for (genvar n = 0; n < LEAVES-1; n++) begin : g_tree
    assign node[n] = node[2*n+1] ^ node[2*n+2];
  end

  assign product = node[0];

  // x^128 = x^7 + x^2 + x + 1, one pass is enough below degree 249
  always_comb begin
    reduced = product[127:0];
    for (int m = 128; m < SPAN; m++) begin
      reduced[m-128] = reduced[m-128] ^ product[m];
      reduced[m-127] = reduced[m-127] ^ product[m];
      reduced[m-126] = reduced[m-126] ^ product[m];
      reduced[m-121] = reduced[m-121] ^ product[m];
    end
  end

  for (genvar k = 0; k < 128; k++) begin : g_result
    assign result[127-k] = accumulate[127-k] ^ reduced[k];
  end

endmodule
