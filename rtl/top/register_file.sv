module register_file (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_addr,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,

  output logic [3:0]   cfg_stream_en,
  output logic [11:0]  cfg_window_n,
  output logic [31:0]  cfg_stream_id,
  output logic [11:0]  cfg_active_set,
  output logic [127:0] cfg_fixed,

  output logic         kc_valid,
  output logic [4:0]   kc_slot,
  output logic         kc_continue,
  input  logic         kc_done,
  input  logic         kc_refused,
  input  logic [3:0]   kc_cause,
  output logic [255:0] kc_key,

  input  logic [23:0]  st_key_valid,
  input  logic [23:0]  st_count_valid,
  input  logic         st_key_busy,
  input  logic [15:0]  st_drop_tag,
  input  logic [15:0]  st_drop_state,
  input  logic [15:0]  st_drop_power,
  input  logic         st_cut_event,
  output logic [4:0]   cnt_sel,
  input  logic [63:0]  cnt_value,

  input  logic         eng_on,
  input  logic         iso_req
);

  localparam logic [31:0] ID_VALUE = 32'h1DE7_0001;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_KEY_CMD = 8'h18;
  localparam logic [7:0] ADDR_KEY_STATUS = 8'h19;
  localparam logic [7:0] ADDR_KEY_VALID = 8'h1A;
  localparam logic [7:0] ADDR_COUNT_VALID = 8'h1B;
  localparam logic [7:0] ADDR_DROP_TAG = 8'h1C;
  localparam logic [7:0] ADDR_DROP_STATE = 8'h1D;
  localparam logic [7:0] ADDR_DROP_POWER = 8'h1E;
  localparam logic [7:0] ADDR_POWER = 8'h1F;
  localparam logic [7:0] ADDR_COUNT_SEL = 8'h20;
  localparam logic [7:0] ADDR_COUNT_LO = 8'h21;
  localparam logic [7:0] ADDR_COUNT_HI = 8'h22;

  logic [15:0] stream_ctrl [4];
  logic [31:0] fixed [4];
  logic [31:0] key_word [8];
  logic        command_pending;
  logic        load_waiting;
  logic [4:0]  load_slot;
  logic        load_refused;
  logic        load_done;
  logic [3:0]  refuse_cause;
  logic        cut_sticky;

  // address decode
  logic execute;
  logic is_stream_ctrl;
  logic is_fixed;
  logic is_key;
  logic load_finished;
  logic status_busy;
  logic status_done;

  assign is_stream_ctrl = access_addr[7:2] == 6'b000001;
  assign is_fixed = access_addr[7:2] == 6'b000010;
  assign is_key = access_addr[7:3] == 5'b00010;
  assign execute = access_valid;

  // the load ends in the cycle in which its slot's key-valid sets
  assign load_finished = load_waiting && st_key_valid[load_slot] && !st_key_busy;
  assign status_busy = command_pending || (load_waiting && !load_finished) || st_key_busy;
  assign status_done = load_done || load_finished;

  // read data
  always_comb begin
    access_rdata = '0;
    if (is_stream_ctrl) begin
      access_rdata[15:0] = stream_ctrl[access_addr[1:0]];
    end else if (is_fixed) begin
      access_rdata = fixed[access_addr[1:0]];
    end else begin
      case (access_addr)
        ADDR_ID: access_rdata = ID_VALUE;
        ADDR_KEY_STATUS: access_rdata[7:0] = {refuse_cause, 1'b0, status_done, load_refused, status_busy};
        ADDR_KEY_VALID: access_rdata[23:0] = st_key_valid;
        ADDR_COUNT_VALID: access_rdata[23:0] = st_count_valid;
        ADDR_DROP_TAG: access_rdata[15:0] = st_drop_tag;
        ADDR_DROP_STATE: access_rdata[15:0] = st_drop_state;
        ADDR_DROP_POWER: access_rdata[15:0] = st_drop_power;
        ADDR_POWER: access_rdata[2:0] = {cut_sticky, iso_req, eng_on};
        ADDR_COUNT_SEL: access_rdata[4:0] = cnt_sel;
        ADDR_COUNT_LO: access_rdata = cnt_value[31:0];
        ADDR_COUNT_HI: access_rdata = cnt_value[63:32];
        default: access_rdata = '0;
      endcase
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        stream_ctrl[i] <= '0;
        fixed[i] <= '0;
      end
      for (int i = 0; i < 8; i++) begin
        key_word[i] <= '0;
      end
      cnt_sel <= '0;
    end else if (execute && access_write) begin
      if (is_stream_ctrl) begin
        stream_ctrl[access_addr[1:0]] <= {access_wdata[15:8], 1'b0, access_wdata[6:0]};
      end
      if (is_fixed) begin
        fixed[access_addr[1:0]] <= access_wdata;
      end
      if (is_key) begin
        key_word[access_addr[2:0]] <= access_wdata;
      end
      if (access_addr == ADDR_COUNT_SEL) begin
        cnt_sel <= access_wdata[4:0];
      end
    end
  end

  for (genvar st = 0; st < 4; st++) begin : stream
    assign cfg_stream_en[st] = stream_ctrl[st][0];
    assign cfg_window_n[3*st +: 3] = stream_ctrl[st][3:1];
    assign cfg_active_set[3*st +: 3] = stream_ctrl[st][6:4];
    assign cfg_stream_id[8*st +: 8] = stream_ctrl[st][15:8];
    assign cfg_fixed[32*st +: 32] = fixed[st];
  end

  for (genvar k = 0; k < 8; k++) begin : key
    assign kc_key[255-32*k -: 32] = key_word[k];
  end

  // key command and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kc_valid <= 1'b0;
      kc_slot <= '0;
      kc_continue <= 1'b0;
      command_pending <= 1'b0;
      load_waiting <= 1'b0;
      load_slot <= '0;
      load_refused <= 1'b0;
      load_done <= 1'b0;
      refuse_cause <= '0;
    end else begin
      kc_valid <= 1'b0;

      // isolation abandons the load, and its key-valid never sets
      if (load_finished || (load_waiting && (iso_req || !eng_on))) begin
        load_waiting <= 1'b0;
        load_done <= load_finished;
      end

      if (kc_done) begin
        command_pending <= 1'b0;
        if (kc_refused) begin
          load_refused <= 1'b1;
          refuse_cause <= kc_cause;
        end else begin
          load_waiting <= 1'b1;
          load_slot <= kc_slot;
        end
      end

      if (execute && access_write && access_addr == ADDR_KEY_CMD) begin
        kc_valid <= 1'b1;
        kc_slot <= access_wdata[4:0];
        kc_continue <= access_wdata[8];
        command_pending <= 1'b1;
        load_refused <= 1'b0;
        load_done <= 1'b0;
        refuse_cause <= '0;
      end
    end
  end

  // power status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_sticky <= 1'b0;
    end else begin
      if (execute && access_write && access_addr == ADDR_POWER && access_wdata[2]) begin
        cut_sticky <= 1'b0;
      end
      if (st_cut_event) begin
        cut_sticky <= 1'b1;
      end
    end
  end

endmodule
