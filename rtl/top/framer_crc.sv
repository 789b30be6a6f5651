module framer_crc (
  input  logic [31:0] crc_state,
  input  logic        crc_init,
  input  logic [63:0] data,
  input  logic [1:0]  lane_en,
  output logic [31:0] crc_mid,
  output logic [31:0] crc_out
);

  // reflected crc-32, first wire byte is bits [31:24] of a doubleword
  function automatic logic [31:0] crc_dw(input logic [31:0] crc, input logic [31:0] dw);
    logic [31:0] c;
    c = crc;
    for (int b = 3; b >= 0; b--) begin
      c = c ^ {24'h0, dw[8*b +: 8]};
      for (int k = 0; k < 8; k++) begin
        c = (c >> 1) ^ (32'hEDB8_8320 & {32{c[0]}});
      end
    end
    return c;
  endfunction

  // the update is linear, so each result bit is the parity of a fixed subset
  // of {data, crc_in}; the subsets are worked out here from unit vectors and
  // every bit becomes one balanced xor tree
  typedef logic [31:0][95:0] mask_t;

  function automatic mask_t masks(input int lanes);
    mask_t m;
    logic [95:0] unit;
    logic [31:0] column;
    for (int k = 0; k < 96; k++) begin
      unit = 96'd1 << k;
      case (lanes)
        1: column = crc_dw(unit[31:0], unit[63:32]);
        2: column = crc_dw(unit[31:0], unit[95:64]);
        default: column = crc_dw(crc_dw(unit[31:0], unit[63:32]), unit[95:64]);
      endcase
      for (int j = 0; j < 32; j++) begin
        m[j][k] = column[j];
      end
    end
    return m;
  endfunction

  localparam mask_t MASK_LOW = masks(1);
  localparam mask_t MASK_HIGH = masks(2);
  localparam mask_t MASK_BOTH = masks(3);

  // the start value is chosen late, by the packet's first beat, so the
  // register's part of each parity is formed first and the choice is made
  // between it and the start value's constant part
  localparam logic [31:0] START = 32'hFFFF_FFFF;

  logic [31:0] crc_in;
  logic [31:0] crc_low;
  logic [31:0] crc_high;
  logic [31:0] crc_both;

  assign crc_in = crc_init ? START : crc_state;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_low[j] = (^(data & MASK_LOW[j][95:32]))
                 ^ (crc_init ? ^(START & MASK_LOW[j][31:0]) : ^(crc_state & MASK_LOW[j][31:0]));
      crc_high[j] = (^(data & MASK_HIGH[j][95:32]))
                  ^ (crc_init ? ^(START & MASK_HIGH[j][31:0]) : ^(crc_state & MASK_HIGH[j][31:0]));
      crc_both[j] = (^(data & MASK_BOTH[j][95:32]))
                  ^ (crc_init ? ^(START & MASK_BOTH[j][31:0]) : ^(crc_state & MASK_BOTH[j][31:0]));
    end
  end

  assign crc_mid = lane_en[0] ? crc_low : crc_in;

  always_comb begin
    case (lane_en)
      2'b01: crc_out = crc_low;
      2'b10: crc_out = crc_high;
      2'b11: crc_out = crc_both;
      default: crc_out = crc_in;
    endcase
  end

endmodule
