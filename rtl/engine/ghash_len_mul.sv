module ghash_len_mul (
  input  logic         clk,
  input  logic         a_step,
  input  logic         c_step,
  input  logic [18:0]  a_dw_count,
  input  logic [18:0]  c_dw_count,
  input  logic [127:0] hash_key,
  input  logic [95:0]  ekj0_top,
  output logic [95:0]  mask
);

  // A bits are x^40..x^58 and C bits x^104..x^122 of the lengths block,
  // because both counts are whole DWs below 2^19
  logic [127:0] key_a;
  logic [127:0] key_c;
  logic [18:0]  count;
  logic [127:0] operand;
  logic [127:0] carried;
  logic [127:0] product;
  logic [95:0]  a_part;

  ghash_times_power #(.POWER(40)) u_key_a (
    .value  (hash_key),
    .result (key_a)
  );

  ghash_times_power #(.POWER(104)) u_key_c (
    .value  (hash_key),
    .result (key_c)
  );

  assign count   = c_step ? c_dw_count : a_dw_count;
  assign operand = c_step ? key_c : key_a;
  assign carried = c_step ? {a_part, 32'h0} : '0;

  ghash_mul_digit #(.WIDTH(19)) u_mul (
    .digit      (count),
    .operand    (operand),
    .accumulate (carried),
    .result     (product)
  );

  // only the MAC bits are kept
  always_ff @(posedge clk) begin
    if (a_step) begin
      a_part <= product[127:32];
    end
    if (c_step) begin
      mask <= product[127:32] ^ ekj0_top;
    end
  end

endmodule
