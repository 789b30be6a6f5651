module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage;
  logic synced_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 1'b0;
      synced_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      synced_n <= stage;
    end
  end

  // the tester drives resets straight from the pin in test mode
  assign reset_out_n = test_mode ? reset_in_n : synced_n;

endmodule
