module engine_tb #(
  parameter int ROUND_UNITS = 7
);

  timeunit 1ns;
  timeprecision 1ps;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;

  logic          key_load = 1'b0;
  logic [4:0]    key_slot = '0;
  logic [255:0]  key_value = '0;
  logic          key_busy;
  logic          ks_prep = 1'b0;
  logic          ks_start = 1'b0;
  logic [3:0]    ks_sub = '0;
  logic [4:0]    ks_slot = '0;
  logic [95:0]   ks_iv = '0;
  logic [1:0]    ks_take = '0;
  logic          ks_end = 1'b0;
  logic [63:0]   ks_data;
  logic [3:0]    ks_avail;
  logic [11:0]   ks_open_ready;
  logic          gh_valid = 1'b0;
  logic [63:0]   gh_data = '0;
  logic [1:0]    gh_dw_en = '0;
  logic [1:0]    gh_ciph = '0;
  logic          gh_tlp_end = 1'b0;
  logic          gh_win_end = 1'b0;
  logic          gh_spec = 1'b0;
  logic          gh_resolve = 1'b0;
  logic          gh_close = 1'b0;
  logic          gh_afull;
  logic          gh_tag_valid;
  logic [95:0]   gh_tag;
  logic          eng_idle;
  logic [3:0]    scan_out;

  always #4 clk = ~clk;

  ide_engine #(
    .ROUND_UNITS (ROUND_UNITS)
  ) dut (
    .tx_clk        (clk),
    .eng_rst_n     (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .key_load      (key_load),
    .key_slot      (key_slot),
    .key_value     (key_value),
    .key_busy      (key_busy),
    .ks_prep       (ks_prep),
    .ks_start      (ks_start),
    .ks_sub        (ks_sub),
    .ks_slot       (ks_slot),
    .ks_iv         (ks_iv),
    .ks_take       (ks_take),
    .ks_end        (ks_end),
    .ks_data       (ks_data),
    .ks_avail      (ks_avail),
    .ks_open_ready (ks_open_ready),
    .gh_valid      (gh_valid),
    .gh_data       (gh_data),
    .gh_dw_en      (gh_dw_en),
    .gh_ciph       (gh_ciph),
    .gh_tlp_end    (gh_tlp_end),
    .gh_win_end    (gh_win_end),
    .gh_spec       (gh_spec),
    .gh_resolve    (gh_resolve),
    .gh_close      (gh_close),
    .gh_afull      (gh_afull),
    .gh_tag_valid  (gh_tag_valid),
    .gh_tag        (gh_tag),
    .eng_idle      (eng_idle)
  );

  // behavioural AES-256 and GHASH

  function automatic logic [7:0] xtime(input logic [7:0] a);
    xtime = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gmul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] x;
    product = 8'h00;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ x;
      end
      x = xtime(x);
    end
    gmul = product;
  endfunction

  function automatic logic [7:0] sbox(input logic [7:0] a);
    logic [7:0] inverse;
    logic [7:0] s;
    inverse = 8'h01;
    for (int i = 0; i < 254; i++) begin
      inverse = gmul(inverse, a);
    end
    if (a == 8'h00) begin
      inverse = 8'h00;
    end
    s = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
        ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
    sbox = s;
  endfunction

  logic [7:0] sbox_table [256];

  function automatic logic [31:0] sub_word(input logic [31:0] w);
    sub_word = {sbox_table[w[31:24]], sbox_table[w[23:16]], sbox_table[w[15:8]], sbox_table[w[7:0]]};
  endfunction

  function automatic logic [127:0] aes256(input logic [255:0] key, input logic [127:0] block);
    logic [31:0]  w [60];
    logic [7:0]   rcon;
    logic [7:0]   s [16];
    logic [7:0]   t [16];
    logic [127:0] state;
    rcon = 8'h01;
    for (int i = 0; i < 8; i++) begin
      w[i] = key[255-32*i -: 32];
    end
    for (int i = 8; i < 60; i++) begin
      logic [31:0] temp;
      temp = w[i-1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      w[i] = w[i-8] ^ temp;
    end
    state = block ^ {w[0], w[1], w[2], w[3]};
    for (int round = 1; round <= 14; round++) begin
      for (int b = 0; b < 16; b++) begin
        s[b] = sbox_table[state[127-8*b -: 8]];
      end
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          t[4*c+r] = s[4*((c+r)%4)+r];
        end
      end
      if (round != 14) begin
        for (int c = 0; c < 4; c++) begin
          s[4*c+0] = gmul(t[4*c], 8'd2) ^ gmul(t[4*c+1], 8'd3) ^ t[4*c+2] ^ t[4*c+3];
          s[4*c+1] = t[4*c] ^ gmul(t[4*c+1], 8'd2) ^ gmul(t[4*c+2], 8'd3) ^ t[4*c+3];
          s[4*c+2] = t[4*c] ^ t[4*c+1] ^ gmul(t[4*c+2], 8'd2) ^ gmul(t[4*c+3], 8'd3);
          s[4*c+3] = gmul(t[4*c], 8'd3) ^ t[4*c+1] ^ t[4*c+2] ^ gmul(t[4*c+3], 8'd2);
        end
        for (int b = 0; b < 16; b++) begin
          t[b] = s[b];
        end
      end
      for (int b = 0; b < 16; b++) begin
        state[127-8*b -: 8] = t[b];
      end
      state = state ^ {w[4*round], w[4*round+1], w[4*round+2], w[4*round+3]};
    end
    aes256 = state;
  endfunction

  function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z;
    logic [127:0] v;
    z = '0;
    v = y;
    for (int i = 127; i >= 0; i--) begin
      if (x[i]) begin
        z = z ^ v;
      end
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'd0}) : (v >> 1);
    end
    gf_multiply = z;
  endfunction

  // test state

  localparam logic [255:0] KEY_C3    = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [255:0] KEY_OTHER = 256'hc47b0294dbbbee0fec4757f22ffeee3587ca4730c3d33b691df38bab076bc558;
  localparam logic [255:0] KEY_NEW   = 256'h603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4;

  logic [255:0] slot_key [24];

  int  cycle = 0;
  int  errors = 0;
  bit  corrupt = 1'b0;
  bit  corrupted_once = 1'b0;

  typedef struct {
    int          due;
    logic [1:0]  mask;
    logic [31:0] lane0;
    logic [31:0] lane1;
  } check_t;

  check_t      checks [$];

  // cycles from gh_win_end driven to gh_tag_valid seen, as the framer counts them
  int          win_end_at [$];
  int          tag_delay;
  int          tag_delay_max = 0;
  int          tag_delay_min = 1000;
  logic [1:0]  last_take = '0;
  logic [1:0]  take_before = '0;
  logic [3:0]  avail_before = '0;

  // first cycle in which each ks_open_ready bit was seen set, -1 while clear
  int          ready_since [12] = '{default: -1};

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
  endtask

  // one clock; outputs are read and checked in the middle of the new cycle
  task automatic tick();
    avail_before = ks_avail;
    @(negedge clk);
    cycle++;
    take_before = last_take;
    last_take   = ks_take;
    for (int s = 0; s < 12; s++) begin
      if (!ks_open_ready[s]) begin
        ready_since[s] = -1;
      end else if (ready_since[s] < 0) begin
        ready_since[s] = cycle;
      end
    end
    ks_prep    = 1'b0;
    key_load   = 1'b0;
    ks_take    = '0;
    ks_start   = 1'b0;
    ks_end     = 1'b0;
    gh_valid   = 1'b0;
    gh_dw_en   = '0;
    gh_ciph    = '0;
    gh_tlp_end = 1'b0;
    gh_win_end = 1'b0;
    gh_spec    = 1'b0;
    gh_resolve = 1'b0;
    gh_close   = 1'b0;
    while (checks.size() != 0 && checks[0].due == cycle) begin
      check_t c;
      c = checks.pop_front();
      if (ks_data[31:0] !== (c.mask[0] ? c.lane0 : 32'd0) || ks_data[63:32] !== (c.mask[1] ? c.lane1 : 32'd0)) begin
        fail($sformatf("ks_data %h, expected %h %h mask %b", ks_data, c.lane1, c.lane0, c.mask));
      end
    end
    if (gh_tag_valid) begin
      tag_seen.push_back(gh_tag);
      if (win_end_at.size() != 0) begin
        tag_delay = cycle - win_end_at.pop_front();
        if (tag_delay > tag_delay_max) begin
          tag_delay_max = tag_delay;
        end
        if (tag_delay < tag_delay_min) begin
          tag_delay_min = tag_delay;
        end
      end
    end
  endtask

  task automatic ticks(input int n);
    for (int i = 0; i < n; i++) begin
      tick();
    end
  endtask

  task automatic load_key(input logic [4:0] slot, input logic [255:0] key);
    int waited;
    key_load  = 1'b1;
    key_slot  = slot;
    key_value = key;
    slot_key[slot] = key;
    tick();
    tick();
    if (!key_busy) begin
      fail("key_busy not raised");
    end
    waited = 0;
    while (key_busy && waited < 500) begin
      tick();
      waited++;
    end
    if (key_busy) begin
      fail("key load never ended");
    end
    $display("key load slot %0d: busy for %0d cycles", slot, waited + 1);
  endtask

  task automatic prep(input logic [3:0] sub, input logic [4:0] slot, input logic [95:0] iv);
    ks_prep = 1'b1;
    ks_sub  = sub;
    ks_slot = slot;
    ks_iv   = iv;
    tick();
  endtask

  // waits for ks_open_ready and returns the cycles it took from the prep
  task automatic wait_ready(input logic [3:0] sub, output int latency);
    int waited;
    waited = 0;
    while (!ks_open_ready[sub] && waited < 400) begin
      tick();
      waited++;
    end
    if (!ks_open_ready[sub]) begin
      fail($sformatf("ks_open_ready[%0d] never set", sub));
    end
    latency = waited;
  endtask

  // windows and their egress beats

  typedef struct {
    logic [3:0]  sub;
    logic [4:0]  slot;
    logic [95:0] iv;
    int          tlps;
    int          header_dw [8];
    int          payload_dw [8];
    bit          prep_next;
    bit          expect_stored;
    bit          spec;
  } window_t;

  typedef struct {
    int          window;
    logic [1:0]  take;
    logic [1:0]  gh_lanes;
    logic [1:0]  ciph;
    logic [31:0] a_dw [2];
    bit          tlp_end;
    bit          win_end;
    bit          first;
    bit          last_take_beat;
    bit          spec;
    bit          resolve;
    bit          close;
  } beat_t;

  logic [95:0] tag_expected [$];
  logic [95:0] tag_seen [$];

  int first_avail_latency;
  int window_cycles;

  function automatic logic [31:0] keystream_dw(input window_t w, input int index);
    logic [127:0] block;
    block = aes256(slot_key[w.slot], {w.iv, 32'(index / 4 + 2)});
    keystream_dw = block[127-32*(index%4) -: 32];
  endfunction

  // runs windows back to back as a framer would, with every DW checked; returns cycles from first start to last beat
  task automatic run_windows(input window_t list [$]);
    beat_t       beats [$];
    int          start_cycle [$];
    int          ks_index [$];
    int          dw_count;
    int          window_next;
    int          beat_next;
    int          ended;
    int          begin_cycle;
    int          last_take_cycle;
    logic [1:0]  take_prev;
    bit          end_due;
    bit          prep_due;
    window_t     prep_window;

    // beat list
    foreach (list[w]) begin
      logic [127:0] h;
      logic [127:0] ekj0;
      logic [127:0] y;
      logic [127:0] block;
      int           a_bits;
      int           c_bits;
      int           ks;
      h      = aes256(slot_key[list[w].slot], 128'd0);
      ekj0   = aes256(slot_key[list[w].slot], {list[w].iv, 32'd1});
      y      = '0;
      a_bits = 0;
      c_bits = 0;
      ks     = 0;
      for (int t = 0; t < list[w].tlps; t++) begin
        logic [31:0] dws [$];
        int          kinds [$];
        bit          last;
        last = (t == list[w].tlps - 1);
        dws.push_back({8'h92, last, 1'b0, 1'b0, last, 4'(list[w].sub % 3), 8'h11, 8'h00});
        kinds.push_back(0);
        dws.push_back({1'b0, list[w].payload_dw[t] != 0, list[w].header_dw[t] == 4, 19'h00000, 10'(list[w].payload_dw[t])});
        kinds.push_back(0);
        for (int i = 1; i < list[w].header_dw[t]; i++) begin
          dws.push_back(32'h0a0b0c00 + 32'(i));
          kinds.push_back(0);
        end
        for (int i = 0; i < list[w].payload_dw[t] + (last ? 1 : 0); i++) begin
          dws.push_back(keystream_dw(list[w], ks));
          kinds.push_back(1);
          ks++;
        end
        if (last) begin
          for (int i = 0; i < 3; i++) begin
            dws.push_back(32'h0);
            kinds.push_back(2);
          end
        end

        // GHASH of this TLP: A then C, each padded
        begin
          logic [31:0] segment [$];
          for (int kind = 0; kind < 2; kind++) begin
            segment.delete();
            foreach (dws[i]) begin
              if (kinds[i] == kind) begin
                segment.push_back(dws[i]);
              end
            end
            if (kind == 0) begin
              a_bits += 32 * segment.size();
            end else begin
              c_bits += 32 * segment.size();
            end
            for (int i = 0; i < segment.size(); i += 4) begin
              block = '0;
              for (int j = 0; j < 4; j++) begin
                if (i + j < segment.size()) begin
                  block[127-32*j -: 32] = segment[i+j];
                end
              end
              y = gf_multiply(y ^ block, h);
            end
          end
        end

        for (int i = 0; i < dws.size(); i += 2) begin
          beat_t b;
          b.window         = w;
          b.take           = '0;
          b.gh_lanes       = '0;
          b.ciph           = '0;
          b.a_dw[0]        = '0;
          b.a_dw[1]        = '0;
          b.tlp_end        = 1'b0;
          b.win_end        = 1'b0;
          b.first          = (t == 0 && i == 0);
          b.last_take_beat = 1'b0;
          b.spec           = list[w].spec && (i == 0);
          b.resolve        = list[w].spec && (i == 2);
          b.close          = last;
          for (int lane = 0; lane < 2; lane++) begin
            if (i + lane < dws.size()) begin
              if (kinds[i+lane] == 1) begin
                b.take[lane] = 1'b1;
              end
              if (kinds[i+lane] != 2) begin
                b.gh_lanes[lane] = 1'b1;
                b.ciph[lane]     = (kinds[i+lane] == 1);
                b.a_dw[lane]     = dws[i+lane];
                if (b.spec && lane == 0) begin
                  b.a_dw[lane][23] = 1'b0;
                  b.a_dw[lane][20] = 1'b0;
                end
                if (i + lane + 1 == dws.size() || kinds[i+lane+1] == 2) begin
                  b.tlp_end = 1'b1;
                  b.win_end = last;
                end
              end
            end
          end
          beats.push_back(b);
        end
      end
      y = gf_multiply(y ^ {64'(a_bits), 64'(c_bits)}, h);
      tag_expected.push_back((y ^ ekj0) >> 32);
      ks_index.push_back(0);
      start_cycle.push_back(-1);
    end
    foreach (list[w]) begin
      for (int i = beats.size() - 1; i >= 0; i--) begin
        if (beats[i].window == w && beats[i].take != 0) begin
          beats[i].last_take_beat = 1'b1;
          break;
        end
      end
    end

    window_next     = 0;
    beat_next       = 0;
    ended           = -1;
    end_due         = 1'b0;
    prep_due        = 1'b0;
    begin_cycle     = -1;
    last_take_cycle = -1;
    first_avail_latency = -1;
    take_prev       = '0;
    while (beat_next < beats.size()) begin
      int  allowed;
      bit  sent;
      sent = 1'b0;
      // decided a cycle ahead, as the framer registers its takes
      allowed = int'(avail_before) - int'(take_before[0]) - int'(take_before[1])
              - int'(last_take[0]) - int'(last_take[1]);

      if (window_next > 0 && start_cycle[window_next-1] >= 0 && first_avail_latency < 0 && ks_avail != 0
          && cycle > start_cycle[window_next-1]) begin
        first_avail_latency = cycle - start_cycle[window_next-1];
      end

      if (end_due) begin
        ks_end  = 1'b1;
        end_due = 1'b0;
        ended   = window_next - 1;
      end else if (window_next < list.size() && ended == window_next - 1 && ks_open_ready[list[window_next].sub]
                   && cycle >= ready_since[list[window_next].sub] + 2) begin
        // start the next window once the previous one has ended, two cycles after its
        // ks_open_ready is first seen, as the framer registers the bit
        ks_start = 1'b1;
        ks_sub   = list[window_next].sub;
        ks_slot  = list[window_next].slot;
        ks_iv    = list[window_next].iv;
        start_cycle[window_next] = cycle;
        if (begin_cycle < 0) begin
          begin_cycle = cycle;
        end
        window_next++;
      end

      // one egress beat when its window has started and its keystream is there
      begin
        beat_t b;
        int    need;
        b = beats[beat_next];
        need = int'(b.take[0]) + int'(b.take[1]);
        // until ks_avail shows the window, a prepared one is taken from its opening's
        // first block, which ks_open_ready promises by the cycle after the start
        if (start_cycle[b.window] >= 0 && list[b.window].expect_stored && cycle - start_cycle[b.window] <= 2) begin
          allowed = 4 - ((cycle - start_cycle[b.window] == 2) ? int'(last_take[0]) + int'(last_take[1]) : 0);
        end
        if (start_cycle[b.window] >= 0 && cycle > start_cycle[b.window]
            && (need == 0 || (need <= allowed && (list[b.window].expect_stored || cycle >= start_cycle[b.window] + 3)))
            && !(b.gh_lanes != 0 && gh_afull)) begin
          check_t c;
          sent    = 1'b1;
          ks_take = b.take;
          c.due   = cycle + 2;
          c.mask  = b.take;
          c.lane0 = b.a_dw[0];
          c.lane1 = b.a_dw[1];
          if (corrupt && !corrupted_once && b.take[1]) begin
            c.lane1[0] = !c.lane1[0];
            corrupted_once = 1'b1;
          end
          if (b.take != 0) begin
            checks.push_back(c);
            last_take_cycle = cycle;
          end
          if (b.gh_lanes != 0) begin
            gh_valid   = 1'b1;
            gh_dw_en   = b.gh_lanes;
            gh_ciph    = b.ciph;
            gh_data    = {b.a_dw[1], b.a_dw[0]};
            gh_tlp_end = b.tlp_end;
            gh_win_end = b.win_end;
            gh_spec    = b.spec;
            if (b.win_end) begin
              win_end_at.push_back(cycle);
            end
          end
          if (b.resolve) begin
            gh_resolve = 1'b1;
            gh_close   = b.close;
          end
          if (b.last_take_beat) begin
            end_due = 1'b1;
          end
          beat_next++;
        end
      end

      // the next window of this sub-stream is prepared in the cycle after this one starts
      if (prep_due && !ks_start) begin
        ks_prep  = 1'b1;
        ks_sub   = prep_window.sub;
        ks_slot  = prep_window.slot;
        ks_iv    = prep_window.iv + 96'd1;
        prep_due = 1'b0;
      end
      if (ks_start && list[window_next-1].prep_next) begin
        prep_due    = 1'b1;
        prep_window = list[window_next-1];
      end
      tick();
      if (cycle - begin_cycle > 20000) begin
        fail("windows stalled");
        break;
      end
    end
    if (end_due) begin
      ks_end = 1'b1;
      tick();
    end
    window_cycles = cycle - begin_cycle;
    ticks(30);
  endtask

  function automatic window_t one_tlp(input logic [3:0] sub, input logic [4:0] slot, input logic [95:0] iv,
                                      input int header_dw, input int payload_dw, input bit prep_next);
    window_t w;
    w.sub           = sub;
    w.slot          = slot;
    w.iv            = iv;
    w.tlps          = 1;
    w.header_dw[0]  = header_dw;
    w.payload_dw[0] = payload_dw;
    w.prep_next     = prep_next;
    w.expect_stored = 1'b1;
    w.spec          = 1'b0;
    return w;
  endfunction

  task automatic check_tags();
    if (tag_seen.size() != tag_expected.size()) begin
      fail($sformatf("%0d tags seen, %0d expected", tag_seen.size(), tag_expected.size()));
    end
    while (tag_seen.size() != 0 && tag_expected.size() != 0) begin
      logic [95:0] seen;
      logic [95:0] wanted;
      seen   = tag_seen.pop_front();
      wanted = tag_expected.pop_front();
      if (seen !== wanted) begin
        fail($sformatf("tag %h, expected %h", seen, wanted));
      end
    end
    tag_seen.delete();
    tag_expected.delete();
  endtask

  initial begin
    window_t list [$];
    int      latency;
    int      ready_latency;
    logic [95:0] iv_a;
    logic [95:0] iv_b;

    corrupt = $test$plusargs("corrupt");
    for (int i = 0; i < 256; i++) begin
      sbox_table[i] = sbox(8'(i));
    end
    if (aes256(KEY_C3, 128'h00112233445566778899aabbccddeeff) !== 128'h8ea2b7ca516745bfeafc49904b496089) begin
      fail("behavioural AES-256 disagrees with the FIPS-197 C.3 example");
    end

    ticks(3);
    rst_n = 1'b1;
    ticks(3);

    // keys
    load_key(5'd0, KEY_C3);
    load_key(5'd6, KEY_OTHER);

    // prep and ks_open_ready timing
    iv_a = 96'hcafebabe_00000000_00000001;
    prep(4'd0, 5'd0, iv_a);
    if (ks_open_ready[0]) begin
      fail("ks_open_ready set too early");
    end
    wait_ready(4'd0, ready_latency);
    $display("FIGURE open_ready_latency %0d", ready_latency + 1);

    // a prep clears the bit within 3 cycles
    prep(4'd0, 5'd0, iv_a);
    ticks(2);
    if (ks_open_ready[0]) begin
      fail("ks_open_ready not cleared by a new prep");
    end
    wait_ready(4'd0, ready_latency);

    // one 256-byte write from the opening
    list.delete();
    list.push_back(one_tlp(4'd0, 5'd0, iv_a, 4, 64, 1'b0));
    run_windows(list);
    $display("FIGURE first_avail_with_opening %0d", first_avail_latency);
    check_tags();

    // a start that matches no prep makes every block live
    list.delete();
    list.push_back(one_tlp(4'd0, 5'd0, iv_a + 96'd7, 4, 68, 1'b0));
    list[0].expect_stored = 1'b0;
    run_windows(list);
    $display("FIGURE first_avail_without_opening %0d", first_avail_latency);
    check_tags();

    // two sub-streams alternating, 256-byte writes with 4-DW headers
    iv_a = 96'h00000001_00000000_00000010;
    iv_b = 96'h00000002_00000000_00000020;
    prep(4'd0, 5'd0, iv_a);
    prep(4'd3, 5'd6, iv_b);
    wait_ready(4'd0, latency);
    wait_ready(4'd3, latency);
    list.delete();
    for (int i = 0; i < 6; i++) begin
      list.push_back(one_tlp(4'd0, 5'd0, iv_a + 96'(i), 4, 64, 1'b1));
      list.push_back(one_tlp(4'd3, 5'd6, iv_b + 96'(i), 4, 64, 1'b1));
    end
    run_windows(list);
    $display("FIGURE two_stream_cycles_per_window %0d.%02d", window_cycles / 12, (window_cycles % 12) * 100 / 12);
    $display("FIGURE two_stream_egress_busy_pct %0d", 37 * 12 * 100 / window_cycles);
    $display("FIGURE two_stream_win_end_to_tag %0d to %0d cycles", tag_delay_min, tag_delay_max);
    check_tags();

    // one sub-stream back to back, so the next opening is still being written
    iv_a = iv_a + 96'd6;
    wait_ready(4'd0, latency);
    list.delete();
    for (int i = 0; i < 6; i++) begin
      list.push_back(one_tlp(4'd0, 5'd0, iv_a + 96'(i), 3, 64, 1'b1));
    end
    run_windows(list);
    $display("FIGURE one_stream_cycles_per_window %0d.%02d", window_cycles / 6, (window_cycles % 6) * 100 / 6);
    check_tags();

    // short windows back to back, so starts wait for their H and E_K(J0) reads
    prep(4'd6, 5'd0, 96'h00000006_00000000_00000001);
    prep(4'd9, 5'd6, 96'h00000009_00000000_00000001);
    wait_ready(4'd6, latency);
    wait_ready(4'd9, latency);
    list.delete();
    for (int i = 0; i < 4; i++) begin
      list.push_back(one_tlp(4'd6, 5'd0, 96'h00000006_00000000_00000001 + 96'(i), 4, 1, 1'b1));
      list.push_back(one_tlp(4'd9, 5'd6, 96'h00000009_00000000_00000001 + 96'(i), 4, 1, 1'b1));
    end
    run_windows(list);
    check_tags();

    // a window of three TLPs with partial blocks carried over
    iv_b = iv_b + 96'd6;
    wait_ready(4'd3, latency);
    list.delete();
    list.push_back(one_tlp(4'd3, 5'd6, iv_b, 4, 5, 1'b0));
    list[0].tlps          = 3;
    list[0].header_dw[1]  = 3;
    list[0].payload_dw[1] = 3;
    list[0].header_dw[2]  = 4;
    list[0].payload_dw[2] = 30;
    run_windows(list);
    check_tags();

    // short windows sent before their close decision, resolved with their second beat
    tag_delay_min = 1000;
    tag_delay_max = 0;
    iv_b = iv_b + 96'd1;
    prep(4'd3, 5'd6, iv_b);
    wait_ready(4'd3, latency);
    list.delete();
    list.push_back(one_tlp(4'd3, 5'd6, iv_b, 4, 2, 1'b1));
    list[0].tlps          = 3;
    list[0].spec          = 1'b1;
    list[0].header_dw[1]  = 3;
    list[0].payload_dw[1] = 4;
    list[0].header_dw[2]  = 4;
    list[0].payload_dw[2] = 1;
    list.push_back(one_tlp(4'd3, 5'd6, iv_b + 96'd1, 3, 5, 1'b0));
    list[1].spec          = 1'b1;
    run_windows(list);
    $display("FIGURE spec_win_end_to_tag %0d to %0d cycles", tag_delay_min, tag_delay_max);
    check_tags();
    iv_b = iv_b + 96'd1;

    // a long window measures the ring on its own
    prep(4'd5, 5'd0, 96'h00000005_00000000_00000001);
    wait_ready(4'd5, latency);
    list.delete();
    list.push_back(one_tlp(4'd5, 5'd0, 96'h00000005_00000000_00000001, 4, 512, 1'b0));
    run_windows(list);
    $display("FIGURE long_window_dw_per_cycle %0d.%02d", 513 / window_cycles, (513 * 100 / window_cycles) % 100);
    check_tags();

    // reload the key of a slot in use
    prep(4'd0, 5'd0, 96'h00000007_00000000_00000001);
    wait_ready(4'd0, latency);
    load_key(5'd0, KEY_NEW);
    if (ks_open_ready[0]) begin
      fail("ks_open_ready kept over a key load");
    end
    if (!ks_open_ready[3]) begin
      fail("a key load cleared another slot");
    end
    prep(4'd0, 5'd0, 96'h00000007_00000000_00000001);
    wait_ready(4'd0, latency);
    list.delete();
    list.push_back(one_tlp(4'd0, 5'd0, 96'h00000007_00000000_00000001, 4, 64, 1'b0));
    list.push_back(one_tlp(4'd3, 5'd6, iv_b + 96'd1, 4, 16, 1'b0));
    run_windows(list);
    check_tags();

    ticks(40);
    if (!eng_idle) begin
      fail("eng_idle low at the end");
    end
    if (checks.size() != 0) begin
      fail("keystream checks left over");
    end
    $display("ROUND_UNITS %0d, %0d cycles", ROUND_UNITS, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
