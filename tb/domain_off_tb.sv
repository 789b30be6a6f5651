module domain_off_tb;
  import ide_ref_pkg::*;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STREAM_CTRL = 8'h04;
  localparam logic [7:0] ADDR_FIXED = 8'h08;
  localparam logic [7:0] ADDR_KEY = 8'h10;
  localparam logic [7:0] ADDR_KEY_CMD = 8'h18;
  localparam logic [7:0] ADDR_KEY_STATUS = 8'h19;
  localparam logic [7:0] ADDR_KEY_VALID = 8'h1A;
  localparam logic [7:0] ADDR_DROP_POWER = 8'h1E;
  localparam logic [7:0] ADDR_POWER = 8'h1F;

  localparam logic [255:0] KEY = 256'h603deb10_15ca71be_2b73aef0_857d7781_1f352c07_3b6108d7_2d9810a3_0914dff4;
  localparam logic [31:0] FIXED = 32'hcafe_f00d;
  localparam logic [7:0] STREAM_ID = 8'h5a;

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

  logic        tx_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        tl_valid = 1'b0;
  logic        tl_ready;
  logic [63:0] tl_data = 64'h0;
  logic        tl_sop = 1'b0;
  logic        tl_eop = 1'b0;
  logic [1:0]  tl_dw_en = 2'b00;
  logic [1:0]  tl_stream = 2'b00;
  logic [1:0]  tl_substream = 2'b00;
  logic        tl_ide = 1'b0;
  logic        ll_valid;
  logic        ll_ready = 1'b1;
  logic [63:0] ll_data;
  logic        ll_sop;
  logic        ll_eop;
  logic [1:0]  ll_dw_en;
  logic        ll_ide;
  logic        ll_abort;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = 8'h0;
  logic [31:0] cfg_wdata = 32'h0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        pwr_iso_en = 1'b1;
  logic        pwr_good = 1'b0;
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

  // engine supply
  // While VDD_SW is off every engine output floats, so each is forced
  // unknown at the engine's own ports.
  bit engine_off = 1'b0;

  task automatic engine_supply(input bit on);
    engine_off = !on;
    if (on) begin
      release dut.engine.ks_data;
      release dut.engine.ks_avail;
      release dut.engine.ks_open_ready;
      release dut.engine.gh_afull;
      release dut.engine.gh_tag_valid;
      release dut.engine.gh_tag;
      release dut.engine.key_busy;
      release dut.engine.eng_idle;
      release dut.engine.scan_out;
    end else begin
      force dut.engine.ks_data = 'x;
      force dut.engine.ks_avail = 'x;
      force dut.engine.ks_open_ready = 'x;
      force dut.engine.gh_afull = 'x;
      force dut.engine.gh_tag_valid = 'x;
      force dut.engine.gh_tag = 'x;
      force dut.engine.key_busy = 'x;
      force dut.engine.eng_idle = 'x;
      force dut.engine.scan_out = 'x;
    end
  endtask

  // always-on outputs, from the first edge after reset
  // Data outputs count only while qualified. Outside test, scan_out carries
  // the last flop of each chain, so only the clamped engine chains count, and
  // only while the engine is off.
  bit watching = 1'b0;
  int unknown = 0;
  int failures = 0;

  always @(negedge tx_clk) begin
    if (watching) begin
      if ($isunknown({tl_ready, ll_valid, ll_sop, ll_eop, ll_dw_en, ll_ide, ll_abort})
          || (ll_valid === 1'b1 && $isunknown(ll_data)) || (engine_off && $isunknown(scan_out[6:3]))) begin
        unknown++;
        if (unknown <= 5) begin
          $display("domain off: at %t unknown output: tl_ready %b ll_valid %b ll_sop %b ll_eop %b ll_dw_en %b ll_ide %b ll_abort %b scan_out %b ll_data %h",
                   $realtime, tl_ready, ll_valid, ll_sop, ll_eop, ll_dw_en, ll_ide, ll_abort, scan_out, ll_data);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (watching && ($isunknown(cfg_ack) || (cfg_ack === 1'b1 && $isunknown(cfg_rdata)))) begin
      unknown++;
      if (unknown <= 5) begin
        $display("domain off: at %t unknown cfg_ack %b cfg_rdata %h", $realtime, cfg_ack, cfg_rdata);
      end
    end
  end

  function automatic void fail(input string message);
    failures++;
    $display("domain off: %s", message);
  endfunction

  // egress capture, one dword stream a tlp
  logic [31:0] egress_dws[$];
  logic [31:0] egress_tlps[$][$];
  bit egress_ides[$];
  bit egress_aborts[$];
  bit egress_first_ide;

  always @(negedge tx_clk) begin
    if (ll_valid === 1'b1 && ll_ready) begin
      if (ll_sop === 1'b1) begin
        egress_dws.delete();
        egress_first_ide = ll_ide;
      end
      egress_dws.push_back(ll_data[31:0]);
      if (ll_dw_en[1] === 1'b1) begin
        egress_dws.push_back(ll_data[63:32]);
      end
      if (ll_eop === 1'b1) begin
        egress_tlps.push_back(egress_dws);
        egress_ides.push_back(egress_first_ide);
        egress_aborts.push_back(ll_abort);
      end
    end
  end

  // inputs change at falling edges, clear of the flops' own updates
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    bit acked;
    acked = 1'b0;
    @(negedge reg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    for (int i = 0; i < 200 && !acked; i++) begin
      @(negedge reg_clk);
      acked = cfg_ack === 1'b1;
    end
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    @(negedge reg_clk);
    if (!acked) begin
      fail($sformatf("no cfg_ack for address %02x", address));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic send_tlp(input logic [31:0] dws[$], input bit ide);
    int beats;
    beats = (dws.size() + 1) / 2;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge tx_clk);
      tl_valid = 1'b1;
      tl_sop = beat == 0;
      tl_eop = beat == beats - 1;
      tl_dw_en = (2 * beat + 1 < dws.size()) ? 2'b11 : 2'b01;
      tl_data = {(2 * beat + 1 < dws.size()) ? dws[2 * beat + 1] : 32'h0, dws[2 * beat]};
      tl_stream = 2'd0;
      tl_substream = 2'd0;
      tl_ide = ide;
      #1ns;
      while (tl_ready !== 1'b1) begin
        @(negedge tx_clk);
        #1ns;
      end
    end
    @(negedge tx_clk);
    tl_valid = 1'b0;
    tl_sop = 1'b0;
    tl_eop = 1'b0;
  endtask

  // a posted write with a 3-dword header
  function automatic void make_write(input int payload, input int tag, output logic [31:0] dws[$]);
    dws.delete();
    dws.push_back({3'b010, 5'h00, 14'h0, 10'(payload)});
    dws.push_back({8'h00, 8'(tag), 16'h00ff});
    dws.push_back(32'h0004_2000 + 32'(tag * 256));
    for (int i = 0; i < payload; i++) begin
      dws.push_back(32'h1000_0000 * (tag % 16) + 32'(i * 32'h0101_0101));
    end
  endfunction

  task automatic wait_egress(input int count, input int limit);
    for (int i = 0; i < limit && egress_tlps.size() < count; i++) begin
      @(negedge tx_clk);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] tlp[$];
    logic [31:0] expected[$];
    logic [31:0] aad[$];
    logic [31:0] plain[$];
    window_model window;
    int polls;

    $timeformat(-9, 1, " ns", 12);
    if (reference_selftest() != 0) begin
      $fatal(1, "DOMAIN OFF FAIL: the reference pieces fail their known answers");
    end

    // engine off from the start, resets applied
    engine_supply(1'b0);
    repeat (24) @(posedge tx_clk);
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge tx_clk);
    watching = 1'b1;
    reg_read(ADDR_ID, data);
    if (data !== 32'h1de7_0001) begin
      fail($sformatf("ID reads %h", data));
    end
    reg_read(ADDR_POWER, data);
    if (data[0] !== 1'b0) begin
      fail($sformatf("POWER reads %h with the engine off", data));
    end

    // bypass tlps and one ide tlp while the engine is off
    reg_write(ADDR_FIXED, FIXED);
    reg_write(ADDR_STREAM_CTRL, {16'h0, STREAM_ID, 1'b0, 3'b000, 3'd0, 1'b1});
    for (int i = 0; i < 4; i++) begin
      make_write(1 + 3 * i, i, tlp);
      send_tlp(tlp, 1'b0);
      wait_egress(i + 1, 200);
      if (egress_tlps.size() != i + 1 || egress_tlps[i] != tlp || egress_ides[i] || egress_aborts[i]) begin
        fail($sformatf("bypass tlp %0d with the engine off did not pass unchanged", i));
      end
    end
    make_write(8, 9, tlp);
    send_tlp(tlp, 1'b1);
    repeat (100) @(posedge tx_clk);
    if (egress_tlps.size() != 4) begin
      fail("an ide tlp left egress with the engine off");
    end
    reg_read(ADDR_DROP_POWER, data);
    if (data[15:0] !== 16'd1) begin
      fail($sformatf("DROP_POWER reads %h after one ide tlp with the engine off", data));
    end
    $display("domain off: %0d bypass tlps passed with the engine off", egress_tlps.size());

    // power-good, then the key reload
    engine_supply(1'b1);
    @(negedge tx_clk);
    pwr_iso_en = 1'b0;
    pwr_good = 1'b1;
    polls = 0;
    do begin
      reg_read(ADDR_POWER, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 100);
    if (data[0] !== 1'b1) begin
      fail($sformatf("engine not on after power-good: POWER reads %h", data));
    end
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_KEY + 8'(i), KEY[255 - 32 * i -: 32]);
    end
    reg_write(ADDR_KEY_CMD, 32'h0);
    polls = 0;
    do begin
      reg_read(ADDR_KEY_STATUS, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 200);
    if (data[2:0] !== 3'b100) begin
      fail($sformatf("key load on slot 0: KEY_STATUS reads %h", data));
    end
    reg_read(ADDR_KEY_VALID, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("KEY_VALID reads %h after the load", data));
    end

    // one encrypted write against the reference
    make_write(12, 5, tlp);
    window = new(aes_expand(KEY), {FIXED, 64'd1});
    aad.push_back(ide_prefix(1'b1, 1'b0, 2'd0, STREAM_ID));
    for (int i = 0; i < 3; i++) begin
      aad.push_back(tlp[i]);
    end
    for (int i = 3; i < tlp.size(); i++) begin
      plain.push_back(tlp[i]);
    end
    expected = aad;
    window.add_tlp(aad, plain, 1'b1, expected);
    send_tlp(tlp, 1'b1);
    wait_egress(5, 400);
    if (egress_tlps.size() != 5) begin
      fail("the encrypted write did not leave egress");
    end else if (!egress_ides[4] || egress_aborts[4] || egress_tlps[4] != expected) begin
      fail("the encrypted write differs from the reference");
      foreach (expected[i]) begin
        $display("domain off: dword %0d egress %h reference %h", i,
                 i < egress_tlps[4].size() ? egress_tlps[4][i] : 32'hx, expected[i]);
      end
    end else begin
      $display("domain off: the encrypted write matches the reference (%0d dwords)", expected.size());
    end
    bypass_after_power();

    if (unknown != 0 || failures != 0) begin
      $error("DOMAIN OFF FAIL: %0d unknown samples, %0d failures", unknown, failures);
    end else begin
      $display("DOMAIN OFF PASS");
    end
    $finish;
  end

  task automatic bypass_after_power();
    logic [31:0] tlp[$];
    make_write(2, 7, tlp);
    send_tlp(tlp, 1'b0);
    wait_egress(6, 200);
    if (egress_tlps.size() != 6 || egress_tlps[5] != tlp || egress_ides[5]) begin
      fail("a bypass tlp after power-up did not pass unchanged");
    end
  endtask

  initial begin
    #400us;
    $fatal(1, "DOMAIN OFF FAIL: watchdog");
  end

endmodule
