`timescale 1ns/1ps

module framer_tb;

  // cycles from the framer's gh_win_end register to gh_tag_valid at its input.
  // the real engine gives 4 when GHASH has caught up with its input, and 5 at
  // the end of a back-to-back 256-byte window with a 4-DW header
  parameter int TAG_DELAY = 4;

  // cycles from ks_prep to ks_open_ready: E_K(J0) is granted 2 cycles after
  // the prep, opening block 7 32 cycles after that, and the bit sets 4 cycles
  // after block 7
  parameter int READY_DELAY = 38;

  // the ring makes one block every 4 cycles
  localparam int BLOCK_CYCLES = 4;

  // the specification's limit on the MAC, from the last payload beat presented
  localparam int MAC_LIMIT = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // dut ports
  logic         tl_valid = 1'b0;
  logic         tl_ready;
  logic [63:0]  tl_data = '0;
  logic         tl_sop = 1'b0;
  logic         tl_eop = 1'b0;
  logic [1:0]   tl_dw_en = '0;
  logic [1:0]   tl_stream = '0;
  logic [1:0]   tl_substream = '0;
  logic         tl_ide = 1'b0;
  logic         key_load;
  logic [4:0]   key_slot;
  logic         key_busy;
  logic         ks_prep;
  logic         ks_start;
  logic [3:0]   ks_sub;
  logic [4:0]   ks_slot;
  logic [95:0]  ks_iv;
  logic [1:0]   ks_take;
  logic         ks_end;
  logic [63:0]  ks_data = '0;
  logic [3:0]   ks_avail = '0;
  logic [11:0]  ks_open_ready = '0;
  logic         gh_valid;
  logic [63:0]  gh_data;
  logic [1:0]   gh_dw_en;
  logic [1:0]   gh_ciph;
  logic         gh_tlp_end;
  logic         gh_win_end;
  logic         gh_spec;
  logic         gh_resolve;
  logic         gh_close;
  logic         gh_afull = 1'b0;
  logic         gh_tag_valid = 1'b0;
  logic [95:0]  gh_tag = '0;
  logic [3:0]   cfg_stream_en = '0;
  logic [11:0]  cfg_window_n = '0;
  logic [31:0]  cfg_stream_id = 32'h44_33_22_11;
  logic [11:0]  cfg_active_set = '0;
  logic [127:0] cfg_fixed = {32'hF1F1_0003, 32'hF1F1_0002, 32'hF1F1_0001, 32'hF1F1_0000};
  logic         kc_valid = 1'b0;
  logic [4:0]   kc_slot = '0;
  logic         kc_continue = 1'b0;
  logic         kc_done;
  logic         kc_refused;
  logic [3:0]   kc_cause;
  logic [23:0]  st_key_valid;
  logic [23:0]  st_count_valid;
  logic         st_key_busy;
  logic [15:0]  st_drop_tag;
  logic [15:0]  st_drop_state;
  logic [15:0]  st_drop_power;
  logic         st_cut_event;
  logic [4:0]   cnt_sel = '0;
  logic [63:0]  cnt_value;
  logic         iso_req = 1'b0;
  logic         eng_on = 1'b0;
  logic         iso_ack;
  logic         fo_valid;
  logic         fo_ready;
  logic [63:0]  fo_data;
  logic         fo_sop;
  logic         fo_eop;
  logic [1:0]   fo_dw_en;
  logic         fo_ide;
  logic         fo_abort;
  logic         fo_hdr;
  logic [9:0]   eg_backlog;

  ide_framer dut (
    .tx_clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .tl_valid(tl_valid),
    .tl_ready(tl_ready),
    .tl_data(tl_data),
    .tl_sop(tl_sop),
    .tl_eop(tl_eop),
    .tl_dw_en(tl_dw_en),
    .tl_stream(tl_stream),
    .tl_substream(tl_substream),
    .tl_ide(tl_ide),
    .key_load(key_load),
    .key_slot(key_slot),
    .key_busy(key_busy),
    .ks_prep(ks_prep),
    .ks_start(ks_start),
    .ks_sub(ks_sub),
    .ks_slot(ks_slot),
    .ks_iv(ks_iv),
    .ks_take(ks_take),
    .ks_end(ks_end),
    .ks_data(ks_data),
    .ks_avail(ks_avail),
    .ks_open_ready(ks_open_ready),
    .gh_valid(gh_valid),
    .gh_data(gh_data),
    .gh_dw_en(gh_dw_en),
    .gh_ciph(gh_ciph),
    .gh_tlp_end(gh_tlp_end),
    .gh_win_end(gh_win_end),
    .gh_spec(gh_spec),
    .gh_resolve(gh_resolve),
    .gh_close(gh_close),
    .gh_afull(gh_afull),
    .gh_tag_valid(gh_tag_valid),
    .gh_tag(gh_tag),
    .eng_idle(1'b1),
    .cfg_stream_en(cfg_stream_en),
    .cfg_window_n(cfg_window_n),
    .cfg_stream_id(cfg_stream_id),
    .cfg_active_set(cfg_active_set),
    .cfg_fixed(cfg_fixed),
    .kc_valid(kc_valid),
    .kc_slot(kc_slot),
    .kc_continue(kc_continue),
    .kc_done(kc_done),
    .kc_refused(kc_refused),
    .kc_cause(kc_cause),
    .st_key_valid(st_key_valid),
    .st_count_valid(st_count_valid),
    .st_key_busy(st_key_busy),
    .st_drop_tag(st_drop_tag),
    .st_drop_state(st_drop_state),
    .st_drop_power(st_drop_power),
    .st_cut_event(st_cut_event),
    .cnt_sel(cnt_sel),
    .cnt_value(cnt_value),
    .iso_req(iso_req),
    .eng_on(eng_on),
    .iso_ack(iso_ack),
    .fo_valid(fo_valid),
    .fo_ready(fo_ready),
    .fo_data(fo_data),
    .fo_sop(fo_sop),
    .fo_eop(fo_eop),
    .fo_dw_en(fo_dw_en),
    .fo_ide(fo_ide),
    .fo_abort(fo_abort),
    .fo_hdr(fo_hdr),
    .eg_backlog(eg_backlog)
  );

  int errors = 0;
  bit corrupt = 1'b0;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // reference functions
  function automatic logic [31:0] keystream_word(logic [95:0] iv, int position);
    logic [31:0] x;
    x = iv[31:0] ^ {iv[63:48], iv[79:64]} ^ (32'h9E37_79B9 * (position + 1));
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    return x ^ (x >> 12) ^ 32'h0101_0101;
  endfunction

  function automatic logic [95:0] tag_word(int index);
    return {32'h7A60_0000 + 32'(index), ~(32'h0000_1000 + 32'(index)), 32'hC0DE_0000 ^ 32'(index * 7)};
  endfunction

  function automatic logic [31:0] crc_dw(logic [31:0] crc, logic [31:0] dw);
    logic [31:0] c;
    c = crc;
    for (int b = 3; b >= 0; b--) begin
      c = c ^ {24'h0, dw[8*b +: 8]};
      for (int k = 0; k < 8; k++) begin
        c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
      end
    end
    return c;
  endfunction

  // engine stand-in: key expansion
  int busy_from = -1;
  bit engine_garbage = 1'b0;

  always @(posedge clk) begin
    if (key_load) begin
      busy_from <= cycle;
      if (!kc_continue) begin
        next_count[key_slot] = 1;
      end
    end
  end

  // engine stand-in: preps, windows and keystream
  logic [100:0] prep_record [12];
  int           prep_cycle [12];
  int           ready_since [12];
  bit           window_live = 1'b0;
  int           window_start_cycle = 0;
  logic [95:0]  window_iv;
  int           window_index = 0;
  int           taken = 0;
  logic [63:0]  data_stage = '0;
  logic [95:0]  start_iv_log [$];
  int           start_sub_log [$];
  int           start_slot_log [$];
  longint       next_count [24];
  int           starts_on_slot [24];

  // until ks_avail accounts for the start, three cycles after it, only
  // opening blocks 0 and 1 may be taken, on the promise of ks_open_ready
  function automatic int produced(int at);
    int p;
    if (!window_live || at < window_start_cycle + 1) begin
      return 0;
    end
    if (at < window_start_cycle + 3) begin
      return 8;
    end
    p = 32 + 4 * ((at - window_start_cycle - 3) / BLOCK_CYCLES);
    return p;
  endfunction

  always @(posedge clk) begin
    int n;
    int avail_next;
    int base;
    logic [63:0] word;
    if (!rst_n) begin
      window_live <= 1'b0;
      ks_open_ready <= '0;
      for (int s = 0; s < 12; s++) begin
        prep_cycle[s] = -100;
        prep_record[s] = '0;
        ready_since[s] = -1;
      end
    end else if (!engine_garbage) begin
      for (int s = 0; s < 12; s++) begin
        if (!ks_open_ready[s]) begin
          ready_since[s] = -1;
        end else if (ready_since[s] < 0) begin
          ready_since[s] = cycle;
        end
        if (ks_open_ready[s] == 1'b0 && prep_cycle[s] >= 0 && cycle >= prep_cycle[s] + READY_DELAY) begin
          ks_open_ready[s] <= 1'b1;
        end
      end
      if (ks_prep) begin
        prep_record[ks_sub] = {ks_slot, ks_iv};
        prep_cycle[ks_sub] = cycle;
        ks_open_ready[ks_sub] <= 1'b0;
      end
      if (ks_start) begin
        if (window_live) fail("ks_start while a window is open");
        if (ready_since[ks_sub] < 0 || cycle < ready_since[ks_sub] + 2) fail("ks_start less than 2 cycles after ks_open_ready was seen");
        if (prep_record[ks_sub] != {ks_slot, ks_iv}) fail("ks_start does not match the latest prep");
        if (ks_iv[63:0] != 64'(next_count[ks_slot])) fail($sformatf("iv count %0d, expected %0d", ks_iv[63:0], next_count[ks_slot]));
        if (ks_iv[95:64] != cfg_fixed[32*(ks_slot/6) +: 32]) fail("iv fixed field");
        next_count[ks_slot] = next_count[ks_slot] + 1;
        starts_on_slot[ks_slot] = starts_on_slot[ks_slot] + 1;
        window_live <= 1'b1;
        window_start_cycle <= cycle;
        window_iv <= ks_iv;
        taken <= 0;
        start_iv_log.push_back(ks_iv);
        start_sub_log.push_back(int'(ks_sub));
        start_slot_log.push_back(int'(ks_slot));
      end
      if (ks_end) begin
        if (!window_live) fail("ks_end with no window open");
        window_live <= 1'b0;
      end
      base = ks_start ? 0 : taken;
      n = int'(ks_take[0]) + int'(ks_take[1]);
      if (ks_take == 2'b10) fail("take of lane 1 alone");
      if (n != 0) begin
        if (!window_live) fail("take with no window open");
        if (cycle < window_start_cycle + 1) fail("take in the cycle of ks_start");
        if (base + n > produced(cycle)) fail("take beyond what was available");
      end
      word = '0;
      for (int l = 0; l < n; l++) begin
        word[32*l +: 32] = keystream_word(window_iv, base + l);
      end
      taken <= base + n;
      data_stage <= word;
      ks_data <= data_stage;
      avail_next = produced(cycle + 1) - base;
      if (!window_live || cycle + 1 < window_start_cycle + 3) avail_next = 0;
      ks_avail <= avail_next > 15 ? 4'd15 : (avail_next < 0 ? 4'd0 : 4'(avail_next));
    end
  end

  // engine stand-in: hash input record and tags; a speculative prefix is
  // recorded with M clear and set by its resolution, which must come before
  // any hash beat of the next packet
  logic [32:0] hash_record [$];
  int          tag_due [$];
  int          tags_sent = 0;
  int          spec_at = -1;
  bit          spec_open = 1'b0;
  bit          spec_ended = 1'b0;
  int          spec_count = 0;
  int          spec_closed = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      gh_tag_valid <= 1'b0;
      spec_open = 1'b0;
      spec_ended = 1'b0;
    end else if (!engine_garbage) begin
      if (gh_resolve) begin
        if (!spec_open) begin
          fail("gh_resolve with no speculative packet open");
        end else begin
          if (gh_close) begin
            hash_record[spec_at][23] = 1'b1;
            hash_record[spec_at][20] = 1'b1;
            spec_closed++;
          end
          spec_open = 1'b0;
        end
      end
      if (gh_valid && gh_spec) begin
        if (spec_open) fail("speculative packet while another is open");
        if (gh_data[23] || gh_data[20]) fail("speculative prefix with M or P set");
        spec_open = 1'b1;
        spec_ended = 1'b0;
        spec_at = hash_record.size();
        spec_count++;
      end else if (gh_valid && spec_open && spec_ended) begin
        fail("hash beat of the next packet before the resolution");
      end
      if (gh_valid && gh_win_end && spec_open) fail("window end before the resolution");
      if (gh_valid && gh_tlp_end && spec_open) spec_ended = 1'b1;
      if (gh_valid) begin
        for (int l = 0; l < 2; l++) begin
          if (gh_dw_en[l]) begin
            hash_record.push_back({gh_ciph[l], gh_data[32*l +: 32]});
          end
        end
        if (gh_win_end) begin
          tag_due.push_back(cycle + TAG_DELAY);
        end
      end
      gh_tag_valid <= 1'b0;
      gh_afull <= afull_random ? 1'($urandom % 4 == 0) : 1'b0;
      if (tag_due.size() > 0 && tag_due[0] == cycle + 1) begin
        void'(tag_due.pop_front());
        gh_tag_valid <= 1'b1;
        gh_tag <= tag_word(tags_sent);
        tags_sent <= tags_sent + 1;
      end
    end
  end

  // engine outputs once isolation is requested: anything at all
  always @(posedge clk) begin
    if (engine_garbage) begin
      ks_data <= {$urandom, $urandom};
      ks_avail <= 4'($urandom);
      ks_open_ready <= 12'($urandom);
      gh_tag_valid <= 1'($urandom);
      gh_tag <= {$urandom, $urandom, $urandom};
      gh_afull <= 1'($urandom);
    end
  end

  always_comb begin
    key_busy = busy_from >= 0 && cycle >= busy_from + 2 && cycle < busy_from + 32;
  end

  // egress stand-in: two register stages while the link is ready
  typedef struct {
    logic [63:0] data;
    logic        sop;
    logic        eop;
    logic [1:0]  dw_en;
    logic        ide;
    logic        abort;
    int          ready_at;
  } beat_t;

  beat_t egress_queue [$];
  bit    link_random = 1'b0;
  bit    afull_random = 1'b0;
  logic  ll_ready = 1'b1;
  int    ll_busy = 0;
  int    ll_first = -1;
  int    ll_last = -1;
  bit    measuring = 1'b0;

  assign fo_ready = egress_queue.size() < 24;
  assign eg_backlog = 10'(egress_queue.size());

  // packets expected on egress
  typedef struct {
    bit          ide;
    int          stream;
    int          substream;
    bit          hdr4;
    int          payload;
    logic [31:0] dw [$];
    int          end_cycle;
    int          expect_m;
    bit          may_abort;
  } packet_t;

  packet_t expected [$];

  // ll-side checker state
  logic [31:0] got [$];
  bit          got_ide;
  bit          window_active = 1'b0;
  logic [95:0] check_iv;
  int          check_position;
  logic [31:0] check_crc;
  int          check_window = 0;
  int          window_last_payload = -1;
  int          latency_max = 0;
  int          latency_count = 0;
  int          aborted = 0;
  int          packets_checked = 0;
  int          skipped = 0;
  logic [32:0] hash_expect [$];
  int          hash_checked = 0;

  task automatic check_hash(int count);
    logic [32:0] recorded;
    for (int i = 0; i < count; i++) begin
      if (hash_record.size() == 0) begin
        fail("hash input missing");
        return;
      end
      if (spec_open && spec_at == 0) begin
        fail("hash input checked before its resolution");
      end
      recorded = hash_record.pop_front();
      spec_at--;
      if (recorded != hash_expect[i]) begin
        fail($sformatf("hash input %0d: got %h expected %h", i, recorded, hash_expect[i]));
      end
      hash_checked++;
    end
  endtask

  task automatic check_packet(bit abort, int end_at);
    packet_t p;
    int header;
    int position;
    logic [31:0] prefix;
    bit m;
    logic [31:0] expect_word;
    logic [31:0] plain;
    logic [95:0] tag;
    int hashed;
    if (expected.size() == 0) begin
      fail("packet on egress that was not expected");
      return;
    end
    // a packet that isolation may drop whole is skipped when it is missing
    while (expected.size() > 1 && expected[0].may_abort && expected[0].ide && !got_ide) begin
      void'(expected.pop_front());
      skipped++;
    end
    p = expected.pop_front();
    packets_checked++;
    header = p.hdr4 ? 4 : 3;
    if (!p.ide) begin
      if (got_ide) fail("bypass packet marked ide");
      if (got.size() != header + p.payload) fail($sformatf("bypass length %0d", got.size()));
      for (int i = 0; i < got.size() && i < p.dw.size(); i++) begin
        if (got[i] != p.dw[i]) fail($sformatf("bypass word %0d", i));
      end
      if (abort) fail("bypass packet aborted");
      return;
    end
    if (!got_ide) fail("ide packet without ll_ide");
    prefix = got[0];
    m = prefix[23];
    if (prefix[31:24] != 8'h92 || prefix[21] != 1'b0 || prefix[20] != m || prefix[7:0] != 8'h00
        || prefix[19:16] != 4'(p.substream) || prefix[15:8] != cfg_stream_id[8*p.stream +: 8]) begin
      fail($sformatf("prefix %h", prefix));
    end
    if (p.expect_m >= 0 && int'(m) != p.expect_m) begin
      fail($sformatf("M bit %0d, expected %0d, packet %0d", m, p.expect_m, packets_checked));
    end
    if (!window_active) begin
      if (start_iv_log.size() == 0) begin
        fail("window with no ks_start");
        return;
      end
      check_iv = start_iv_log.pop_front();
      if (start_sub_log.pop_front() != p.stream * 3 + p.substream) fail("ks_start sub-stream");
      if (start_slot_log.pop_front() % 2 != int'(prefix[22])) fail("K bit against ks_slot");
      check_position = 0;
      check_crc = 32'hFFFF_FFFF;
      window_active = 1'b1;
      hash_expect.delete();
    end
    if (got.size() != 1 + header + p.payload + (m ? 4 : 0)) begin
      fail($sformatf("ide length %0d for payload %0d", got.size(), p.payload));
    end
    hash_expect.push_back({1'b0, prefix});
    for (int i = 0; i < header; i++) begin
      if (got[1 + i] != p.dw[i]) fail($sformatf("header word %0d", i));
      hash_expect.push_back({1'b0, got[1 + i]});
    end
    hashed = 0;
    for (int i = 0; i < p.payload; i++) begin
      plain = p.dw[header + i];
      expect_word = plain ^ keystream_word(check_iv, check_position);
      if (1 + header + i < got.size()) begin
        if (got[1 + header + i] == plain) fail($sformatf("plaintext on egress, word %0d", i));
        if (got[1 + header + i] != expect_word) begin
          if (!(abort && p.may_abort && got[1 + header + i] == 32'd0)) begin
            fail($sformatf("payload word %0d got %h expected %h", i, got[1 + header + i], expect_word));
          end
        end
      end
      check_crc = crc_dw(check_crc, plain);
      check_position++;
      hash_expect.push_back({1'b1, expect_word});
    end
    if (m) begin
      expect_word = ~check_crc;
      expect_word = {expect_word[7:0], expect_word[15:8], expect_word[23:16], expect_word[31:24]};
      expect_word = expect_word ^ keystream_word(check_iv, check_position);
      if (corrupt) begin
        expect_word = expect_word ^ 32'h0000_0100;
      end
      tag = tag_word(check_window);
      if (abort) begin
        if (!p.may_abort) fail("packet aborted outside isolation");
        for (int i = 0; i < 4; i++) begin
          if (1 + header + p.payload + i < got.size() && got[1 + header + p.payload + i] != 32'd0
              && !(i == 0 && got[1 + header + p.payload] == expect_word)
              && !(i > 0 && got[1 + header + p.payload + i] == tag[95 - 32*(i-1) -: 32])) begin
            fail("aborted packet carries a word that is neither zero nor its own result");
          end
        end
      end else if (got.size() == 1 + header + p.payload + 4) begin
        if (got[1 + header + p.payload] != expect_word) fail("pcrc word");
        if (got[2 + header + p.payload] != tag[95:64]) fail("mac word 0");
        if (got[3 + header + p.payload] != tag[63:32]) fail("mac word 1");
        if (got[4 + header + p.payload] != tag[31:0]) fail("mac word 2");
        hash_expect.push_back({1'b1, expect_word});
        check_hash(hash_expect.size());
      end
      if (p.payload != 0) begin
        window_last_payload = p.end_cycle >= 100000 ? p.end_cycle - 100000 : -1;
      end
      if (!abort && window_last_payload >= 0) begin
        if (end_at - window_last_payload > latency_max) begin
          latency_max = end_at - window_last_payload;
        end
        latency_count++;
      end
      check_window++;
      window_active = 1'b0;
      window_last_payload = -1;
    end else begin
      if (p.payload != 0) begin
        window_last_payload = p.end_cycle >= 100000 ? p.end_cycle - 100000 : -1;
      end
      if (abort) begin
        if (!p.may_abort) fail("packet aborted outside isolation");
        window_active = 1'b0;
      end
    end
    if (abort) begin
      aborted++;
    end
  endtask

  // egress queue and ll-side parse
  always @(posedge clk) begin
    beat_t b;
    if (!rst_n) begin
      egress_queue.delete();
    end else begin
      ll_ready <= link_random ? 1'($urandom % 3 != 0) : 1'b1;
      if (egress_queue.size() > 0 && egress_queue[0].ready_at <= cycle && ll_ready) begin
        b = egress_queue.pop_front();
        if (measuring) begin
          ll_busy++;
          if (ll_first < 0) ll_first = cycle;
          ll_last = cycle;
        end
        if (b.sop) begin
          if (got.size() != 0) fail("ll_sop inside a packet");
          got.delete();
          got_ide = b.ide;
        end
        for (int l = 0; l < 2; l++) begin
          if (b.dw_en[l]) begin
            got.push_back(b.data[32*l +: 32]);
          end
        end
        if (b.eop) begin
          check_packet(b.abort, cycle);
          got.delete();
        end
      end
      if (fo_valid && fo_ready && $isunknown({fo_data, fo_sop, fo_eop, fo_dw_en, fo_abort})) fail("unknown value on the egress stream");
      if ($isunknown({fo_valid, tl_ready, iso_ack, gh_valid, ks_take, ks_end, ks_start, ks_prep, key_load})) fail("unknown control output");
      if (fo_valid && fo_ready) begin
        b.data = fo_data;
        b.sop = fo_sop;
        b.eop = fo_eop;
        b.dw_en = fo_dw_en;
        b.ide = fo_ide;
        b.abort = fo_abort;
        b.ready_at = cycle + 2;
        egress_queue.push_back(b);
      end
    end
  end

  // transaction-layer driver
  typedef struct {
    logic [63:0] data;
    logic        sop;
    logic        eop;
    logic [1:0]  dw_en;
    logic [1:0]  stream;
    logic [1:0]  substream;
    logic        ide;
    int          not_before;
    int          packet;
  } source_t;

  source_t source [$];
  source_t current;
  bit      presenting = 1'b0;
  int      present_cycle;
  int      later_holds = 0;
  int      sop_holds = 0;
  int      packet_count = 0;
  int      end_cycles [int];

  int      last_accept = 0;

  always @(posedge clk) begin
    if (tl_valid && tl_ready) begin
      presenting = 1'b0;
      last_accept = cycle;
    end else if (tl_valid && !tl_ready) begin
      if (!tl_sop) later_holds++;
      else sop_holds++;
    end
    if (!presenting && source.size() > 0 && cycle - last_accept >= source[0].not_before) begin
      current = source.pop_front();
      presenting = 1'b1;
      if (current.eop) begin
        end_cycles[current.packet] = cycle + 1;
      end
    end
    tl_valid <= presenting;
    tl_data <= current.data;
    tl_sop <= current.sop;
    tl_eop <= current.eop;
    tl_dw_en <= current.dw_en;
    tl_stream <= current.stream;
    tl_substream <= current.substream;
    tl_ide <= current.ide;
  end

  // queue one packet; returns its index
  task automatic send(int stream, int substream, bit ide, bit hdr4, int payload, int gap,
                      int expect_m, bit dropped, bit may_abort = 1'b0);
    packet_t p;
    source_t s;
    int header;
    int total;
    int beats;
    logic [31:0] dw0;
    header = hdr4 ? 4 : 3;
    total = header + payload;
    dw0 = {1'b0, payload != 0, hdr4, 19'h0, 10'(payload)};
    p.dw.delete();
    p.dw.push_back(dw0);
    for (int i = 1; i < header; i++) begin
      p.dw.push_back(32'hAB00_0000 + 32'(packet_count * 16 + i));
    end
    for (int i = 0; i < payload; i++) begin
      p.dw.push_back(32'h5000_0000 + 32'(packet_count * 4096 + i * 3 + 1));
    end
    p.ide = ide;
    p.stream = stream;
    p.substream = substream;
    p.hdr4 = hdr4;
    p.payload = payload;
    p.expect_m = expect_m;
    p.may_abort = may_abort;
    p.end_cycle = -1;
    beats = (total + 1) / 2;
    for (int b = 0; b < beats; b++) begin
      s.data = {2 * b + 1 < total ? p.dw[2 * b + 1] : 32'd0, p.dw[2 * b]};
      s.sop = b == 0;
      s.eop = b == beats - 1;
      s.dw_en = 2 * b + 1 < total ? 2'b11 : 2'b01;
      s.stream = 2'(stream);
      s.substream = 2'(substream);
      s.ide = ide;
      s.not_before = b == 0 ? gap : 0;
      s.packet = packet_count;
      source.push_back(s);
    end
    p.end_cycle = packet_count;
    if (!dropped) begin
      expected.push_back(p);
    end
    packet_count++;
  endtask

  // expected packets learn their end-beat cycle once it is presented
  always @(posedge clk) begin
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].end_cycle >= 0 && expected[i].end_cycle < 100000 && end_cycles.exists(expected[i].end_cycle)) begin
        expected[i].end_cycle = 100000 + end_cycles[expected[i].end_cycle];
      end
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(int limit);
    int start;
    start = cycle;
    while ((source.size() > 0 || presenting || expected.size() > 0 || egress_queue.size() > 0)
           && cycle - start < limit) begin
      @(posedge clk);
    end
    if (expected.size() > 0) fail($sformatf("%0d packets never left egress", expected.size()));
  endtask

  task automatic key_command(int slot, bit continue_count, int expect_cause);
    @(negedge clk);
    kc_valid = 1'b1;
    kc_slot = 5'(slot);
    kc_continue = continue_count;
    @(negedge clk);
    kc_valid = 1'b0;
    while (!kc_done) @(negedge clk);
    if (int'(kc_cause) != expect_cause || kc_refused != (expect_cause != 0)) begin
      fail($sformatf("key command on slot %0d: cause %0d, expected %0d", slot, kc_cause, expect_cause));
    end
  endtask

  task automatic load_key(int slot);
    key_command(slot, 1'b0, 0);
    while (!st_key_valid[slot]) @(negedge clk);
  endtask

  task automatic start_up(int streams, int window_limit);
    rst_n = 1'b0;
    iso_req = 1'b0;
    eng_on = 1'b0;
    busy_from = -1;
    gh_afull = 1'b0;
    expected.delete();
    source.delete();
    hash_record.delete();
    tag_due.delete();
    spec_open = 1'b0;
    start_iv_log.delete();
    start_sub_log.delete();
    start_slot_log.delete();
    tags_sent = 0;
    for (int k = 0; k < 24; k++) begin
      starts_on_slot[k] = 0;
    end
    check_window = 0;
    window_active = 1'b0;
    cfg_stream_en = 4'(streams);
    cfg_window_n = {4{3'(window_limit - 1)}};
    cfg_active_set = '0;
    wait_cycles(3);
    rst_n = 1'b1;
    eng_on = 1'b1;
    wait_cycles(2);
  endtask

  // prints the measured figures of a run
  task automatic report_latency(string name, int bound);
    $display("FIGURE mac_latency_max %0d", latency_max);
    $display("%s: %0d windows, mac latency max %0d cycles (bound %0d)", name, latency_count, latency_max, bound);
    if (latency_max > bound) fail($sformatf("mac latency %0d above %0d", latency_max, bound));
  endtask

  // tests
  task automatic test_workload();
    int packets;
    real busy;
    start_up(4'b0011, 1);
    load_key(0);
    load_key(6);
    wait_cycles(10);
    packets = 24;
    for (int i = 0; i < packets; i++) begin
      send(i % 2, 0, 1'b1, 1'b1, 64, 0, 1, 1'b0);
    end
    wait_cycles(120);
    measuring = 1'b1;
    wait_cycles(600);
    measuring = 1'b0;
    drain(4000);
    busy = 100.0 * real'(ll_busy) / real'(ll_last - ll_first + 1);
    $display("FIGURE egress_busy_pct %0.2f", busy);
    $display("workload: egress busy %0.2f%%, first-beat holds %0d, later-beat holds %0d", busy, sop_holds, later_holds);
    // a later beat waits until the keystream DWs that it needs have been taken, so
    // later-beat holds are expected, and the egress goal is the specification's
    if (busy < 48.0) fail($sformatf("egress busy %0.2f", busy));
    report_latency("workload", MAC_LIMIT);
  endtask

  task automatic test_windows();
    start_up(4'b0011, 3);
    load_key(0);
    load_key(2);
    load_key(6);
    wait_cycles(10);
    // three short packets per window, back to back
    for (int i = 0; i < 7; i++) begin
      send(0, 0, 1'b1, 1'b0, 2, 0, (i % 3 == 2 || i == 6) ? 1 : 0, 1'b0);
    end
    drain(2000);
    // a gap closes the window early
    send(0, 0, 1'b1, 1'b1, 4, 40, 1, 1'b0);
    send(0, 0, 1'b1, 1'b1, 1, 40, 1, 1'b0);
    drain(2000);
    // a long packet joins as the last one
    send(0, 0, 1'b1, 1'b1, 2, 30, 0, 1'b0);
    send(0, 0, 1'b1, 1'b0, 40, 0, 1, 1'b0);
    drain(2000);
    // another sub-stream or stream closes; bypass passes between
    send(0, 0, 1'b1, 1'b0, 1, 30, 1, 1'b0);
    send(0, 1, 1'b1, 1'b0, 0, 0, 1, 1'b0);
    send(1, 0, 1'b1, 1'b1, 3, 0, 1, 1'b0);
    send(1, 0, 1'b0, 1'b1, 5, 0, -1, 1'b0);
    send(0, 0, 1'b1, 1'b1, 0, 0, 1, 1'b0);
    drain(2000);
    // payload-free packets, odd and even lengths
    send(0, 0, 1'b1, 1'b0, 0, 30, 0, 1'b0);
    send(0, 0, 1'b1, 1'b1, 0, 0, 0, 1'b0);
    send(0, 0, 1'b1, 1'b0, 7, 0, 1, 1'b0);
    drain(2000);
    // random mix against a stalling link and a hash input that fills
    link_random = 1'b1;
    afull_random = 1'b1;
    for (int i = 0; i < 30; i++) begin
      send($urandom % 2, 0, 1'($urandom % 4 != 0), 1'($urandom), $urandom % 12, $urandom % 3, -1, 1'b0);
    end
    drain(6000);
    link_random = 1'b0;
    afull_random = 1'b0;
    cnt_sel = 5'd0;
    wait_cycles(1);
    if (cnt_value != 64'(1 + starts_on_slot[0])) fail($sformatf("counter readback %0d", cnt_value));
    $display("windows: %0d packets checked, %0d hash words, counter of slot 0 = %0d", packets_checked, hash_checked, cnt_value);
  endtask

  task automatic test_latency();
    int bound;
    latency_max = 0;
    for (int n = 1; n <= 8; n++) begin
      start_up(4'b0001, n);
      load_key(0);
      wait_cycles(10);
      // short and long members, back to back and after idle
      for (int i = 0; i < n; i++) begin
        send(0, 0, 1'b1, 1'($urandom), 1 + ($urandom % 4), 0, -1, 1'b0);
      end
      wait_cycles(80);
      send(0, 0, 1'b1, 1'b1, 64, 0, 1, 1'b0);
      send(0, 0, 1'b1, 1'b1, 64, 0, 1, 1'b0);
      drain(3000);
    end
    bound = MAC_LIMIT;
    report_latency("latency", bound);
    $display("latency: %0d speculative packets, %0d of them closed", spec_count, spec_closed);
    if (spec_count == 0 || spec_closed == 0) fail("no speculative packet closed its window");
  endtask

  task automatic test_drops();
    start_up(4'b0001, 2);
    load_key(0);
    wait_cycles(10);
    send(0, 3, 1'b1, 1'b0, 2, 0, 0, 1'b1);
    send(1, 0, 1'b1, 1'b0, 2, 0, 0, 1'b1);
    send(0, 1, 1'b1, 1'b0, 2, 0, 0, 1'b1);
    send(0, 0, 1'b0, 1'b0, 2, 0, -1, 1'b0);
    drain(1000);
    wait_cycles(5);
    if (st_drop_tag != 16'd1) fail($sformatf("drop_tag %0d", st_drop_tag));
    if (st_drop_state != 16'd2) fail($sformatf("drop_state %0d", st_drop_state));
    eng_on = 1'b0;
    wait_cycles(2);
    send(0, 0, 1'b1, 1'b0, 2, 0, 0, 1'b1);
    send(0, 0, 1'b0, 1'b0, 2, 0, -1, 1'b0);
    drain(1000);
    wait_cycles(5);
    if (st_drop_power != 16'd1) fail($sformatf("drop_power %0d", st_drop_power));
    key_command(2, 1'b0, 3);
    eng_on = 1'b1;
    wait_cycles(2);
    key_command(25, 1'b0, 5);
    key_command(4, 1'b1, 2);
    key_command(0, 1'b1, 0);
    key_command(1, 1'b0, 4);
    while (st_key_busy) @(negedge clk);
    $display("drops: tag %0d state %0d power %0d", st_drop_tag, st_drop_state, st_drop_power);
  endtask

  int iso_age = 0;
  int acked = 0;
  int cuts = 0;

  always @(posedge clk) begin
    if (iso_req) begin
      iso_age <= iso_age + 1;
    end else begin
      iso_age <= 0;
    end
    engine_garbage <= iso_req && iso_age >= 2;
    if (iso_ack) acked <= 1;
    if (st_cut_event) cuts <= cuts + 1;
  end

  task automatic test_isolation();
    int aborted_before;
    int skipped_before;
    int complete = 0;
    int withdrawn = 0;
    for (int offset = 0; offset < 60; offset++) begin
      aborted_before = aborted;
      skipped_before = skipped;
      start_up(4'b0001, 1);
      load_key(0);
      wait_cycles(10);
      acked = 0;
      cuts = 0;
      send(0, 0, 1'b1, 1'b1, 64, 0, 1, 1'b0, 1'b1);
      send(0, 0, 1'b0, 1'b0, 3, 0, -1, 1'b0);
      while (!(tl_valid && tl_sop)) @(posedge clk);
      repeat (offset) @(posedge clk);
      @(negedge clk);
      iso_req = 1'b1;
      wait_cycles(20);
      send(0, 0, 1'b1, 1'b0, 2, 0, 0, 1'b1);
      send(0, 0, 1'b0, 1'b1, 2, 0, -1, 1'b0);
      drain(1000);
      wait_cycles(10);
      if (acked == 0) fail($sformatf("no iso_ack, offset %0d", offset));
      if (st_drop_power == 16'd0) fail("ide packet during isolation not dropped");
      if (cuts != 0 && st_count_valid[0]) fail("cut window kept count-valid");
      if (aborted != aborted_before && cuts == 0) fail("aborted window not cut");
      if (skipped != skipped_before && cuts != 0) fail($sformatf("window cut with its only packet dropped, offset %0d", offset));

      // a window started for a packet that was then dropped is withdrawn
      if (start_iv_log.size() != 0) begin
        if (skipped == skipped_before) fail("window started with no packet on egress or dropped");
        if (!st_count_valid[0]) fail("withdrawn window cleared count-valid");
        if (cnt_value != start_iv_log[0][63:0]) begin
          fail($sformatf("counter %0d after a withdrawn window, expected %0d", cnt_value, start_iv_log[0][63:0]));
        end
        withdrawn++;
      end
      if (aborted == aborted_before && skipped == skipped_before) complete++;
    end
    $display("isolation: 60 offsets, %0d aborted, %0d dropped whole (%0d withdrawn), %0d complete", aborted, skipped, withdrawn, complete);
  endtask

  initial begin
    repeat (400000) @(posedge clk);
    $fatal(1, "BENCH FAIL watchdog");
  end

  initial begin
    string test;
    if ($value$plusargs("test=%s", test) == 0) begin
      test = "all";
    end
    if ($test$plusargs("corrupt")) begin
      corrupt = 1'b1;
    end
    if (test == "workload" || test == "all") test_workload();
    if (test == "windows" || test == "all") test_windows();
    if (test == "drops" || test == "all") test_drops();
    if (test == "latency" || test == "all") test_latency();
    if (test == "isolation" || test == "all") test_isolation();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
