module power_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic pwr_iso_en,
  input  logic pwr_good,
  input  logic iso_ack,
  output logic iso_req,
  output logic eng_on,
  output logic clamp_pass,
  output logic clock_run,
  output logic engine_run
);

  // cycles of engine clock under reset, and from reset release to clamp release
  localparam int CLOCK_CYCLES = 2;
  localparam int RELEASE_CYCLES = 4;

  typedef enum logic [2:0] {
    OFF,
    CLOCK,
    RELEASE,
    ENABLE,
    ON,
    STOP_CLOCK,
    STOP_RESET
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic       iso_synced;
  logic       good_synced;
  logic       iso_held;
  logic       iso_seen;
  logic       wake;

  sync_2ff #(
    .WIDTH (2)
  ) input_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({pwr_iso_en, pwr_good}),
    .q     ({iso_synced, good_synced})
  );

  // the framer acts on the request at once, so a request seen while the engine
  // is on is held until the engine reset step, however short pwr_iso_en was
  assign iso_req = iso_synced || iso_held;
  assign wake = good_synced && !iso_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      count <= '0;
      iso_held <= 1'b0;
      iso_seen <= 1'b0;
      clamp_pass <= 1'b0;
      clock_run <= 1'b0;
      engine_run <= 1'b0;
      eng_on <= 1'b0;
    end else begin
      iso_seen <= iso_req;
      count <= count + 1'b1;
      case (state)
        OFF: begin
          if (wake) begin
            clock_run <= 1'b1;
            count <= '0;
            state <= CLOCK;
          end
        end
        CLOCK: begin
          if (!wake) begin
            clock_run <= 1'b0;
            state <= OFF;
          end else if (count == CLOCK_CYCLES - 1) begin
            engine_run <= 1'b1;
            count <= '0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!wake) begin
            clock_run <= 1'b0;
            engine_run <= 1'b0;
            state <= OFF;
          end else if (count == RELEASE_CYCLES - 1) begin
            clamp_pass <= 1'b1;
            state <= ENABLE;
          end
        end
        ENABLE: begin
          eng_on <= 1'b1;
          state <= ON;
        end
        // iso_ack counts only once the framer has seen iso_req for a cycle
        ON: begin
          iso_held <= iso_req;
          if (iso_req && iso_seen && iso_ack) begin
            clamp_pass <= 1'b0;
            eng_on <= 1'b0;
            state <= STOP_CLOCK;
          end
        end
        STOP_CLOCK: begin
          clock_run <= 1'b0;
          state <= STOP_RESET;
        end
        default: begin
          engine_run <= 1'b0;
          iso_held <= 1'b0;
          state <= OFF;
        end
      endcase
    end
  end

endmodule
