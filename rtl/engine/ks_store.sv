module ks_store #(
  parameter int QUEUE_DEPTH = 10
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [14:0]       key_read,
  input  logic [6*15-1:0]   key_row,
  output logic [64*15-1:0]  bank_rdata,

  input  logic              open_read_valid,
  input  logic [3:0]        open_read_bank,
  input  logic [5:0]        open_read_row,
  output logic              open_read_grant,
  output logic              open_return_valid,
  output logic [63:0]       open_return_data,

  input  logic [1:0]        pair_read_valid,
  input  logic [7:0]        pair_read_bank,
  input  logic [4:0]        pair_read_pair,
  input  logic [1:0]        pair_read_index,
  output logic [1:0]        pair_read_grant,
  output logic [1:0]        pair_return_valid,
  output logic [127:0]      pair_return_data,

  input  logic              push_valid,
  input  logic [3:0]        push_bank,
  input  logic [3:0]        push_bank_low,
  input  logic [4:0]        push_pair,
  input  logic [127:0]      push_data,
  output logic [3:0]        queue_count,
  output logic              queue_empty
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  // write queue, one block per entry, written a word at a time. the low word
  // has its own bank, which differs from the high word's for H and E_K(J0)
  logic [3:0]               queue_bank [QUEUE_DEPTH];
  logic [3:0]               queue_bank_low [QUEUE_DEPTH];
  logic [4:0]               queue_pair [QUEUE_DEPTH];
  logic [127:0]             queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   queue_valid;
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic                     head_low;

  logic       write_grant;
  logic [3:0] head_bank;
  logic [5:0] head_row;
  logic [63:0] head_word;

  assign head_bank = head_low ? queue_bank_low[head] : queue_bank[head];
  assign head_row  = {queue_pair[head], head_low};

  // reads wait for queued writes to the same rows
  function automatic logic pending_write(input logic [3:0] bank, input logic [5:0] row);
    pending_write = push_valid && (row[0] ? push_bank_low : push_bank) == bank && push_pair == row[5:1];
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_valid[i] && (row[0] ? queue_bank_low[i] : queue_bank[i]) == bank && queue_pair[i] == row[5:1]) begin
        pending_write = 1'b1;
      end
    end
  endfunction

  // the two halves of an H or E_K(J0) lie in two banks and are read on their
  // own, half 1 (high) from row pair_read_pair + index in bank pair_read_bank[7:4]
  // and half 0 (low) from row pair + index in bank pair_read_bank[3:0]
  logic [5:0] pair_row [2];

  for (genvar half = 0; half < 2; half++) begin : g_pair
    assign pair_row[half]        = {pair_read_pair + 5'(pair_read_index[half]), 1'(half == 0)};
    assign pair_read_grant[half] = pair_read_valid[half] && !key_read[pair_read_bank[4*half +: 4]]
                                 && !pending_write(pair_read_bank[4*half +: 4], pair_row[half]);
  end

  // an opening word whose block waits at the head of the write queue is read
  // from the queue, since the writes and reads of one bank would otherwise
  // take turns and halve the read rate. the head is the oldest write to its
  // rows, so it is taken only when no later entry holds the same row
  logic [QUEUE_DEPTH-1:0] open_match;
  logic                   open_push_match;
  logic                   open_queued;
  logic                   open_head_only;
  logic                   open_bank_grant;
  logic                   open_queue_grant;

  always_comb begin
    open_push_match = push_valid && push_pair == open_read_row[5:1]
                   && (open_read_row[0] ? push_bank_low : push_bank) == open_read_bank;
    open_head_only  = !open_push_match;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      open_match[i] = queue_valid[i] && queue_pair[i] == open_read_row[5:1]
                   && (open_read_row[0] ? queue_bank_low[i] : queue_bank[i]) == open_read_bank;
      if (open_match[i] != (head == POINTER_WIDTH'(i))) begin
        open_head_only = 1'b0;
      end
    end
  end

  assign open_queued      = open_push_match || open_match != '0;
  assign open_bank_grant  = open_read_valid && !key_read[open_read_bank] && !open_queued;
  assign open_queue_grant = open_read_valid && open_head_only;
  assign open_read_grant  = open_bank_grant || open_queue_grant;
  assign write_grant     = queue_valid[head]
                         && !key_read[head_bank]
                         && !(open_bank_grant && open_read_bank == head_bank)
                         && !(pair_read_grant[1] && pair_read_bank[7:4] == head_bank)
                         && !(pair_read_grant[0] && pair_read_bank[3:0] == head_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      head        <= '0;
      tail        <= '0;
      head_low    <= 1'b0;
    end else begin
      if (push_valid) begin
        queue_valid[tail] <= 1'b1;
        tail              <= (tail == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (write_grant) begin
        head_low <= !head_low;
        if (head_low) begin
          queue_valid[head] <= 1'b0;
          head              <= (head == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : head + 1'b1;
        end
      end
    end
  end

  // The write word reaches all fifteen banks across the engine, so it comes
  // from its own register, loaded with the word that the queue's head will
  // show in the next cycle.
  logic [POINTER_WIDTH-1:0] next_head;
  logic                     next_low;
  logic [127:0]             next_block;

  always_comb begin
    next_head = head;
    next_low  = head_low;
    if (write_grant) begin
      next_low = !head_low;
      if (head_low) begin
        next_head = (head == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : head + 1'b1;
      end
    end
    next_block = (push_valid && tail == next_head) ? push_data : queue_data[next_head];
  end

  always_ff @(posedge clk) begin
    head_word <= next_low ? next_block[63:0] : next_block[127:64];
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_bank[tail] <= push_bank;
      queue_bank_low[tail] <= push_bank_low;
      queue_pair[tail] <= push_pair;
      queue_data[tail] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && queue_valid[tail]));
    end
  end

  always_comb begin
    queue_count = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_count = queue_count + 4'(queue_valid[i]);
    end
  end

  assign queue_empty = !(|queue_valid);

  // banks
  for (genvar b = 0; b < 15; b++) begin : g_bank
    logic       request;
    logic       write;
    logic [5:0] address;

    always_comb begin
      request = 1'b1;
      write   = 1'b0;
      address = key_row[6*b +: 6];
      if (key_read[b]) begin
        address = key_row[6*b +: 6];
      end else if (open_bank_grant && open_read_bank == 4'(b)) begin
        address = open_read_row;
      end else if (pair_read_grant[1] && pair_read_bank[7:4] == 4'(b)) begin
        address = pair_row[1];
      end else if (pair_read_grant[0] && pair_read_bank[3:0] == 4'(b)) begin
        address = pair_row[0];
      end else if (write_grant && head_bank == 4'(b)) begin
        address = head_row;
        write   = 1'b1;
      end else begin
        request = 1'b0;
      end
    end

    sram_64x64 u_bank (
      .clk   (clk),
      .req   (request),
      .we    (write),
      .addr  (address),
      .wdata (head_word),
      .rdata (bank_rdata[64*b +: 64])
    );
  end

  // read returns, two cycles after the grant, a word from the queue as well
  logic [63:0] queue_word [2];
  logic [1:0]  queue_read;

  always_ff @(posedge clk) begin
    queue_word[0] <= open_read_row[0] ? queue_data[head][63:0] : queue_data[head][127:64];
    queue_word[1] <= queue_word[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
    end else begin
      queue_read <= {queue_read[0], open_queue_grant};
    end
  end

  logic [1:0] open_pending;
  logic [1:0] pair_pending [2];
  logic [3:0] open_bank_delay [2];
  logic [3:0] pair_bank_delay [2];
  logic [3:0] pair_bank_low_delay [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pending    <= '0;
      pair_pending[0] <= '0;
      pair_pending[1] <= '0;
    end else begin
      open_pending    <= {open_pending[0], open_read_grant};
      pair_pending[0] <= {pair_pending[0][0], pair_read_grant[0]};
      pair_pending[1] <= {pair_pending[1][0], pair_read_grant[1]};
    end
  end

  always_ff @(posedge clk) begin
    open_bank_delay[0] <= open_read_bank;
    open_bank_delay[1] <= open_bank_delay[0];
    pair_bank_delay[0] <= pair_read_bank[7:4];
    pair_bank_delay[1] <= pair_bank_delay[0];
    pair_bank_low_delay[0] <= pair_read_bank[3:0];
    pair_bank_low_delay[1] <= pair_bank_low_delay[0];
  end

  assign open_return_valid = open_pending[1];
  assign open_return_data  = queue_read[1] ? queue_word[1] : bank_rdata[64*open_bank_delay[1] +: 64];
  assign pair_return_valid = {pair_pending[1][1], pair_pending[0][1]};
  assign pair_return_data  = {bank_rdata[64*pair_bank_delay[1] +: 64], bank_rdata[64*pair_bank_low_delay[1] +: 64]};

endmodule
