module framer_keystream #(
  parameter int DEPTH = 16,
  parameter int TAKE_DELAY = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        iso_req,
  input  logic        eng_on,
  input  logic        start_request,
  input  logic [13:0] start_need,
  input  logic        start_close,
  input  logic        add_valid,
  input  logic [13:0] add_need,
  input  logic        add_close,
  input  logic        close,
  input  logic        abandon,
  output logic        window_open,
  output logic [1:0]  ks_take,
  output logic        ks_end,
  input  logic [63:0] ks_data,
  input  logic [3:0]  ks_avail,
  output logic [1:0]  available,
  output logic [31:0] stream_first,
  output logic [31:0] stream_second,
  input  logic [1:0]  consume,
  output logic        starved,
  output logic        idle
);

  localparam int PW = $clog2(DEPTH);

  logic [31:0]   store_even [DEPTH/2];
  logic [31:0]   store_odd [DEPTH/2];
  logic [PW-1:0] read_pointer;
  logic [PW-1:0] write_pointer;
  logic [PW:0]   stored;
  logic [1:0]    taken_now;
  logic [1:0]    taken_1;
  logic [1:0]    taken_2;
  logic [1:0]    start_age;
  logic [13:0]   owed;
  logic          closing;
  logic          flush;
  logic [5:0]    space;
  logic [1:0]    take_count;
  logic          take_allowed;
  logic [31:0]   arriving [2];

  assign flush = iso_req || !eng_on;

  // takes of this cycle and the last are not yet in ks_avail. ks_avail counts
  // a new window three cycles after ks_start, and the takes before that rely
  // on the opening's first two blocks, which ks_open_ready promises for them
  logic [2:0]  in_flight;
  logic [3:0]  credit;
  logic        credit_one;
  logic        credit_two;
  logic [13:0] remaining;

  assign taken_now = {1'b0, ks_take[0]} + {1'b0, ks_take[1]};
  assign in_flight = {1'b0, taken_now} + {1'b0, taken_1};
  assign credit = start_age == 2'd3 ? ks_avail : 4'd8;
  assign credit_one = {1'b0, credit} > {2'b0, in_flight};
  assign credit_two = {1'b0, credit} > {2'b0, in_flight} + 5'd1;
  assign space = 6'(DEPTH) - {{(5-PW){1'b0}}, stored} - {4'b0, taken_2} - {4'b0, taken_1} - {4'b0, taken_now};

  // owed counts words not yet in a take register, so ks_avail stays off its update
  assign remaining = owed - 14'(taken_now);

  assign take_allowed = window_open && start_age >= 2'(TAKE_DELAY - 1) && !flush && !abandon;

  always_comb begin
    take_count = 2'd0;
    if (take_allowed && remaining != 14'd0 && credit_one && space != 6'd0) begin
      take_count = 2'd1;
      if (remaining != 14'd1 && credit_two && space != 6'd1) begin
        take_count = 2'd2;
      end
    end
  end

  // add_valid is late, so both sums are formed and it only selects. the
  // sum is kept, or synthesis folds the select into the adder's input
  logic [13:0] owed_next;
  (* keep *) logic [13:0] owed_added;
  logic [13:0] owed_kept;

  assign owed_added = owed + add_need - 14'(taken_now);
  assign owed_kept = owed - 14'(taken_now);
  assign owed_next = add_valid ? owed_added : owed_kept;

  // window bookkeeping and takes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      start_age <= '0;
      owed <= '0;
      closing <= 1'b0;
      ks_take <= '0;
      ks_end <= 1'b0;
      taken_1 <= '0;
      taken_2 <= '0;
    end else begin
      taken_1 <= taken_now;
      taken_2 <= taken_1;
      ks_take <= take_count == 2'd2 ? 2'b11 : (take_count == 2'd1 ? 2'b01 : 2'b00);
      ks_end <= 1'b0;
      if (start_age != 2'd3) begin
        start_age <= start_age + 2'd1;
      end
      if (start_request) begin
        window_open <= 1'b1;
        start_age <= '0;
        owed <= start_need;
        closing <= start_close;
      end else if (window_open) begin
        if (abandon || flush) begin
          owed <= '0;
          closing <= 1'b1;
        end else begin
          owed <= owed_next;
          if (add_valid && add_close) begin
            closing <= 1'b1;
          end
          if (close) begin
            closing <= 1'b1;
          end
        end
        if ((closing && remaining == 14'd0 && !add_valid) || abandon || flush) begin
          window_open <= 1'b0;
          ks_end <= 1'b1;
        end
      end
    end
  end

  // buffer with the arriving words forwarded
  assign arriving[0] = ks_data[31:0];
  assign arriving[1] = ks_data[63:32];
  always_comb begin
    if (flush) begin
      available = 2'd0;
    end else if (stored >= (PW+1)'(2)) begin
      available = 2'd2;
    end else if (stored == (PW+1)'(1)) begin
      available = taken_2 != 2'd0 ? 2'd2 : 2'd1;
    end else begin
      available = taken_2;
    end
  end

  // even and odd words sit in two banks, so that each bank has one read
  // and one write value, and the lanes are swapped once at either side
  logic [31:0] even_read;
  logic [31:0] odd_read;
  logic [31:0] stored_first;
  logic [31:0] stored_second;

  assign even_read = store_even[read_pointer[PW-1:1] + (PW-1)'(read_pointer[0])];
  assign odd_read = store_odd[read_pointer[PW-1:1]];
  assign stored_first = read_pointer[0] ? odd_read : even_read;
  assign stored_second = read_pointer[0] ? even_read : odd_read;

  always_comb begin
    if (stored >= (PW+1)'(1)) begin
      stream_first = stored_first;
    end else begin
      stream_first = arriving[0];
    end
    if (stored >= (PW+1)'(2)) begin
      stream_second = stored_second;
    end else if (stored == (PW+1)'(1)) begin
      stream_second = arriving[0];
    end else begin
      stream_second = arriving[1];
    end
  end

  // consume comes late from the format unit, so the count is formed for
  // each of its values and kept, and consume only selects
  (* keep *) logic [PW:0] stored_none;
  (* keep *) logic [PW:0] stored_one;
  (* keep *) logic [PW:0] stored_two;
  logic [PW:0] stored_next;

  assign stored_none = stored + (PW+1)'(taken_2);
  assign stored_one = stored + (PW+1)'(taken_2) - (PW+1)'(1);
  assign stored_two = stored + (PW+1)'(taken_2) - (PW+1)'(2);

  always_comb begin
    case (consume)
      2'd1: stored_next = stored_one;
      2'd2: stored_next = stored_two;
      default: stored_next = stored_none;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else if (flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      write_pointer <= write_pointer + PW'(taken_2);
      read_pointer <= read_pointer + PW'(consume);
      stored <= stored_next;
    end
  end

  logic [31:0]   even_write;
  logic [31:0]   odd_write;
  logic [PW-1:0] next_pointer;

  assign even_write = write_pointer[0] ? arriving[1] : arriving[0];
  assign odd_write = write_pointer[0] ? arriving[0] : arriving[1];
  assign next_pointer = write_pointer + PW'(1);

  // each word takes its clock through a gate of its own, so that no bit
  // holds through a mux
  for (genvar i = 0; i < DEPTH/2; i++) begin : word
    logic        even_clk;
    logic        odd_clk;
    logic [31:0] even_value;
    logic [31:0] odd_value;

    clock_gate even_gate (
      .clk         (clk),
      .enable      (!flush && ((taken_2 != 2'd0 && write_pointer == PW'(2*i)) || (taken_2 == 2'd2 && next_pointer == PW'(2*i)))),
      .test_enable (test_mode),
      .gated_clk   (even_clk)
    );

    clock_gate odd_gate (
      .clk         (clk),
      .enable      (!flush && ((taken_2 != 2'd0 && write_pointer == PW'(2*i+1)) || (taken_2 == 2'd2 && next_pointer == PW'(2*i+1)))),
      .test_enable (test_mode),
      .gated_clk   (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_value <= even_write;
    end

    always_ff @(posedge odd_clk) begin
      odd_value <= odd_write;
    end

    assign store_even[i] = even_value;
    assign store_odd[i] = odd_value;
  end

  // nothing more can come for a word that is still wanted
  assign starved = !window_open && taken_1 == 2'd0 && taken_2 == 2'd0 && ks_take == 2'b00;

  assign idle = !window_open && !ks_end && ks_take == 2'b00 && taken_1 == 2'd0;

endmodule
