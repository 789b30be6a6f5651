`timescale 1ns/1ps

module topinfra_tb;

  int errors = 0;
  bit break_check = 0;

  // clocks and resets
  logic tx_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tx_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic tx_reset_n;
  logic reg_reset_n;

  always #4 tx_clk = !tx_clk;

  initial begin
    #3.3;
    forever #10 reg_clk = !reg_clk;
  end

  reset_sync tx_reset_sync (
    .clk         (tx_clk),
    .reset_in_n  (tx_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (tx_reset_n)
  );

  reset_sync reg_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_n)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // register port and register file
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  logic [3:0]   cfg_stream_en;
  logic [11:0]  cfg_window_n;
  logic [31:0]  cfg_stream_id;
  logic [11:0]  cfg_active_set;
  logic [127:0] cfg_fixed;
  logic         kc_valid;
  logic [4:0]   kc_slot;
  logic         kc_continue;
  logic         kc_done = 1'b0;
  logic         kc_refused = 1'b0;
  logic [3:0]   kc_cause = '0;
  logic [255:0] kc_key;
  logic [23:0]  st_key_valid = '0;
  logic [23:0]  st_count_valid = 24'h00A5A5;
  logic         st_key_busy = 1'b0;
  logic [15:0]  st_drop_tag = 16'h0011;
  logic [15:0]  st_drop_state = 16'h0022;
  logic [15:0]  st_drop_power = 16'h0033;
  logic         st_cut_event = 1'b0;
  logic [4:0]   cnt_sel;
  logic [63:0]  cnt_value;
  logic         regs_eng_on = 1'b1;

  register_port port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_reset_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .tx_clk       (tx_clk),
    .tx_rst_n     (tx_reset_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  register_file registers (
    .clk            (tx_clk),
    .rst_n          (tx_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .cfg_stream_en  (cfg_stream_en),
    .cfg_window_n   (cfg_window_n),
    .cfg_stream_id  (cfg_stream_id),
    .cfg_active_set (cfg_active_set),
    .cfg_fixed      (cfg_fixed),
    .kc_valid       (kc_valid),
    .kc_slot        (kc_slot),
    .kc_continue    (kc_continue),
    .kc_done        (kc_done),
    .kc_refused     (kc_refused),
    .kc_cause       (kc_cause),
    .kc_key         (kc_key),
    .st_key_valid   (st_key_valid),
    .st_count_valid (st_count_valid),
    .st_key_busy    (st_key_busy),
    .st_drop_tag    (st_drop_tag),
    .st_drop_state  (st_drop_state),
    .st_drop_power  (st_drop_power),
    .st_cut_event   (st_cut_event),
    .cnt_sel        (cnt_sel),
    .cnt_value      (cnt_value),
    .eng_on         (regs_eng_on),
    .iso_req        (1'b0)
  );

  assign cnt_value = {27'd0, cnt_sel, 27'd0, cnt_sel} ^ 64'h0123_4567_89AB_CDEF;

  // key command stand-in: answers after three cycles, refuses slots above 23,
  // and expands accepted keys for twenty cycles
  int key_expand_left = 0;

  always @(posedge tx_clk) begin
    kc_done <= 1'b0;
    if (kc_valid) begin
      fork
        begin
          repeat (2) @(posedge tx_clk);
          kc_done <= 1'b1;
          kc_refused <= kc_slot > 23;
          kc_cause <= (kc_slot > 23) ? 4'd5 : 4'd0;
          if (kc_slot <= 23) begin
            st_key_valid[kc_slot] <= 1'b0;
            key_expand_left = 60;
          end
        end
      join_none
    end
    if (key_expand_left > 0) begin
      st_key_busy <= 1'b1;
      key_expand_left--;
      if (key_expand_left == 0) begin
        st_key_busy <= 1'b0;
        st_key_valid[kc_slot] <= 1'b1;
      end
    end
  end

  // ack monitor: one cycle, only while a request is held
  int ack_count = 0;

  always @(negedge reg_clk) begin
    if (cfg_ack) begin
      ack_count++;
      if (!cfg_req) begin
        fail("cfg_ack without cfg_req");
      end
    end
  end

  // master, dropped by reg_rst_n like the rest of the reg_clk domain; it
  // looks at the port 1 ns after each edge
  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int wait_cycles = 0;
    done = 0;
    rdata = 'x;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      #1;
      if (!reg_rst_n) begin
        break;
      end
      if (cfg_ack) begin
        rdata = cfg_rdata;
        done = 1;
        @(posedge reg_clk);
        #1;
        break;
      end
      wait_cycles++;
      if (wait_cycles > 400) begin
        fail($sformatf("no cfg_ack for address %02h", addr));
        break;
      end
    end
    cfg_req = 1'b0;
    if (done && cfg_ack) begin
      fail("cfg_ack longer than one cycle");
    end
  endtask

  task automatic cfg_write_word(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit done;
    cfg_access(1'b1, addr, wdata, rdata, done);
    if (!done) begin
      fail($sformatf("write to %02h not done", addr));
    end
  endtask

  task automatic cfg_expect(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit done;
    cfg_access(1'b0, addr, '0, rdata, done);
    if (!done || rdata !== expected) begin
      fail($sformatf("read %02h gave %08h, expected %08h", addr, rdata, expected));
    end
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] rdata);
    bit done;
    cfg_access(1'b0, addr, '0, rdata, done);
    if (!done) begin
      fail($sformatf("read %02h not done", addr));
    end
  endtask

  // register map
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] model [8'h00:8'h22];
    logic [7:0]  addr;

    begin
      realtime start;
      start = $realtime;
      cfg_expect(8'h00, break_check ? 32'h1DE7_0002 : 32'h1DE7_0001);
      $display("registers: a read takes %0.1f reg_clk cycles from cfg_req to the end of cfg_ack",
               ($realtime - start) / 20.0);
    end

    // stream control and fixed fields
    cfg_write_word(8'h05, 32'hFFFF_ABDB);
    cfg_expect(8'h05, 32'h0000_AB5B);
    if (cfg_stream_en !== 4'b0010 || cfg_window_n[5:3] !== 3'd5 || cfg_active_set[5:3] !== 3'b101 ||
        cfg_stream_id[15:8] !== 8'hAB) begin
      fail("stream 1 fields not on the framer side");
    end
    cfg_write_word(8'h0A, 32'hCAFE_F00D);
    cfg_expect(8'h0A, 32'hCAFE_F00D);
    if (cfg_fixed[95:64] !== 32'hCAFE_F00D) begin
      fail("FIXED[2] not on the framer side");
    end

    // key staging reads zero and lands in order
    for (int k = 0; k < 8; k++) begin
      cfg_write_word(8'h10 + k, 32'h1000_0000 * (k + 1) + k);
    end
    cfg_expect(8'h13, 32'd0);
    if (kc_key[255:224] !== 32'h1000_0000 || kc_key[31:0] !== 32'h8000_0007) begin
      fail("key word order");
    end

    // key command accepted, then refused
    cfg_write_word(8'h18, 32'h0000_0103);
    cfg_read(8'h19, value);
    if (value[0] !== 1'b1) begin
      fail("KEY_STATUS busy not set during a load");
    end
    repeat (40) @(posedge reg_clk);
    cfg_expect(8'h19, 32'h0000_0004);
    if (kc_slot !== 5'd3 || kc_continue !== 1'b1) begin
      fail("key command fields");
    end
    cfg_write_word(8'h18, 32'h0000_001E);
    repeat (4) @(posedge reg_clk);
    cfg_expect(8'h19, 32'h0000_0052);

    // a load withdrawn by isolation ends busy with done clear
    cfg_write_word(8'h18, 32'h0000_0004);
    regs_eng_on = 1'b0;
    repeat (2) @(posedge reg_clk);
    cfg_expect(8'h19, {31'd0, st_key_busy});
    regs_eng_on = 1'b1;
    wait (!st_key_busy);
    repeat (2) @(posedge reg_clk);
    cfg_expect(8'h19, 32'h0);

    // status inputs and power sticky bit
    cfg_expect(8'h1B, 32'h0000_A5A5);
    cfg_expect(8'h1C, 32'h0000_0011);
    cfg_expect(8'h1D, 32'h0000_0022);
    cfg_expect(8'h1E, 32'h0000_0033);
    cfg_expect(8'h1F, 32'h0000_0001);
    @(posedge tx_clk);
    st_cut_event <= 1'b1;
    @(posedge tx_clk);
    st_cut_event <= 1'b0;
    cfg_expect(8'h1F, 32'h0000_0005);
    cfg_write_word(8'h1F, 32'h0000_0004);
    cfg_expect(8'h1F, 32'h0000_0001);

    // counter readback, high word latched by the low read
    cfg_write_word(8'h20, 32'hFFFF_FFF5);
    cfg_expect(8'h20, 32'h0000_0015);
    cfg_expect(8'h21, 32'h89AB_CDEF ^ 32'h15);
    cfg_expect(8'h22, 32'h0123_4567 ^ 32'h15);
    cfg_write_word(8'h20, 32'h0000_0002);
    cfg_expect(8'h22, 32'h0123_4567 ^ 32'h02);

    // read-only and unused addresses
    cfg_write_word(8'h00, 32'h0);
    cfg_expect(8'h00, 32'h1DE7_0001);
    cfg_write_word(8'h40, 32'hFFFF_FFFF);
    cfg_expect(8'h40, 32'h0);
    cfg_expect(8'h0C, 32'h0);

    // random accesses against a model of the read-write registers
    for (int a = 8'h04; a <= 8'h0B; a++) begin
      cfg_read(8'(a), model[a]);
    end
    for (int i = 0; i < 40; i++) begin
      addr = 8'h04 + 8'($urandom_range(7));
      if ($urandom_range(1)) begin
        value = $urandom;
        cfg_write_word(addr, value);
        model[addr] = (addr < 8'h08) ? {16'd0, value[15:8], 1'b0, value[6:0]} : value;
      end else begin
        cfg_expect(addr, model[addr]);
      end
    end
  endtask

  task automatic pulse_reset(input bit tx_side, input bit reg_side, input int tx_cycles);
    @(negedge tx_clk);
    if (tx_side) begin
      tx_rst_n <= 1'b0;
    end
    if (reg_side) begin
      reg_rst_n <= 1'b0;
    end
    repeat (tx_cycles) @(negedge tx_clk);
    tx_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
  endtask

  // a reset of either domain in every cycle of an access, then an access in
  // the first cycle after the reset ends
  task automatic test_reset_in_access(input bit tx_side, input bit reg_side);
    logic [31:0] rdata;
    logic [31:0] after;
    bit done;
    int acks_before;
    int length;
    int abandoned = 0;
    int landed = 0;
    int cleared = 0;

    for (int offset = 0; offset < 150; offset += 3) begin
      cfg_write_word(8'h08, 32'h0BAD_0000);
      cfg_write_word(8'h06, 32'h0000_1234);
      acks_before = ack_count;

      // minimum lengths: two cycles of the domain's own clock
      length = reg_side ? 5 : 2;
      fork
        cfg_access(1'b1, 8'h08, 32'h600D_0000 + offset, rdata, done);
        begin
          #(offset * 1ns);
          pulse_reset(tx_side, reg_side, length);
        end
      join

      if (reg_side && !done && ack_count != acks_before) begin
        fail("abandoned access was acknowledged");
      end

      // master's first cycle after its reset ends
      if (reg_side) begin
        wait (reg_rst_n);
        @(posedge reg_clk);
      end else if (tx_side) begin
        wait (tx_rst_n);
      end
      cfg_read(8'h08, after);
      abandoned += !done;
      landed += after === 32'h600D_0000 + offset;
      cleared += after === 32'h0;

      if (!reg_side && !done) begin
        fail("access lost in a tx_clk reset");
      end
      if (tx_side && after !== 32'h600D_0000 + offset && after !== 32'h0) begin
        fail($sformatf("tx reset at %0d: FIXED[0] %08h", offset, after));
      end
      if (!tx_side && after !== 32'h600D_0000 + offset && !(after === 32'h0BAD_0000 && !done)) begin
        fail($sformatf("reg reset at %0d: FIXED[0] %08h", offset, after));
      end
      if (!tx_side) begin
        cfg_expect(8'h06, 32'h0000_1234);
      end else begin
        cfg_expect(8'h00, 32'h1DE7_0001);
      end
    end
    $display("reset in access (tx %0d, reg %0d): 50 offsets, %0d abandoned, %0d writes landed, %0d cleared",
             tx_side, reg_side, abandoned, landed, cleared);
  endtask

  // reg_clk reset pulses far below the minimum, in every part of an access:
  // the port must still never acknowledge a request it did not execute
  task automatic test_short_reg_reset();
    logic [31:0] rdata;
    bit done;
    for (int offset = 0; offset < 160; offset += 2) begin
      cfg_write_word(8'h0B, 32'h0);
      fork
        cfg_access(1'b1, 8'h0B, 32'h7700_0000 + offset, rdata, done);
        begin
          #(offset * 1ns);
          reg_rst_n = 1'b0;
          #1ns;
          reg_rst_n = 1'b1;
        end
      join
      if (!done) begin
        cfg_write_word(8'h0B, 32'h7700_0000 + offset);
      end
      cfg_expect(8'h0B, 32'h7700_0000 + offset);
    end
  endtask

  task automatic test_access_after_reset(input bit tx_side, input bit reg_side);
    for (int i = 0; i < 6; i++) begin
      pulse_reset(tx_side, reg_side, reg_side ? 5 : 2 + i);
      if (i % 2 == 1) begin
        @(posedge reg_clk);
      end
      cfg_write_word(8'h09, 32'h5EED_0000 + i);
      cfg_expect(8'h09, 32'h5EED_0000 + i);
    end
  endtask

  // egress queues
  logic        fo_valid = 1'b0;
  logic        fo_ready;
  logic [63:0] fo_data = '0;
  logic        fo_sop = 1'b0;
  logic        fo_eop = 1'b0;
  logic [1:0]  fo_dw_en = 2'b11;
  logic        fo_ide = 1'b0;
  logic        fo_abort = 1'b0;
  logic        fo_hdr = 1'b0;
  logic [9:0]  eg_backlog;
  logic        ll_valid;
  logic        ll_ready = 1'b1;
  logic [63:0] ll_data;
  logic        ll_sop;
  logic        ll_eop;
  logic [1:0]  ll_dw_en;
  logic        ll_ide;
  logic        ll_abort;

  egress_queue egress (
    .clk        (tx_clk),
    .rst_n      (tx_reset_n),
    .test_mode  (test_mode),
    .fo_valid   (fo_valid),
    .fo_ready   (fo_ready),
    .fo_data    (fo_data),
    .fo_sop     (fo_sop),
    .fo_eop     (fo_eop),
    .fo_dw_en   (fo_dw_en),
    .fo_ide     (fo_ide),
    .fo_abort   (fo_abort),
    .fo_hdr     (fo_hdr),
    .eg_backlog (eg_backlog),
    .ll_valid   (ll_valid),
    .ll_ready   (ll_ready),
    .ll_data    (ll_data),
    .ll_sop     (ll_sop),
    .ll_eop     (ll_eop),
    .ll_dw_en   (ll_dw_en),
    .ll_ide     (ll_ide),
    .ll_abort   (ll_abort)
  );

  typedef struct packed {
    logic [63:0] data;
    logic        sop;
    logic        eop;
    logic [1:0]  dw_en;
    logic        ide;
    logic        abort;
  } beat_t;

  beat_t expected [$];
  bit    taken_last = 0;
  int    sent_count = 0;
  int    spill_reads = 0;
  bit    check_idle_sram = 0;

  always @(posedge tx_clk) begin
    beat_t seen;
    beat_t want;
    if (!tx_reset_n) begin
      expected.delete();
      taken_last <= 1'b0;
    end else begin
      taken_last <= fo_valid && fo_ready;
      if (ll_valid && ll_ready) begin
        seen = {ll_data, ll_sop, ll_eop, ll_dw_en, ll_ide, ll_abort};
        if (expected.size() == 0) begin
          fail("egress beat with nothing expected");
        end else begin
          want = expected.pop_front();
          if (seen !== want) begin
            fail($sformatf("egress beat %0d: %h, expected %h", sent_count, seen, want));
          end
        end
        sent_count++;
      end
      if (fo_valid && fo_ready) begin
        expected.push_back({fo_data, fo_sop, fo_eop, fo_dw_en, fo_ide && fo_sop, fo_abort && fo_eop});
      end
      if (egress.header_queue.req || egress.payload_queue.req) begin
        spill_reads++;
        if (check_idle_sram) begin
          fail("queue memory used while ll_ready held");
        end
      end
    end
  end

  // eg_backlog counts a beat from the cycle after egress takes it, so the
  // beat taken at the last edge is not in it yet
  always @(negedge tx_clk) begin
    if (tx_reset_n && eg_backlog != expected.size() - int'(taken_last)) begin
      fail($sformatf("eg_backlog %0d, expected %0d", eg_backlog, expected.size() - int'(taken_last)));
    end
  end

  // TLP source: header beats first, payload, then a tail of header beats
  int fo_valid_percent = 100;
  bit source_on = 0;
  int source_max_beats = 40;
  bit source_all_header = 0;

  task automatic send_tlp();
    int beats;
    int head;
    int tail;
    bit ide;
    beats = $urandom_range(source_max_beats, 1);
    head = $urandom_range(3, 1);
    ide = $urandom_range(1);
    tail = ide ? $urandom_range(3) : 0;
    for (int b = 0; b < beats; b++) begin
      while ($urandom_range(99) >= fo_valid_percent) begin
        fo_valid <= 1'b0;
        @(negedge tx_clk);
      end
      fo_valid <= 1'b1;
      fo_data <= {$urandom, $urandom};
      fo_sop <= b == 0;
      fo_eop <= b == beats - 1;
      fo_dw_en <= (b == beats - 1 && $urandom_range(1)) ? 2'b01 : 2'b11;
      fo_ide <= ide;
      fo_abort <= $urandom_range(9) == 0;
      fo_hdr <= source_all_header || b < head || b >= beats - tail;
      @(posedge tx_clk);
      while (!fo_ready) begin
        @(posedge tx_clk);
      end
      @(negedge tx_clk);
    end
    fo_valid <= 1'b0;
  endtask

  initial begin
    @(negedge tx_clk);
    forever begin
      if (source_on && tx_reset_n) begin
        send_tlp();
      end else begin
        fo_valid <= 1'b0;
        @(negedge tx_clk);
      end
    end
  end

  task automatic wait_drained();
    int guard = 0;
    while (expected.size() != 0 || ll_valid) begin
      @(negedge tx_clk);
      guard++;
      if (guard > 20000) begin
        fail("egress never drained");
        break;
      end
    end
  endtask

  task automatic test_egress();
    int bubbles;
    int beats;

    // link always ready: registers only
    source_on = 1;
    ll_ready <= 1'b1;
    check_idle_sram = 1;
    repeat (600) @(negedge tx_clk);
    source_on = 0;
    wait_drained();
    check_idle_sram = 0;
    $display("egress: %0d beats with the link ready, memory accesses %0d", sent_count, spill_reads);

    // random link stalls
    fo_valid_percent = 80;
    source_on = 1;
    for (int i = 0; i < 3000; i++) begin
      ll_ready <= $urandom_range(2) != 0;
      @(negedge tx_clk);
    end
    source_on = 0;
    ll_ready <= 1'b1;
    wait_drained();
    $display("egress: %0d beats after random stalls, memory accesses %0d", sent_count, spill_reads);

    // long stall with long TLPs until both queues push back, then a full-rate drain
    fo_valid_percent = 100;
    source_max_beats = 300;
    ll_ready <= 1'b0;
    source_on = 1;
    repeat (1500) @(negedge tx_clk);
    if (fo_ready) begin
      fail("fo_ready still set with the queues full");
    end
    $display("egress: backlog %0d after the stall", eg_backlog);
    source_on = 0;
    @(negedge tx_clk);
    beats = expected.size();
    ll_ready <= 1'b1;
    @(negedge tx_clk);
    while (!ll_valid) begin
      @(negedge tx_clk);
    end
    bubbles = 0;
    while (expected.size() != 0) begin
      if (!ll_valid) begin
        bubbles++;
      end
      @(negedge tx_clk);
    end
    $display("egress: drained %0d beats with %0d idle cycles", beats, bubbles);
    if (bubbles != 0) begin
      fail("drain below full rate");
    end

    // header beats only: header queue and run list fill
    for (int phase = 0; phase < 2; phase++) begin
      source_all_header = phase == 0;
      source_max_beats = phase == 0 ? 40 : 4;
      ll_ready <= 1'b0;
      source_on = 1;
      repeat (1000) @(negedge tx_clk);
      if (fo_ready) begin
        fail("fo_ready still set with the header queue or run list full");
      end
      if (phase == 0) begin
        $display("egress: backlog %0d after a stall with header beats only", eg_backlog);
      end else begin
        $display("egress: backlog %0d after a stall with short TLPs", eg_backlog);
      end
      source_on = 0;
      ll_ready <= 1'b1;
      wait_drained();
    end
    source_all_header = 0;

    // stall, then drain while the source keeps sending
    source_max_beats = 40;
    ll_ready <= 1'b0;
    source_on = 1;
    repeat (300) @(negedge tx_clk);
    ll_ready <= 1'b1;
    repeat (20) @(negedge tx_clk);
    bubbles = 0;
    for (int i = 0; i < 1500; i++) begin
      if (!ll_valid) begin
        bubbles++;
      end
      @(negedge tx_clk);
    end
    $display("egress: %0d idle cycles in 1500 while draining under load", bubbles);
    if (bubbles != 0) begin
      fail("egress idle while beats were queued");
    end
    source_on = 0;
    wait_drained();

    // tx_clk reset in mid-traffic, then traffic from the first cycle after
    fo_valid_percent = 90;
    source_on = 1;
    for (int i = 0; i < 400; i++) begin
      ll_ready <= $urandom_range(3) != 0;
      @(negedge tx_clk);
    end
    pulse_reset(1'b1, 1'b0, 2);
    @(negedge tx_clk);
    if (ll_valid || eg_backlog != 0) begin
      fail("egress not empty after tx_clk reset");
    end
    for (int i = 0; i < 1000; i++) begin
      ll_ready <= $urandom_range(3) != 0;
      @(negedge tx_clk);
    end
    source_on = 0;
    ll_ready <= 1'b1;
    wait_drained();
    $display("egress: %0d beats in all", sent_count);
  endtask

  // power sequencer, wired as in ide_tx
  logic pwr_iso_en = 1'b0;
  logic pwr_good = 1'b0;
  logic iso_ack = 1'b0;
  logic iso_req;
  logic eng_on;
  logic clamp_pass;
  logic clock_run;
  logic engine_run;
  logic clamp_enable;
  logic eng_rst_n;
  logic engine_clk;
  logic [1:0] clamped;

  power_sequencer sequencer (
    .clk        (tx_clk),
    .rst_n      (tx_reset_n),
    .pwr_iso_en (pwr_iso_en),
    .pwr_good   (pwr_good),
    .iso_ack    (iso_ack),
    .iso_req    (iso_req),
    .eng_on     (eng_on),
    .clamp_pass (clamp_pass),
    .clock_run  (clock_run),
    .engine_run (engine_run)
  );

  assign clamp_enable = test_mode ? !pwr_iso_en : clamp_pass;

  reset_sync engine_reset_sync (
    .clk         (tx_clk),
    .reset_in_n  (tx_rst_n && (engine_run || test_mode)),
    .test_mode   (test_mode),
    .reset_out_n (eng_rst_n)
  );

  clock_gate engine_clock_gate (
    .clk         (tx_clk),
    .enable      (clock_run),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  iso_clamp #(
    .WIDTH (2)
  ) engine_clamp (
    .enable   (clamp_enable),
    .data_in  (2'b11),
    .data_out (clamped)
  );

  // engine clock edges seen in each tx_clk cycle
  int engine_edges = 0;
  int cycle = 0;
  int first_clock;
  int first_release;
  int first_pass;
  int first_on;
  int last_pass;
  int last_clock;
  int first_reset;
  int iso_cycle;
  int request_cycle;

  always @(posedge engine_clk) begin
    engine_edges++;
  end

  // iso_ack stand-in: follows iso_req after a few cycles
  int ack_delay = 5;
  bit ack_always = 0;

  always @(posedge tx_clk) begin
    int held;
    if (!iso_req) begin
      held = 0;
    end else begin
      held++;
    end
    iso_ack <= ack_always || (iso_req && held >= ack_delay);
  end

  // the clamps pass only with the engine clocked and out of reset
  always @(negedge tx_clk) begin
    cycle++;
    if (!test_mode && tx_rst_n && clamped != 2'b00 && !(eng_rst_n && clock_run)) begin
      fail("clamps open while the engine is stopped or in reset");
    end
    if (clamped != {clamp_enable, clamp_enable}) begin
      fail("clamp output does not follow its enable");
    end
  end

  task automatic power_up(input bit expect_on);
    int start;
    int edges;
    first_clock = -1;
    first_release = -1;
    first_pass = -1;
    first_on = -1;
    edges = engine_edges;
    start = cycle;
    pwr_good <= 1'b1;
    repeat (40) begin
      @(negedge tx_clk);
      if (first_clock < 0 && engine_edges != edges) first_clock = cycle;
      if (first_release < 0 && eng_rst_n) first_release = cycle;
      if (first_pass < 0 && clamp_enable) first_pass = cycle;
      if (first_on < 0 && eng_on) first_on = cycle;
    end
    if (!expect_on) begin
      return;
    end
    $display("power up: clock %0d, reset release %0d, clamps open %0d, eng_on %0d cycles after pwr_good",
             first_clock - start, first_release - start, first_pass - start, first_on - start);
    if (!(first_clock > 0 && first_clock < first_release && first_release + 1 < first_pass &&
          first_pass < first_on)) begin
      fail("power-up order");
    end
  endtask

  task automatic power_down();
    int start;
    int edges;
    last_pass = -1;
    first_reset = -1;
    last_clock = -1;
    iso_cycle = -1;
    request_cycle = -1;
    start = cycle;
    pwr_iso_en <= 1'b1;
    repeat (40) begin
      @(negedge tx_clk);
      edges = engine_edges;
      if (request_cycle < 0 && iso_req) request_cycle = cycle;
      if (iso_cycle < 0 && iso_ack && iso_req) iso_cycle = cycle;
      if (clamp_enable) last_pass = cycle;
      if (first_reset < 0 && !eng_rst_n) first_reset = cycle;
      @(posedge tx_clk);
      #1;
      if (engine_edges != edges) last_clock = cycle;
    end
    $display("power down: iso_ack %0d, clamps set %0d, clock stopped %0d, reset %0d cycles after pwr_iso_en",
             iso_cycle - start, last_pass + 1 - start, last_clock + 1 - start, first_reset - start);
    if (!(last_pass >= iso_cycle && last_pass > request_cycle && last_pass < last_clock &&
          last_clock < first_reset)) begin
      fail("power-down order");
    end
    if (eng_on || clamp_enable || eng_rst_n) begin
      fail("engine not off after power-down");
    end
  endtask

  task automatic test_sequencer();
    int edges;

    if (clamp_enable || eng_rst_n || eng_on) begin
      fail("engine not held off after reset");
    end

    power_up(1'b1);
    power_down();

    // iso_ack already high: the sequencer still gives the framer a cycle of iso_req
    pwr_iso_en <= 1'b0;
    ack_always = 1;
    power_up(1'b1);
    power_down();
    ack_always = 0;

    // pwr_good lost during power-up: back to off with clamps set
    pwr_iso_en <= 1'b0;
    pwr_good <= 1'b0;
    repeat (4) @(negedge tx_clk);
    pwr_good <= 1'b1;
    repeat (5) @(negedge tx_clk);
    pwr_good <= 1'b0;
    repeat (20) @(negedge tx_clk);
    if (clamp_enable || eng_rst_n || clock_run || eng_on) begin
      fail("power-up not abandoned");
    end

    // tx_clk reset alone with the engine on, then power-up again by itself
    power_up(1'b1);
    pulse_reset(1'b1, 1'b0, 2);
    @(negedge tx_clk);
    if (clamp_enable || eng_rst_n || eng_on) begin
      fail("tx_clk reset did not clamp and reset the engine");
    end
    edges = engine_edges;
    repeat (2) @(negedge tx_clk);
    if (engine_edges != edges) begin
      fail("engine clock ran during tx_clk reset");
    end
    pwr_good <= 1'b0;
    repeat (4) @(negedge tx_clk);
    power_up(1'b1);

    // test mode: clamps from the pin, engine reset from tx_rst_n, clock running
    pwr_good <= 1'b0;
    test_mode <= 1'b1;
    @(negedge tx_clk);
    if (!clamp_enable || !eng_rst_n) begin
      fail("test mode: clamps or engine reset");
    end
    pwr_iso_en <= 1'b1;
    tx_rst_n <= 1'b0;
    #1;
    if (clamp_enable || eng_rst_n) begin
      fail("test mode: pins not followed");
    end
    edges = engine_edges;
    repeat (3) @(negedge tx_clk);
    if (engine_edges - edges != 3) begin
      fail("test mode: engine clock not running");
    end
    pwr_iso_en <= 1'b0;
    tx_rst_n <= 1'b1;
    test_mode <= 1'b0;
    repeat (3) @(negedge tx_clk);
  endtask

  // watchdog
  initial begin
    #5ms;
    $fatal(1, "BENCH FAIL watchdog");
  end

  initial begin
    if ($test$plusargs("break")) begin
      break_check = 1;
    end
    #1;
    tx_rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
    #50;
    tx_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (4) @(posedge reg_clk);

    test_registers();
    $display("registers: done, %0d errors", errors);
    test_reset_in_access(1'b0, 1'b1);
    $display("reg_clk reset in access: done, %0d errors", errors);
    test_reset_in_access(1'b1, 1'b0);
    $display("tx_clk reset in access: done, %0d errors", errors);
    test_reset_in_access(1'b1, 1'b1);
    $display("both resets in access: done, %0d errors", errors);
    test_short_reg_reset();
    $display("short reg_clk reset pulses: done, %0d errors", errors);
    test_access_after_reset(1'b1, 1'b0);
    test_access_after_reset(1'b0, 1'b1);
    test_access_after_reset(1'b1, 1'b1);
    $display("access right after each reset: done, %0d errors", errors);
    test_sequencer();
    $display("sequencer: done, %0d errors", errors);
    test_egress();
    $display("egress: done, %0d errors", errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
