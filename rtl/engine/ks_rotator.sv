module ks_rotator #(
  parameter int LIVE_DEPTH = 10
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          flush,
  input  logic          head_valid,
  input  logic [127:0]  head_block,
  input  logic          second_valid,
  input  logic [127:0]  second_block,
  input  logic [4:0]    stored_words,

  input  logic          word_push,
  input  logic [63:0]   word_data,
  input  logic          word_coming,
  input  logic          block_push,
  input  logic [127:0]  block_data,
  input  logic [1:0]    block_due,

  input  logic [1:0]    take,
  output logic          block_pop,
  output logic [2:0]    word_count,

  output logic [63:0]   data_next,
  output logic [3:0]    avail_next
);

  localparam int LIVE_POINTER = $clog2(LIVE_DEPTH);
  localparam int COUNT_WIDTH  = $clog2(LIVE_DEPTH + 1);
  localparam int WORD_DEPTH   = 7;

  // words read from the opening store. the window keeps at most seven granted
  // and not yet taken, so the count fits its three bits
  logic [63:0] word_queue [8];
  logic [2:0]  word_head;
  logic [2:0]  word_tail;
  logic        word_pop;
  logic [1:0]  word_flight;

  // blocks from the ring
  logic [127:0]            live_queue [LIVE_DEPTH];
  logic [LIVE_POINTER-1:0] live_head;
  logic [LIVE_POINTER-1:0] live_tail;
  logic [COUNT_WIDTH-1:0]  live_count;

  // doublewords ready to go out, oldest in entry 0
  logic [31:0] line [6];
  logic [2:0]  line_count;
  logic [4:0]  words_left;

  // the head of the next source is read directly, and a block leaving the ring
  // is used in that cycle when no other block is queued
  logic [31:0] source [4];
  logic [2:0]  source_count;
  logic        source_from_words;

  always_comb begin
    source_from_words = words_left != 5'd0;
    source[0] = word_queue[word_head][63:32];
    source[1] = word_queue[word_head][31:0];
    source[2] = 32'd0;
    source[3] = 32'd0;
    source_count = (word_count != 3'd0) ? 3'd2 : 3'd0;
    if (!source_from_words) begin
      for (int j = 0; j < 4; j++) begin
        source[j] = (live_count == '0) ? block_data[127-32*j -: 32] : live_queue[live_head][127-32*j -: 32];
      end
      source_count = (live_count != '0 || block_push) ? 3'd4 : 3'd0;
    end
  end

  logic [1:0]  taken;
  logic [1:0]  from_line;
  logic [1:0]  from_source;
  logic [31:0] first;
  logic [31:0] second;

  assign taken       = 2'(take[0]) + 2'(take[1]);
  assign from_line   = (3'(taken) <= line_count) ? taken : 2'(line_count);
  assign from_source = taken - from_line;

  always_comb begin
    first  = line[0];
    second = line[1];
    if (line_count == 3'd1) begin
      second = source[0];
    end else if (line_count == 3'd0) begin
      first  = source[0];
      second = source[1];
    end
  end

  assign data_next[31:0]  = take[0] ? first : 32'd0;
  assign data_next[63:32] = take[1] ? (take[0] ? second : first) : 32'd0;

  // refill
  logic        source_pop;
  logic [2:0]  kept;
  logic [31:0] line_next [6];
  logic [2:0]  line_count_next;

  assign kept       = line_count - 3'(from_line);
  assign source_pop = source_count != 3'd0 && (from_source != 2'd0 || 4'(kept) + 4'(source_count) <= 4'd6);
  assign word_pop   = source_pop && source_from_words;
  assign block_pop  = source_pop && !source_from_words;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      line_next[i] = (i + int'(from_line) < 6) ? line[i+int'(from_line)] : 32'd0;
    end
    line_count_next = kept;
    if (source_pop) begin
      for (int j = 0; j < 4; j++) begin
        if (3'(j) >= 3'(from_source) && 3'(j) < source_count) begin
          line_next[3'(kept) + 3'(j) - 3'(from_source)] = source[j];
        end
      end
      line_count_next = kept + source_count - 3'(from_source);
    end
  end

  // doublewords that can be taken up to three cycles on. a store word granted
  // now is queued by then, so word_coming is counted at once, and every
  // opening word must be counted before any block. a refill only moves
  // doublewords into the line, so the count is taken from the state before it
  logic [COUNT_WIDTH-1:0] live_count_next;
  logic [2:0]             word_count_next;
  logic [3:0]             word_granted;
  logic [COUNT_WIDTH:0]   live_granted;
  logic                   opening_arrived;
  logic [7:0]             total;

  assign live_count_next = live_count + COUNT_WIDTH'(block_push) - COUNT_WIDTH'(block_pop);
  assign word_count_next = word_count + 3'(word_push) - 3'(word_pop);
  assign word_granted    = 4'(word_count) + 4'(word_push) + 4'(word_flight[0]) + 4'(word_coming);
  assign live_granted    = (COUNT_WIDTH+1)'(live_count) + (COUNT_WIDTH+1)'(block_due);
  assign opening_arrived = words_left == 5'(word_granted);
  assign total           = 8'(line_count) - 8'(taken) + 8'({word_granted, 1'b0})
                         + (opening_arrived ? 8'({live_granted, 2'b00}) : 8'd0);

  always_comb begin
    if (flush) begin
      avail_next = head_valid ? 4'd4 + {1'b0, second_valid, 2'b00} + {2'd0, word_coming, 1'b0} : 4'd0;
    end else if (total > 8'd15) begin
      avail_next = 4'd15;
    end else begin
      avail_next = total[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_head   <= '0;
      word_tail   <= '0;
      word_count  <= '0;
      word_flight <= '0;
      live_head   <= '0;
      live_tail   <= '0;
      live_count  <= '0;
      line_count  <= '0;
      words_left  <= '0;
    end else if (flush) begin
      word_head   <= '0;
      word_tail   <= second_valid ? 3'd2 : 3'd0;
      word_count  <= second_valid ? 3'd2 : 3'd0;
      word_flight <= {1'b0, word_coming};
      live_head   <= '0;
      live_tail   <= '0;
      live_count  <= '0;
      line_count  <= head_valid ? 3'd4 : 3'd0;
      words_left  <= stored_words + (second_valid ? 5'd2 : 5'd0);
    end else begin
      word_flight <= {word_flight[0], word_coming};
      if (word_push) begin
        word_tail <= word_tail + 3'd1;
      end
      if (word_pop) begin
        word_head  <= word_head + 3'd1;
        words_left <= words_left - 5'd1;
      end
      word_count <= word_count_next;
      if (block_push) begin
        live_tail <= (live_tail == LIVE_POINTER'(LIVE_DEPTH - 1)) ? '0 : live_tail + 1'b1;
      end
      if (block_pop) begin
        live_head <= (live_head == LIVE_POINTER'(LIVE_DEPTH - 1)) ? '0 : live_head + 1'b1;
      end
      live_count <= live_count_next;
      line_count <= line_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int j = 0; j < 4; j++) begin
        line[j] <= head_block[127-32*j -: 32];
      end
    end else begin
      line <= line_next;
    end
    if (flush) begin
      word_queue[0] <= second_block[127:64];
      word_queue[1] <= second_block[63:0];
    end else if (word_push) begin
      word_queue[word_tail] <= word_data;
    end
    if (block_push) begin
      live_queue[live_tail] <= block_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (4'(taken) <= 4'(line_count) + 4'(source_count));
      assert (!(block_push && live_count == COUNT_WIDTH'(LIVE_DEPTH) && !block_pop));
      assert (!(word_push && word_count == 3'(WORD_DEPTH) && !word_pop));
      assert (word_push == word_flight[1]);
      assert (!(word_pop && word_count == 3'd0));
      assert (!(block_pop && live_count == '0 && !block_push));
      assert (words_left >= 5'(word_count) + 5'(word_flight[0]) + 5'(word_flight[1]));
    end
  end

  // a take is covered by the count of three cycles before, less the two takes in between
  logic [3:0] promised [3];
  logic [1:0] taken_before [2];
  logic [3:0] settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      promised[0]     <= '0;
      promised[1]     <= '0;
      promised[2]     <= '0;
      taken_before[0] <= '0;
      taken_before[1] <= '0;
      settled         <= '0;
    end else begin
      promised[0]     <= avail_next;
      promised[1]     <= promised[0];
      promised[2]     <= promised[1];
      taken_before[0] <= taken;
      taken_before[1] <= taken_before[0];
      settled         <= flush ? 4'd0 : {settled[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !flush && settled[3] && promised[2] != 4'd15) begin
      assert (4'(taken) + 4'(taken_before[0]) + 4'(taken_before[1]) <= promised[2]);
    end
  end

endmodule
