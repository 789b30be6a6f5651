module framer_isolation (
  input  logic clk,
  input  logic rst_n,
  input  logic iso_req,
  input  logic keystream_idle,
  input  logic ks_prep,
  input  logic ks_start,
  input  logic key_load,
  input  logic gh_valid,
  output logic iso_ack
);

  // only the framer's own port registers are looked at, never an engine output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iso_ack <= 1'b0;
    end else begin
      iso_ack <= iso_req && keystream_idle && !ks_prep && !ks_start && !key_load && !gh_valid;
    end
  end

endmodule
