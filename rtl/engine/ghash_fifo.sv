module ghash_fifo #(
  parameter int WIDTH      = 69,
  parameter int DEPTH      = 16,
  parameter int AFULL_FREE = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             afull
);

  localparam int POINTER = $clog2(DEPTH);
  localparam logic [POINTER:0] USED_LIMIT = (POINTER+1)'(DEPTH - AFULL_FREE);

  logic [WIDTH-1:0]   entries [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   used;
  logic [POINTER:0]   used_next;
  logic               write;
  logic               read;

  logic empty;

  // an empty queue passes the pushed entry straight to its head; a push
  // into a full queue is lost, so the writer must respect afull
  assign empty      = (used == '0);
  assign head_valid = !empty || push;
  assign head_data  = empty ? push_data : entries[read_pointer];
  assign read       = pop && !empty;
  assign write      = push && (used != DEPTH[POINTER:0]) && !(empty && pop);
  assign used_next  = used + {{POINTER{1'b0}}, write} - {{POINTER{1'b0}}, read};

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      afull         <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      used  <= used_next;
      afull <= (used_next > USED_LIMIT);
    end
  end

endmodule
