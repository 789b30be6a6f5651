module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 300;

  logic tx_clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #4ns;
    tx_clk = !tx_clk;
  end

  initial begin
    #3.1ns;
    forever begin
      #10ns;
      reg_clk = !reg_clk;
    end
  end

  logic        tx_rst_n;
  logic        reg_rst_n;
  logic        tl_valid;
  logic        tl_ready;
  logic [63:0] tl_data;
  logic        tl_sop;
  logic        tl_eop;
  logic [1:0]  tl_dw_en;
  logic [1:0]  tl_stream;
  logic [1:0]  tl_substream;
  logic        tl_ide;
  logic        ll_valid;
  logic        ll_ready;
  logic [63:0] ll_data;
  logic        ll_sop;
  logic        ll_eop;
  logic [1:0]  ll_dw_en;
  logic        ll_ide;
  logic        ll_abort;
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        pwr_iso_en;
  logic        pwr_good;
  logic [6:0]  scan_out;

  ide_tx dut (
    .tx_clk       (tx_clk),
    .tx_rst_n     (tx_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .tl_valid     (tl_valid),
    .tl_ready     (tl_ready),
    .tl_data      (tl_data),
    .tl_sop       (tl_sop),
    .tl_eop       (tl_eop),
    .tl_dw_en     (tl_dw_en),
    .tl_stream    (tl_stream),
    .tl_substream (tl_substream),
    .tl_ide       (tl_ide),
    .ll_valid     (ll_valid),
    .ll_ready     (ll_ready),
    .ll_data      (ll_data),
    .ll_sop       (ll_sop),
    .ll_eop       (ll_eop),
    .ll_dw_en     (ll_dw_en),
    .ll_ide       (ll_ide),
    .ll_abort     (ll_abort),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .pwr_iso_en   (pwr_iso_en),
    .pwr_good     (pwr_good),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (7'h0),
    .scan_out     (scan_out)
  );

  // control outputs, watched on both clocks
  logic [7:0] tx_controls;
  logic reg_controls;
  assign tx_controls = {tl_ready, ll_valid, ll_sop, ll_eop, ll_dw_en, ll_ide, ll_abort};
  assign reg_controls = cfg_ack;

  bit watching = 1'b0;
  int unknown = 0;
  int unknown_bits [8];
  time last_unknown [8];
  string names [8] = '{"ll_abort", "ll_ide", "ll_dw_en[0]", "ll_dw_en[1]", "ll_eop", "ll_sop", "ll_valid", "tl_ready"};

  always @(posedge tx_clk) begin
    if (watching && $isunknown(tx_controls)) begin
      unknown++;
      if (unknown <= 3) begin
        $display("reset x: at %t tl_ready ll_valid ll_sop ll_eop ll_dw_en ll_ide ll_abort = %b", $time, tx_controls);
      end
      for (int i = 0; i < 8; i++) begin
        if ($isunknown(tx_controls[i])) begin
          unknown_bits[i]++;
          last_unknown[i] = $time;
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (watching && $isunknown(reg_controls)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("reset x: at %t cfg_ack = %b", $time, reg_controls);
      end
    end
  end

  // inputs change and outputs are sampled at falling edges, clear of the
  // flops' own updates
  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output bit acked);
    acked = 1'b0;
    @(negedge reg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    for (int i = 0; i < 100 && !acked; i++) begin
      @(negedge reg_clk);
      acked = cfg_ack === 1'b1;
    end
    data = cfg_rdata;
    cfg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  initial begin
    logic [31:0] data;
    bit acked;
    int beats;

    $timeformat(-9, 1, " ns", 12);

    // inputs idle, both resets asserted from the first instant
    tx_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tl_valid = 1'b0;
    tl_data = 64'h0;
    tl_sop = 1'b0;
    tl_eop = 1'b0;
    tl_dw_en = 2'b00;
    tl_stream = 2'b00;
    tl_substream = 2'b00;
    tl_ide = 1'b0;
    ll_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'h0;
    cfg_wdata = 32'h0;
    pwr_iso_en = 1'b0;
    pwr_good = 1'b1;

    // outputs are judged from the first edge of each clock inside the reset
    repeat (2) @(posedge reg_clk);
    watching = 1'b1;
    repeat (RESET_CYCLES * 3) @(posedge tx_clk);
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("reset x: both resets released at %t", $realtime);
    repeat (WATCH_CYCLES) @(posedge tx_clk);

    // one register read and one bypass tlp after reset
    read_register(8'h00, data, acked);
    if (!acked || data !== 32'h1de7_0001) begin
      $display("reset x: ID read gave %h, acked %0d", data, acked);
      unknown++;
    end
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge tx_clk);
      tl_valid = 1'b1;
      tl_sop = beat == 0;
      tl_eop = beat == 1;
      tl_dw_en = 2'b11;
      tl_data = beat == 0 ? 64'h0000_0000_4000_0001 : 64'h0123_4567_89ab_cdef;
      #1ns;
      while (tl_ready !== 1'b1) begin
        @(negedge tx_clk);
        #1ns;
      end
    end
    @(negedge tx_clk);
    tl_valid = 1'b0;
    beats = 0;
    repeat (100) begin
      @(posedge tx_clk);
      beats += ll_valid === 1'b1;
    end
    if (beats != 2) begin
      $display("reset x: the bypass tlp left as %0d beats", beats);
      unknown++;
    end

    for (int i = 0; i < 8; i++) begin
      if (unknown_bits[i] != 0) begin
        $display("reset x: %s unknown in %0d cycles, last at %t", names[i], unknown_bits[i], last_unknown[i]);
      end
    end
    if (unknown != 0) begin
      $error("RESET X FAIL: %0d unknown or wrong samples", unknown);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "RESET X FAIL: watchdog");
  end

endmodule
