module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : bit_clamp
    sg13g2_and2_1 and_gate (
      .A (data_in[i]),
      .B (enable),
      .X (data_out[i])
    );
  end

endmodule
