module key_loader (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          load,
  input  logic [4:0]    load_slot,
  input  logic [255:0]  key,

  input  logic [4:0]    store_in_flight,
  input  logic          queue_empty,

  output logic          busy,
  output logic          hold_valid,
  output logic [4:0]    hold_slot,
  output logic          store_blocked,

  output logic          push_valid,
  output logic [3:0]    push_bank,
  output logic [4:0]    push_pair,
  output logic [127:0]  push_data
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    EXPAND,
    FLUSH
  } load_state_t;

  load_state_t state;
  logic        start;
  logic        expand_busy;
  logic        round_key_valid;
  logic [3:0]  round_key_index;
  logic [127:0] round_key;

  // the store must be empty so that key words meet no other writes
  assign start = state == DRAIN && store_in_flight == 5'd0 && queue_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      hold_slot <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (load) begin
            state     <= DRAIN;
            hold_slot <= load_slot;
          end
        end
        DRAIN: begin
          if (start) begin
            state <= EXPAND;
          end
        end
        EXPAND: begin
          if (round_key_valid && round_key_index == 4'd14) begin
            state <= FLUSH;
          end
        end
        default: begin
          if (queue_empty && !push_valid && !expand_busy) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  aes_key_expand u_expand (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .key      (key),
    .busy     (expand_busy),
    .rk_valid (round_key_valid),
    .rk_index (round_key_index),
    .rk_value (round_key)
  );

  assign busy          = state != IDLE || load;
  assign hold_valid    = state != IDLE;
  assign store_blocked = state != IDLE || load;

  assign push_valid = round_key_valid && state == EXPAND;
  assign push_bank  = round_key_index;
  assign push_pair  = hold_slot;
  assign push_data  = round_key;

endmodule
