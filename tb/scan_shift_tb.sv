module scan_shift_tb;

  localparam int CHAINS = 7;
  localparam int PATTERN_BITS = 256;

  // the tester's shift clock on both clock ports
  logic shift_clk = 1'b0;

  always begin
    #20ns;
    shift_clk = !shift_clk;
  end

  logic        tl_ready;
  logic        ll_valid;
  logic [63:0] ll_data;
  logic        ll_sop;
  logic        ll_eop;
  logic [1:0]  ll_dw_en;
  logic        ll_ide;
  logic        ll_abort;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  ide_tx dut (
    .tx_clk       (shift_clk),
    .tx_rst_n     (1'b1),
    .reg_clk      (shift_clk),
    .reg_rst_n    (1'b1),
    .tl_valid     (1'b0),
    .tl_ready     (tl_ready),
    .tl_data      (64'h0),
    .tl_sop       (1'b0),
    .tl_eop       (1'b0),
    .tl_dw_en     (2'b00),
    .tl_stream    (2'b00),
    .tl_substream (2'b00),
    .tl_ide       (1'b0),
    .ll_valid     (ll_valid),
    .ll_ready     (1'b1),
    .ll_data      (ll_data),
    .ll_sop       (ll_sop),
    .ll_eop       (ll_eop),
    .ll_dw_en     (ll_dw_en),
    .ll_ide       (ll_ide),
    .ll_abort     (ll_abort),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (8'h0),
    .cfg_wdata    (32'h0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .pwr_iso_en   (1'b0),
    .pwr_good     (1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];

  // a comma-separated list of numbers, one a chain
  function automatic int read_list(input string text, output int values [CHAINS]);
    int count;
    int first;
    count = 0;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (count < CHAINS) begin
          values[count] = text.substr(first, i - 1).atoi();
        end
        count++;
        first = i + 1;
      end
    end
    return count;
  endfunction

  initial begin
    string lengths;
    string inverts;
    int flags [CHAINS];
    int longest;
    int errors;
    int checked;
    int bit_index;
    logic expected;

    if (!$value$plusargs("lengths=%s", lengths) || !$value$plusargs("inverts=%s", inverts)
        || read_list(lengths, length) != CHAINS || read_list(inverts, flags) != CHAINS) begin
      $fatal(1, "SCAN FAIL: +lengths and +inverts must give %0d chains", CHAINS);
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        $fatal(1, "SCAN FAIL: chain %0d has no flops", c);
      end
      invert[c] = flags[c] != 0;
      longest = length[c] > longest ? length[c] : longest;
      for (int i = 0; i < PATTERN_BITS; i++) begin
        pattern[c][i] = 1'($urandom());
      end
    end

    // shift: bit i enters at edge i and leaves length cycles later
    errors = 0;
    checked = 0;
    for (int edge_index = 0; edge_index < longest + PATTERN_BITS; edge_index++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        bit_index = edge_index - length[c];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[c][bit_index] ^ invert[c];
          checked++;
          if (scan_out[c] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("scan chain %0d: bit %0d reads %b, expected %b", c, bit_index, scan_out[c], expected);
            end
          end
        end
        scan_in[c] = edge_index < PATTERN_BITS ? pattern[c][edge_index] : 1'b0;
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan chain %0d: %0d flops, %0d bits shifted through", c, length[c], PATTERN_BITS);
    end
    if (errors != 0 || checked != CHAINS * PATTERN_BITS) begin
      $error("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
