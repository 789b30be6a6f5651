module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t      state;
  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic [31:0] response;

  // reg_clk side
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= DONE;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_req) begin
            request <= 1'b1;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (acknowledge_synced) begin
            request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_rdata <= response;
            state <= DONE;
          end
        end
        default: begin
          if (!acknowledge_synced) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the command holds no reset, so that an access abandoned by reg_rst_n is
  // seen whole or not at all on the tx_clk side
  always_ff @(posedge reg_clk) begin
    if (state == IDLE && cfg_req) begin
      command_write <= cfg_write;
      command_addr <= cfg_addr;
      command_wdata <= cfg_wdata;
    end
  end

  // resets to 1, so that after reg_rst_n no request is raised until the
  // tx_clk side is seen to have dropped its acknowledge
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // tx_clk side
  sync_2ff request_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign access_valid = request_synced && !acknowledge;
  assign access_write = command_write;
  assign access_addr = command_addr;
  assign access_wdata = command_wdata;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // read data crosses with the acknowledge and holds through tx_rst_n
  always_ff @(posedge tx_clk) begin
    if (access_valid) begin
      response <= command_write ? 32'd0 : access_rdata;
    end
  end

endmodule
