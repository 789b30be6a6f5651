module framer_ingress #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 77
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_entry,
  input  logic                 pop,
  output logic [3:0]           count,
  output logic [3:0]           present,
  output logic [WIDTH-1:0]     head,
  output logic [3:0]           end_flags
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PW-1:0]    read_pointer;
  logic [PW-1:0]    write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {3'b0, push} - {3'b0, pop};
    end
  end

  // one clock gate for each entry, so that no bit holds through a mux
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate gate (
      .clk         (clk),
      .enable      (push && write_pointer == PW'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign store[e] = value;
  end

  // end flags of the first four entries, for the end-beat look-ahead
  assign head = store[read_pointer];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      present[i] = count > 4'(i);
      end_flags[i] = present[i] && store[read_pointer + PW'(i)][65];
    end
  end

endmodule
