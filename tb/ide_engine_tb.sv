package ring_entry_pkg;
  int entries = 0;
  int faults = 0;
endpackage

// ring entry rule, bound into the scheduler: a grant enters unit 0 a fixed 3 cycles
// later, so the distances between grants are those between entries. a flattened
// design has no ks_scheduler, and the bind then leaves the check out
module ring_entry_check (
  input logic       clk,
  input logic       rst_n,
  input logic       granted,
  input logic [4:0] granted_slot
);
  logic [12:1] earlier = '0;
  logic [4:0]  slot_before = '0;
  int          cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      earlier = '0;
    end else begin
      if (granted) begin
        ring_entry_pkg::entries++;
        if (earlier[4] || earlier[8] || earlier[12]) begin
          ring_entry_pkg::faults++;
          $display("ERROR cycle %0d: a new block enters where a block entered %0d cycles before", cycle,
                   earlier[4] ? 4 : (earlier[8] ? 8 : 12));
        end
        if (earlier[1] && slot_before != granted_slot) begin
          ring_entry_pkg::faults++;
          $display("ERROR cycle %0d: blocks of slots %0d and %0d enter one cycle apart", cycle, slot_before,
                   granted_slot);
        end
      end
      earlier = {earlier[11:1], granted};
      slot_before = granted_slot;
    end
  end
endmodule

bind ks_scheduler ring_entry_check u_ring_entry_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .granted      (granted),
  .granted_slot (granted_slot)
);

module ide_engine_tb;
  import ide_ref_pkg::*;

  // ring timing. a block granted in cycle g leaves the ring in g + 17, and no block is
  // granted 1, 4, 8 or 12 cycles after another. from an empty ring the grants then fall
  // at 0, 2, 5, 7, 16, 18, 21, 23, 32 and 34, which is also the least that the rule allows,
  // since five grants never fit in 16 cycles and two are at least 2 apart
  localparam int PREP_FIRST = 2;
  localparam int OPENING_SPAN = 32;
  localparam int OPENING_SPAN_H = 34;

  // the last grant reaches eng_idle after the ring, the two row writes of the block,
  // the idle state and the port register
  localparam int PREP_DRAIN = 17 + 2 + 1 + 1;

  // ks_open_ready sets 4 cycles after opening block 7, the prep's last block, is
  // granted, and is registered at the port
  localparam int READY_PORT = 5;
  localparam int READY_TO_IDLE = PREP_DRAIN - READY_PORT;

  // grants 5 cycles apart never meet the rule, so the ring can settle at one block in 5
  // cycles, and from every 12-cycle history that the rule allows, n blocks due from
  // cycle g are granted by g + 5n - 1. this bounds preps that meet other blocks
  localparam int BLOCK_WORST = 5;
  localparam int PREP_BLOCKS = 10;

  // a prep alone in an idle engine, with H made, leaves eng_idle high 57 cycles after it,
  // and no prep can before 55 cycles, its nine blocks at least 32 cycles apart
  localparam int IDLE_AFTER_PREP = PREP_FIRST + OPENING_SPAN_H + PREP_DRAIN;
  localparam int IDLE_AFTER_PREP_MIN = PREP_FIRST + OPENING_SPAN + PREP_DRAIN;

  // a window's last block is granted no later than the cycle in which ks_end is driven,
  // since the window closes once ks_end leaves the input register. it leaves the ring 17
  // cycles later, and the ring count and the port register add one cycle each
  localparam int IDLE_AFTER_REQUEST = 17 + 1 + 1;
  localparam int BUSY_AFTER_START = 3;

  // a start that matches no prep makes H, E_K(J0) and every block of the window live,
  // due from 2 cycles after the start. a 4-DW write of 64 DWs needs 19 blocks, and from
  // an empty ring the 19th is granted 4 * 16 + 5 cycles after the first. it leaves the
  // ring 17 cycles later, and ks_avail has counted it by then
  localparam int LIVE_WRITE_TAKE = PREP_FIRST + 4 * 16 + 5 + 17;

  // a short tlp's resolution reaches the engine 8 cycles after the start of its
  // window, and the first block past the two spares that a joining tlp needs is
  // due 2 cycles later. with no prep granted meanwhile it waits at most 3 cycles
  // behind the two spares, and it leaves the ring 17 cycles after its grant
  localparam int JOIN_TAKE = 8 + 2 + 3 + 17;

  // hash beats held until GHASH is idle
  localparam int PACE_GAP = 8;

  logic tx_clk = 1'b0;
  real period_ns = 8.0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    forever begin
      #(period_ns * 0.5ns);
      tx_clk = !tx_clk;
    end
  end

  // design
  logic          eng_rst_n = 1'b0;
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

  ide_engine dut (
    .tx_clk        (tx_clk),
    .eng_rst_n     (eng_rst_n),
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

  // results
  string test_name = "windows";
  int errors = 0;
  int cycle = 0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    errors += ring_entry_pkg::faults;
    $display("run %s: %0d errors, %0d cycles", test_name, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // keys by slot
  key_schedule_t schedule [24];
  bit key_loaded [24];

  // a window as the framer would send it
  typedef struct {
    int sub;
    int slot;
    logic [95:0] iv;
    bit prepared;
    int tlps;
    int header_dws [8];
    int payload_dws [8];
    bit spec [8];
    // cycles from the tlp's last beat to its resolution, -1 for a resolution right after its first beat
    int resolve_delay [8];
    // the last hash beats wait until GHASH is idle and then follow back to back, and the
    // tag comes exactly tag_delay cycles after the last of them
    int pace_beats;
    int tag_delay;
    // a prep of another sub-stream this many cycles after the window's start, -1 for none
    int side_delay;
    int side_sub;
    int side_slot;
    // windows of one burst group hold their hash beats until the group's last take and
    // then send them at the full gh_ rate, -1 for none
    int burst;
    // a key load of another slot this many cycles after the start, -1 for none, and the
    // most cycles from the start to the window's last take, -1 for no bound
    int load_delay;
    int load_slot;
    int take_bound;
    // a prep of another sub-stream in the cycle just before the window's start, -1 for none
    int pre_sub;
    int pre_slot;
    // the cycle of the window's own prep where the caller has issued it, -1 for none
    int prep_given;
  } window_t;

  // one gh_ beat and the takes behind it
  typedef struct {
    int window;
    int tlp;
    logic [1:0] lanes;
    logic [1:0] ciph;
    logic [63:0] data;
    bit tlp_end;
    bit win_end;
    bit spec;
    logic [1:0] take;
    logic [31:0] key_dw [2];
    int taken_at;
  } beat_t;

  // checks on the ports, against what the bench drove
  logic [63:0] data_due [$];
  longint data_cycle [$];
  logic [95:0] tag_due [$];
  int tags_seen = 0;
  int win_end_cycle [$];
  int tag_delay_due [$];
  int tag_delay_max = 0;
  int tag_delay_sum = 0;
  int window_started [$];
  int quiet_since = 0;
  int idle_due = 0;
  int ready_idle_due = 0;
  bit prep_pending [12];
  bit prep_alone [12];
  int prep_issued [12];
  int idle_max_wait = 0;
  bit reset_done = 1'b0;
  int idle_rises = 0;
  bit idle_before = 1'b0;
  bit prep_since_reset [12];

  // ks_open_ready of a watched prep. E_K(J0), or H before it, is due 2 cycles after the
  // prep. with the ring empty the bit comes exactly 2 + 32 + 5 cycles after the prep, or
  // 2 + 34 + 5 with H made. a lone block granted 4 to 11 cycles before the first is due
  // holds the entries 1, 4, 8 and 12 cycles after it, which delays the prep's blocks by
  // at most one cycle
  int ready_watch_sub = -1;
  int ready_watch_prep = 0;
  int ready_watch_min = 0;
  int ready_watch_max = 0;
  int ready_delay_max = 0;

  function automatic void ready_watch(input int sub, input bit make_h, input bit lone_block);
    ready_watch_sub = sub;
    ready_watch_prep = cycle;
    ready_watch_min = PREP_FIRST + (make_h ? OPENING_SPAN_H : OPENING_SPAN) + READY_PORT;
    ready_watch_max = ready_watch_min + (lone_block ? 1 : 0);
  endfunction

  // outputs of this cycle, and the inputs driven for the cycle before
  bit trace_on = 1'b0;

  function automatic void monitor();
    logic [63:0] want;
    want = '0;
    if (trace_on) begin
      $display("trace %0d: load %b busy %b prep %b start %b sub %0d take %b avail %0d end %b ready %03h gh %b/%b%b afull %b res %b/%b tag %b idle %b",
               cycle, key_load, key_busy, ks_prep, ks_start, ks_sub, ks_take, ks_avail, ks_end, ks_open_ready,
               gh_valid, gh_tlp_end, gh_win_end, gh_afull, gh_resolve, gh_close, gh_tag_valid, eng_idle);
    end
    if (data_cycle.size() > 0 && data_cycle[0] == cycle - 2) begin
      want = data_due.pop_front();
      void'(data_cycle.pop_front());
    end
    if (reset_done && ks_data !== want) begin
      fail($sformatf("ks_data %016h, expected %016h", ks_data, want));
    end
    if ($isunknown({key_busy, ks_avail, ks_open_ready, gh_afull, gh_tag_valid, eng_idle}) && reset_done) begin
      fail("unknown on a control output");
    end
    if (reset_done && gh_valid && gh_win_end) begin
      win_end_cycle.push_back(cycle - 1);
    end
    if (gh_tag_valid) begin
      if (win_end_cycle.size() > 0) begin
        int delay;
        int due;
        delay = cycle - win_end_cycle.pop_front();
        due = tag_delay_due.pop_front();
        tag_delay_max = delay > tag_delay_max ? delay : tag_delay_max;
        tag_delay_sum += delay;
        if (due >= 0 && delay != due) begin
          fail($sformatf("gh_tag_valid %0d cycles after the window's last beat, %0d expected (window %0d)", delay, due,
                         tags_seen));
        end
      end
      if (tag_due.size() == 0) begin
        fail($sformatf("gh_tag_valid with no window waiting, tag %024h", gh_tag));
      end else begin
        logic [95:0] tag;
        tag = tag_due.pop_front();
        if (gh_tag !== tag) begin
          fail($sformatf("gh_tag %024h, expected %024h (window %0d)", gh_tag, tag, tags_seen));
        end
      end
      tags_seen++;
    end

    // every engine register is cleared by the reset, so no bit is set before a prep
    if (reset_done) begin
      foreach (prep_since_reset[s]) begin
        if (ks_open_ready[s] && !prep_since_reset[s]) begin
          fail($sformatf("ks_open_ready[%0d] set with no prep since the engine reset", s));
        end
      end
      if (ks_prep) begin
        prep_since_reset[ks_sub] = 1'b1;
      end
    end

    if (reset_done && ready_watch_sub >= 0 && cycle >= ready_watch_prep + 3) begin
      if (ks_open_ready[ready_watch_sub]) begin
        if (cycle - ready_watch_prep > ready_watch_max) begin
          fail($sformatf("ks_open_ready[%0d] %0d cycles after its prep, %0d at most", ready_watch_sub,
                         cycle - ready_watch_prep, ready_watch_max));
        end
        if (cycle - ready_watch_prep < ready_watch_min) begin
          fail($sformatf("ks_open_ready[%0d] %0d cycles after its prep, %0d at least", ready_watch_sub,
                         cycle - ready_watch_prep, ready_watch_min));
        end
        ready_delay_max = (cycle - ready_watch_prep > ready_delay_max) ? cycle - ready_watch_prep : ready_delay_max;
        ready_watch_sub = -1;
      end else if (cycle >= ready_watch_prep + ready_watch_max) begin
        fail($sformatf("ks_open_ready[%0d] not set %0d cycles after its prep", ready_watch_sub, cycle - ready_watch_prep));
        ready_watch_sub = -1;
      end
    end

    // eng_idle: no key load, prep, window or tag in progress
    if (reset_done) begin
      bit request;
      bit shared;
      int first_due;
      int due;
      int pending;
      if (key_busy && eng_idle) begin
        fail("eng_idle with key_busy high");
      end
      if (window_started.size() > 0 && cycle >= window_started[0] + BUSY_AFTER_START && eng_idle) begin
        fail($sformatf("eng_idle while the window started in cycle %0d awaits its tag", window_started[0]));
      end
      foreach (prep_issued[s]) begin
        if (eng_idle && cycle >= prep_issued[s] + BUSY_AFTER_START && cycle < prep_issued[s] + IDLE_AFTER_PREP_MIN) begin
          fail($sformatf("eng_idle high %0d cycles after a prep, %0d at least", cycle - prep_issued[s], IDLE_AFTER_PREP_MIN));
        end
      end
      if (gh_tag_valid && window_started.size() > 0) begin
        void'(window_started.pop_front());
      end

      // a prep alone in an idle engine has an exact bound. any other waits behind blocks
      // already due and is bounded by the ring's slowest rate, until its ks_open_ready
      // shows that its last block is granted
      if (ks_prep) begin
        bit alone;
        alone = eng_idle && window_started.size() == 0;
        foreach (prep_pending[s]) begin
          if (prep_pending[s]) begin
            alone = 1'b0;
            prep_alone[s] = 1'b0;
          end
        end
        prep_pending[ks_sub] = 1'b1;
        prep_alone[ks_sub] = alone;
        prep_issued[ks_sub] = cycle - 1;
      end
      if (ks_start) begin
        foreach (prep_alone[s]) begin
          prep_alone[s] = 1'b0;
        end
      end
      foreach (prep_pending[s]) begin
        if (prep_pending[s] && cycle >= prep_issued[s] + BUSY_AFTER_START) begin
          if (ks_open_ready[s]) begin
            if (cycle + READY_TO_IDLE > ready_idle_due) begin
              ready_idle_due = cycle + READY_TO_IDLE;
            end
            prep_pending[s] = 1'b0;
          end else if (eng_idle) begin
            prep_pending[s] = 1'b0;
          end
        end
      end

      request = key_load || ks_prep || ks_start || ks_take != 2'b00 || ks_end || gh_valid || gh_resolve || key_busy
                || window_started.size() > 0;
      if (request) begin
        quiet_since = cycle - 1;
        if (quiet_since + IDLE_AFTER_REQUEST > idle_due) begin
          idle_due = quiet_since + IDLE_AFTER_REQUEST;
        end
      end
      due = idle_due > ready_idle_due ? idle_due : ready_idle_due;
      pending = 0;
      shared = 1'b0;
      foreach (prep_pending[s]) begin
        if (prep_pending[s]) begin
          pending++;
          shared = shared || !prep_alone[s];
          if (prep_alone[s] && prep_issued[s] + IDLE_AFTER_PREP > due) begin
            due = prep_issued[s] + IDLE_AFTER_PREP;
          end
        end
      end
      if (shared) begin
        // the blocks left are due from 2 cycles after the last request, or from the cycle
        // after the last grant of the prep served before them
        first_due = quiet_since + PREP_FIRST > ready_idle_due - PREP_DRAIN + 1
                  ? quiet_since + PREP_FIRST : ready_idle_due - PREP_DRAIN + 1;
        if (first_due + BLOCK_WORST * PREP_BLOCKS * pending - 1 + PREP_DRAIN > due) begin
          due = first_due + BLOCK_WORST * PREP_BLOCKS * pending - 1 + PREP_DRAIN;
        end
      end
      if (!request && !eng_idle && cycle >= due) begin
        fail($sformatf("eng_idle low %0d cycles after the last request", cycle - quiet_since));
        idle_due = cycle + 1000;
        foreach (prep_pending[s]) begin
          prep_pending[s] = 1'b0;
        end
      end
      if (eng_idle && !idle_before) begin
        if (cycle - quiet_since > idle_max_wait) begin
          idle_max_wait = cycle - quiet_since;
        end
        idle_rises++;
      end
    end
    idle_before = eng_idle;
  endfunction

  // outputs of the cycle before, as the framer's registers hold them
  logic [3:0] avail_prev = '0;
  logic [11:0] ready_prev = '0;
  logic afull_prev = 1'b0;

  // inputs change and outputs are read mid-cycle, away from the clock edge. pulses
  // fall unless the caller drives them again
  task automatic tick();
    avail_prev = ks_avail;
    ready_prev = ks_open_ready;
    afull_prev = gh_afull;
    @(negedge tx_clk);
    cycle++;
    monitor();
    key_load <= 1'b0;
    ks_prep <= 1'b0;
    ks_start <= 1'b0;
    ks_take <= 2'b00;
    ks_end <= 1'b0;
    gh_valid <= 1'b0;
    gh_dw_en <= 2'b00;
    gh_ciph <= 2'b00;
    gh_tlp_end <= 1'b0;
    gh_win_end <= 1'b0;
    gh_spec <= 1'b0;
    gh_resolve <= 1'b0;
    gh_close <= 1'b0;
    if (cycle > 200000) begin
      fail("watchdog");
      finish_run();
    end
  endtask

  task automatic ticks(input int count);
    repeat (count) begin
      tick();
    end
  endtask

  function automatic logic [255:0] random_key();
    logic [255:0] key;
    for (int i = 0; i < 8; i++) begin
      key[32 * i +: 32] = $urandom();
    end
    return key;
  endfunction

  task automatic load_key(input int slot, input logic [255:0] key);
    int waited;
    key_load <= 1'b1;
    key_slot <= 5'(slot);
    key_value <= key;
    schedule[slot] = aes_expand(key);
    key_loaded[slot] = 1'b1;
    tick();
    waited = 0;
    while (!key_busy && waited < 4) begin
      tick();
      waited++;
    end
    if (!key_busy) begin
      fail($sformatf("key_busy not raised by the load of slot %0d", slot));
    end
    waited = 0;
    while (key_busy && waited < 400) begin
      tick();
      waited++;
    end
    if (key_busy) begin
      fail($sformatf("key load of slot %0d did not end", slot));
    end
  endtask

  function automatic logic [31:0] keystream_dw(input int slot, input logic [95:0] iv, input int index);
    logic [127:0] block;
    block = aes_encrypt(schedule[slot], {iv, 32'(index / 4 + 2)});
    return block[127 - 32 * (index % 4) -: 32];
  endfunction

  // the window's beats as egress would carry them, with its tag from the reference
  function automatic void build_beats(input int index, input window_t window, ref beat_t beats[$]);
    window_model model;
    int keystream_index;
    model = new(schedule[window.slot], window.iv);
    keystream_index = 0;
    for (int t = 0; t < window.tlps; t++) begin
      logic [31:0] aad[$];
      logic [31:0] plain[$];
      logic [31:0] egress[$];
      logic [31:0] dws[$];
      bit cipher[$];
      bit last;
      logic [9:0] length;
      last = t == window.tlps - 1;
      length = 10'(window.payload_dws[t]);
      aad.push_back(ide_prefix(last, window.slot[0], 2'(window.sub % 3), 8'h60 + 8'(window.sub)));
      aad.push_back({1'b0, window.payload_dws[t] != 0, window.header_dws[t] == 4, 19'h0, length});
      for (int i = 1; i < window.header_dws[t]; i++) begin
        aad.push_back($urandom());
      end
      for (int i = 0; i < window.payload_dws[t]; i++) begin
        plain.push_back($urandom());
      end
      model.add_tlp(aad, plain, last, egress);
      foreach (aad[i]) begin
        dws.push_back(aad[i]);
        cipher.push_back(1'b0);
      end
      // ciphertext and pcrc; the mac is not hashed
      for (int i = 0; i < egress.size() - (last ? 3 : 0); i++) begin
        dws.push_back(egress[i]);
        cipher.push_back(1'b1);
      end
      if (last) begin
        logic [127:0] tag;
        tag = {egress[egress.size() - 3], egress[egress.size() - 2], egress[egress.size() - 1], 32'h0};
        tag_due.push_back(tag[127:32]);
      end
      // the hash copy of a speculative prefix has M and P clear
      if (window.spec[t]) begin
        dws[0][23] = 1'b0;
        dws[0][20] = 1'b0;
      end
      for (int i = 0; i < dws.size(); i += 2) begin
        beat_t beat;
        beat.window = index;
        beat.tlp = t;
        beat.lanes = (i + 1 < dws.size()) ? 2'b11 : 2'b01;
        beat.ciph = {(i + 1 < dws.size()) && cipher[i + 1], cipher[i]};
        beat.data = {(i + 1 < dws.size()) ? dws[i + 1] : 32'h0, dws[i]};
        beat.tlp_end = i + 2 >= dws.size();
        beat.win_end = beat.tlp_end && last;
        beat.spec = window.spec[t] && i == 0;
        beat.take = beat.ciph;
        beat.taken_at = -1;
        for (int lane = 0; lane < 2; lane++) begin
          beat.key_dw[lane] = 32'h0;
          if (beat.take[lane]) begin
            beat.key_dw[lane] = keystream_dw(window.slot, window.iv, keystream_index);
            keystream_index++;
          end
        end
        beats.push_back(beat);
      end
    end
  endfunction

  // the first of a paced window's last beats waits for its last take and for a gap in
  // the hash beats, so that the beats then follow back to back onto an idle GHASH
  function automatic bit pace_hold(input window_t windows[$], input beat_t beats[$], input int first_beat[$],
                                   input int index, input int hash_last);
    int window;
    int last;
    window = beats[index].window;
    last = (window + 1 < first_beat.size()) ? first_beat[window + 1] - 1 : beats.size() - 1;
    if (windows[window].pace_beats == 0 || index != last + 1 - windows[window].pace_beats) begin
      return 1'b0;
    end
    return beats[last].taken_at < 0 || cycle < beats[last].taken_at + 2 || cycle < hash_last + PACE_GAP;
  endfunction

  // windows back to back as the framer sends them: preps one window ahead, takes within
  // ks_avail, hash beats two cycles after their takes, resolutions before the next tlp
  task automatic run_windows(input window_t windows[$], input int gap = 0);
    beat_t beats[$];
    int first_beat [$];
    int last_take [$];
    int release_take [$];
    int prep_cycle [$];
    int ready_seen [$];
    int start_cycle [$];
    int take_next;
    int hash_next;
    int started;
    int ended;
    int taken_total;
    int take_history [3];
    bit end_due;
    int ended_at;
    int hash_last;
    bit resolve_pending;
    int resolve_window;
    int resolve_tlp;
    int resolve_at;
    bit resolve_close;
    int sides_left;
    bit pre_done [$];

    sides_left = 0;
    foreach (windows[w]) begin
      if (windows[w].side_delay >= 0) begin
        sides_left++;
      end
      first_beat.push_back(beats.size());
      build_beats(w, windows[w], beats);
      last_take.push_back(-1);
      for (int b = first_beat[w]; b < beats.size(); b++) begin
        if (beats[b].take != 2'b00) begin
          last_take[w] = b;
        end
      end
      prep_cycle.push_back(windows[w].prep_given);
      pre_done.push_back(1'b0);
      ready_seen.push_back(-1);
      start_cycle.push_back(-1);
    end

    foreach (windows[w]) begin
      int last;
      last = w;
      while (windows[w].burst >= 0 && last + 1 < windows.size() && windows[last + 1].burst == windows[w].burst) begin
        last++;
      end
      release_take.push_back(last_take[last]);
    end

    take_next = 0;
    hash_next = 0;
    started = 0;
    ended = 0;
    taken_total = 0;
    take_history = '{0, 0, 0};
    end_due = 1'b0;
    ended_at = -100;
    hash_last = -100;
    resolve_pending = 1'b0;
    resolve_window = -1;
    resolve_tlp = -1;
    resolve_at = -1;
    resolve_close = 1'b0;
    while (hash_next < beats.size() || end_due || resolve_pending || ended < windows.size() || sides_left > 0) begin
      int current;
      bit prep_now;
      bit side_now;
      tick();
      if (started < windows.size()) begin
        if (!ready_prev[windows[started].sub]) begin
          ready_seen[started] = -1;
        end else if (prep_cycle[started] >= 0 && cycle - 1 >= prep_cycle[started] + 3 && ready_seen[started] < 0) begin
          ready_seen[started] = cycle - 1;
        end
      end

      // window end after its last take, then the next start, else a prep. a prep of
      // another sub-stream at its set distance from the window's start goes first
      current = started - 1;
      side_now = current >= 0 && windows[current].side_delay >= 0
                 && cycle == start_cycle[current] + windows[current].side_delay;
      prep_now = 1'b0;
      if (side_now) begin
        ks_prep <= 1'b1;
        ks_sub <= 4'(windows[current].side_sub);
        ks_slot <= 5'(windows[current].side_slot);
        ks_iv <= take_iv(windows[current].side_slot);
        ready_watch(windows[current].side_sub, 1'b0, 1'b1);
        sides_left--;
      end
      if (current >= 0 && windows[current].load_delay >= 0 && cycle == start_cycle[current] + windows[current].load_delay) begin
        logic [255:0] key;
        key = random_key();
        key_load <= 1'b1;
        key_slot <= 5'(windows[current].load_slot);
        key_value <= key;
        schedule[windows[current].load_slot] = aes_expand(key);
      end
      if (end_due) begin
        ks_end <= 1'b1;
        end_due = 1'b0;
        ended++;
        ended_at = cycle;
      end else if (!side_now && started < windows.size() && ended == started && cycle >= ended_at + 1 + gap
                   && (!windows[started].prepared || (ready_seen[started] >= 0 && cycle >= ready_seen[started] + 3))) begin
        if (windows[started].pre_sub >= 0 && !pre_done[started]) begin
          // the start follows in the next cycle, when its condition still holds
          ks_prep <= 1'b1;
          ks_sub <= 4'(windows[started].pre_sub);
          ks_slot <= 5'(windows[started].pre_slot);
          ks_iv <= take_iv(windows[started].pre_slot);
          pre_done[started] = 1'b1;
          prep_now = 1'b1;
        end else begin
          ks_start <= 1'b1;
          ks_sub <= 4'(windows[started].sub);
          ks_slot <= 5'(windows[started].slot);
          ks_iv <= windows[started].iv;
          start_cycle[started] = cycle;
          window_started.push_back(cycle);
          taken_total = 0;
          started++;
        end
      end else if (!side_now) begin
        for (int w = started; w < windows.size() && !prep_now; w++) begin
          bit blocked;
          blocked = 1'b0;
          for (int v = started; v < w; v++) begin
            if (windows[v].sub == windows[w].sub) begin
              blocked = 1'b1;
            end
          end
          if (windows[w].prepared && prep_cycle[w] < 0 && !blocked) begin
            ks_prep <= 1'b1;
            ks_sub <= 4'(windows[w].sub);
            ks_slot <= 5'(windows[w].slot);
            ks_iv <= windows[w].iv;
            prep_cycle[w] = cycle;
            prep_now = 1'b1;
          end
        end
      end

      // takes of the open window, from ks_avail of the cycle just ended
      current = started - 1;
      take_history[0] = take_history[1];
      take_history[1] = take_history[2];
      take_history[2] = 0;
      if (current >= 0 && ended == current && cycle >= start_cycle[current] + 1) begin
        while (take_next < beats.size() && beats[take_next].window == current && beats[take_next].take == 2'b00) begin
          beats[take_next].taken_at = cycle;
          take_next++;
        end
        if (take_next < beats.size() && beats[take_next].window == current) begin
          int need;
          int allowed;
          need = int'(beats[take_next].take[0]) + int'(beats[take_next].take[1]);
          if (cycle - 1 >= start_cycle[current] + 3) begin
            allowed = int'(avail_prev) - take_history[0] - take_history[1];
          end else if (windows[current].prepared) begin
            allowed = 8 - taken_total;
          end else begin
            allowed = 0;
          end
          if (need <= allowed) begin
            ks_take <= beats[take_next].take;
            data_due.push_back({beats[take_next].key_dw[1], beats[take_next].key_dw[0]});
            data_cycle.push_back(cycle);
            beats[take_next].taken_at = cycle;
            take_history[2] = need;
            taken_total += need;
            if (take_next == last_take[current]) begin
              end_due = 1'b1;
              if (windows[current].take_bound >= 0 && cycle - start_cycle[current] > windows[current].take_bound) begin
                fail($sformatf("last take of window %0d %0d cycles after its start, %0d at most", current,
                               cycle - start_cycle[current], windows[current].take_bound));
              end
            end
            take_next++;
          end
        end
      end

      // resolutions and hash beats in order
      if (resolve_pending && resolve_at >= 0 && cycle >= resolve_at) begin
        gh_resolve <= 1'b1;
        gh_close <= resolve_close;
        resolve_pending = 1'b0;
      end else if (hash_next < beats.size() && beats[hash_next].taken_at >= 0
                   && cycle >= beats[hash_next].taken_at + 2 && cycle >= start_cycle[beats[hash_next].window] + 2
                   && !afull_prev && !pace_hold(windows, beats, first_beat, hash_next, hash_last)
                   && !(windows[beats[hash_next].window].burst >= 0
                        && (beats[release_take[beats[hash_next].window]].taken_at < 0
                            || cycle < beats[release_take[beats[hash_next].window]].taken_at + 2))
                   && !(resolve_pending && (beats[hash_next].window != resolve_window || beats[hash_next].tlp != resolve_tlp
                                            || beats[hash_next].win_end))) begin
        beat_t beat;
        int delay;
        beat = beats[hash_next];
        gh_valid <= 1'b1;
        gh_dw_en <= beat.lanes;
        gh_ciph <= beat.ciph;
        gh_data <= beat.data;
        gh_tlp_end <= beat.tlp_end;
        gh_win_end <= beat.win_end;
        gh_spec <= beat.spec;
        if (beat.win_end) begin
          tag_delay_due.push_back(windows[beat.window].pace_beats > 0 ? windows[beat.window].tag_delay : -1);
        end
        hash_last = cycle;
        delay = windows[beat.window].resolve_delay[beat.tlp];
        if (beat.spec) begin
          resolve_pending = 1'b1;
          resolve_window = beat.window;
          resolve_tlp = beat.tlp;
          resolve_close = beat.tlp == windows[beat.window].tlps - 1;
          resolve_at = (delay < 0) ? cycle + 1 : -1;
        end
        // a closing tlp's last beat, which holds the pcrc, waits for the resolution
        if (resolve_pending && resolve_at < 0 && beat.window == resolve_window && beat.tlp == resolve_tlp
            && (beat.tlp_end || (resolve_close && beats[hash_next + 1].win_end))) begin
          resolve_at = cycle + 1 + delay;
        end
        hash_next++;
      end
    end
    // the tags of the last windows
    ticks(40);
  endtask

  function automatic window_t one_window(input int sub, input int slot, input logic [95:0] iv, input bit prepared);
    window_t window;
    window.sub = sub;
    window.slot = slot;
    window.iv = iv;
    window.prepared = prepared;
    window.tlps = 0;
    for (int t = 0; t < 8; t++) begin
      window.header_dws[t] = 4;
      window.payload_dws[t] = 0;
      window.spec[t] = 1'b0;
      window.resolve_delay[t] = 0;
    end
    window.pace_beats = 0;
    window.tag_delay = -1;
    window.side_delay = -1;
    window.burst = -1;
    window.load_delay = -1;
    window.take_bound = -1;
    window.pre_sub = -1;
    window.pre_slot = -1;
    window.prep_given = -1;
    return window;
  endfunction

  function automatic void add_tlp(ref window_t window, input int header_dws, input int payload_dws,
                                  input bit spec = 1'b0, input int resolve_delay = 0);
    window.header_dws[window.tlps] = header_dws;
    window.payload_dws[window.tlps] = payload_dws;
    window.spec[window.tlps] = spec;
    window.resolve_delay[window.tlps] = resolve_delay;
    window.tlps++;
  endfunction

  logic [95:0] next_iv [24];

  function automatic logic [95:0] take_iv(input int slot);
    logic [95:0] iv;
    iv = next_iv[slot];
    next_iv[slot] = iv + 96'd1;
    return iv;
  endfunction

  // runs
  // prepared windows of one and several tlps, short tlps speculative with their
  // resolution early, at their last beat and late
  task automatic run_prepared();
    window_t windows[$];
    for (int round = 0; round < 3; round++) begin
      for (int sub = 0; sub < 4; sub++) begin
        window_t window;
        int slot;
        slot = sub * 2 + (round % 2);
        window = one_window(sub, slot, take_iv(slot), 1'b1);
        case ((round * 4 + sub) % 6)
          0: add_tlp(window, 4, 64);
          1: add_tlp(window, 3, 64);
          2: begin
            add_tlp(window, 4, 2, 1'b1, 0);
            add_tlp(window, 3, 4, 1'b1, 2);
            add_tlp(window, 4, 1, 1'b1, 5);
          end
          3: begin
            add_tlp(window, 4, 3, 1'b1, -1);
            add_tlp(window, 4, 0, 1'b1, 6);
          end
          4: begin
            add_tlp(window, 4, 4, 1'b1, 8);
            add_tlp(window, 3, 30);
          end
          default: begin
            for (int t = 0; t < 6; t++) begin
              add_tlp(window, 3 + t % 2, 1 + t % 4, 1'b1, (t * 3) % 7);
            end
          end
        endcase
        windows.push_back(window);
      end
    end
    run_windows(windows);
    windows.delete();
    // back to back on one sub-stream
    for (int i = 0; i < 6; i++) begin
      window_t window;
      window = one_window(5, 10, take_iv(10), 1'b1);
      add_tlp(window, 4 - i % 2, 64);
      windows.push_back(window);
    end
    run_windows(windows);
    windows.delete();
    // a prep of another sub-stream in the cycle just before the start of a prepared
    // window, on each of the 12 sub-streams. the start's match is found a cycle ahead,
    // where that prep already clears the ready bit of its own entry and of no other, so
    // the start still matches and its first takes, made without ks_avail, find the
    // opening's blocks. the preps go to the half of the sub-streams that no window of the
    // group uses, so that they replace no prep of a window to come
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 6; i++) begin
        window_t window;
        int sub;
        int slot;
        sub = 6 * (1 - half) + i;
        slot = 2 * sub + i % 2;
        window = one_window(sub, slot, take_iv(slot), 1'b1);
        add_tlp(window, 4 - i % 2, 8 + 12 * i);
        window.pre_sub = 6 * half + i;
        window.pre_slot = 2 * (6 * half + i) + 1 - i % 2;
        windows.push_back(window);
      end
      run_windows(windows);
      windows.delete();
    end
    // hash beats back to back onto an idle GHASH, which steps the high digit of a C
    // block early only when more ciphertext of its TLP follows the block. a 3-DW
    // write whose PCRC fills the last block alone keeps one step per beat, so its
    // last beat finds the PCRC block's two steps left (T = 4). a window of two such
    // writes of 4 DWs falls one step behind at the first write's last block and
    // never catches up, so its last beat finds three steps left (T = 5)
    for (int i = 0; i < 8; i++) begin
      window_t window;
      int slot;
      slot = 2 * (4 + i) + i % 2;
      window = one_window(4 + i, slot, take_iv(slot), 1'b1);
      if (i % 3 == 2) begin
        add_tlp(window, 4, 2, 1'b1, -1);
      end
      add_tlp(window, 3, 16 * (1 + i % 4));
      window.pace_beats = 3;
      window.tag_delay = 4;
      windows.push_back(window);
      window = one_window(4 + i, slot, take_iv(slot), 1'b1);
      add_tlp(window, 3, 4);
      add_tlp(window, 3, 4);
      window.pace_beats = 9;
      window.tag_delay = 5;
      windows.push_back(window);
    end
    run_windows(windows);
    windows.delete();
    // a short speculative tlp that a long one joins, whose pcrc falls in the first
    // three blocks past the opening, and a prep of another sub-stream just before
    // the start. the prep waits until the resolution settles the window's need, so
    // the block past the two spares finds a free entry
    for (int variant = 0; variant < 12; variant++) begin
      window_t window;
      int slot;
      slot = 6 + variant % 2;
      window = one_window(3, slot, take_iv(slot), 1'b1);
      add_tlp(window, 4 - (variant / 6) % 2, 4, 1'b1, 0);
      add_tlp(window, 4, 28 + 2 * (variant % 6));
      window.pre_sub = 10;
      window.pre_slot = 20 + variant % 2;
      window.take_bound = JOIN_TAKE;
      windows.push_back(window);
      run_windows(windows);
      windows.delete();
    end
    run_bursts();
    run_exit_races();
  endtask

  // a key load of slot 8, or a prep of slot 9, that meets the ring exits of a prep of slot 8
  // on sub-stream 4, whose stored H is slot 9's. from an idle ring the prep's H, E_K(J0)
  // and opening blocks 0 and 1 leave 19, 21, 24 and 26 cycles after it, and the request
  // driven 16 to 27 cycles after the prep reaches the prep table in the cycle of each of
  // these exits and in the cycles around them. the preps are issued again after the load,
  // and windows on both slots follow in either order, so that a stale H, E_K(J0) or
  // opening block recorded for either slot shows in its window's keystream or tag. two
  // windows of other sub-streams end each round, so that GHASH's H cache holds neither
  // slot and the H of both windows is read from the store
  task automatic run_exit_races();
    for (int distance = 16; distance <= 27; distance++) begin
      for (int variant = 0; variant < 3; variant++) begin
        window_t windows[$];
        window_t window;
        int waited;
        ks_prep <= 1'b1;
        ks_sub <= 4'd4;
        ks_slot <= 5'd9;
        ks_iv <= take_iv(9);
        tick();
        waited = 0;
        while ((!eng_idle || waited < 4) && waited < 200) begin
          tick();
          waited++;
        end
        ks_prep <= 1'b1;
        ks_sub <= 4'd4;
        ks_slot <= 5'd8;
        ks_iv <= take_iv(8);
        tick();
        ticks(distance - 1);
        if (variant < 2) begin
          load_key(8, random_key());
          window = one_window(4, variant == 0 ? 8 : 9, take_iv(variant == 0 ? 8 : 9), 1'b1);
        end else begin
          window = one_window(4, 9, take_iv(9), 1'b1);
          window.prep_given = cycle;
          ks_prep <= 1'b1;
          ks_sub <= 4'd4;
          ks_slot <= 5'd9;
          ks_iv <= window.iv;
        end
        add_tlp(window, 4, 6);
        windows.push_back(window);
        window = one_window(4, variant == 0 ? 9 : 8, take_iv(variant == 0 ? 9 : 8), 1'b1);
        add_tlp(window, 3, 5);
        windows.push_back(window);
        for (int sub = 5; sub <= 6; sub++) begin
          window = one_window(sub, 2 * sub, take_iv(2 * sub), 1'b1);
          add_tlp(window, 3, 1);
          windows.push_back(window);
        end
        run_windows(windows);
      end
    end
  endtask

  // short prepared windows, whose keystream fits their opening, with their hash beats
  // held back and then sent back to back at the full gh_ rate, alone and in pairs
  task automatic run_bursts();
    window_t windows[$];
    for (int round = 0; round < 2; round++) begin
      for (int kind = 0; kind < 10; kind++) begin
        window_t window;
        int sub;
        int slot;
        sub = kind % 4;
        slot = sub * 2 + round;
        window = one_window(sub, slot, take_iv(slot), 1'b1);
        case (kind)
          0: begin
            add_tlp(window, 4, 0);
            add_tlp(window, 4, 0);
            add_tlp(window, 4, 0);
            add_tlp(window, 4, 4);
          end
          1: begin
            add_tlp(window, 3, 0);
            add_tlp(window, 4, 0);
            add_tlp(window, 3, 2);
            add_tlp(window, 4, 3);
          end
          2: begin
            add_tlp(window, 4, 4);
            add_tlp(window, 4, 4);
            add_tlp(window, 4, 4);
            add_tlp(window, 4, 3);
          end
          3: begin
            for (int t = 0; t < 8; t++) begin
              add_tlp(window, (t >= 4 && t % 2 == 1) ? 3 : 4, 1 + t % 3);
            end
          end
          4: add_tlp(window, 4, 31);
          5: add_tlp(window, 3, 31);
          6: begin
            add_tlp(window, 4, 2, 1'b1, 0);
            add_tlp(window, 4, 0, 1'b1, -1);
            add_tlp(window, 4, 3, 1'b1, 3);
          end
          7: begin
            add_tlp(window, 4, 5);
            add_tlp(window, 4, 0, 1'b1, 1);
            add_tlp(window, 4, 6);
          end
          8: begin
            add_tlp(window, 4, 0);
            add_tlp(window, 4, 8);
            add_tlp(window, 4, 0);
            add_tlp(window, 4, 9);
          end
          default: begin
            add_tlp(window, 4, 1);
            add_tlp(window, 4, 0, 1'b1, 0);
            add_tlp(window, 3, 0);
            add_tlp(window, 4, 2);
          end
        endcase
        // pairs in the first round, one window at a time in the second
        window.burst = round == 0 ? kind / 2 : 100 + kind;
        windows.push_back(window);
      end
    end
    run_windows(windows);
    windows.delete();
    // a speculative TLP with a 4-DW header, all of its beats back to back onto an idle
    // GHASH and its resolution 1 to 4 cycles after its last beat, closing its window or
    // followed by a 3-DW write
    for (int i = 0; i < 8; i++) begin
      window_t window;
      int sub;
      int slot;
      sub = 4 + i;
      slot = 2 * sub + i % 2;
      window = one_window(sub, slot, take_iv(slot), 1'b1);
      add_tlp(window, 4, 2 + i / 2, 1'b1, 1 + i / 2);
      if (i % 2 == 1) begin
        add_tlp(window, 3, 8);
      end
      window.pace_beats = beat_count(window);
      windows.push_back(window);
    end
    run_windows(windows);
  endtask

  function automatic int beat_count(input window_t window);
    int count;
    count = 0;
    for (int t = 0; t < window.tlps; t++) begin
      count += (window.header_dws[t] + 1 + window.payload_dws[t] + (t == window.tlps - 1 ? 1 : 0) + 1) / 2;
    end
    return count;
  endfunction

  // windows with no matching prep, among prepared ones, also while GHASH holds two
  // windows so that their starts wait in the engine's start queue
  task automatic run_unprepared();
    window_t windows[$];
    for (int i = 0; i < 12; i++) begin
      window_t window;
      int sub;
      int slot;
      sub = i % 3;
      slot = sub * 2;
      window = one_window(sub, slot, take_iv(slot), i % 3 != 1);
      if (i % 4 == 0) begin
        add_tlp(window, 4, 2 + i);
      end else begin
        add_tlp(window, 3, 1);
      end
      windows.push_back(window);
    end
    run_windows(windows);
    windows.delete();
    for (int i = 0; i < 8; i++) begin
      window_t window;
      window = one_window(7, 14 + i % 2, take_iv(14 + i % 2), i % 2 == 0);
      add_tlp(window, 4, 1);
      windows.push_back(window);
    end
    run_windows(windows);
    windows.delete();
    // two short prepared windows, then one with no matching prep while GHASH still
    // holds both. in the second round that sub-stream's store holds an older prep
    for (int round = 0; round < 2; round++) begin
      for (int group = 0; group < 3; group++) begin
        for (int k = 0; k < 3; k++) begin
          window_t window;
          int sub;
          int slot;
          sub = 3 + 3 * group + (k + round) % 3;
          slot = 2 * sub;
          window = one_window(sub, slot, take_iv(slot), k != 2);
          add_tlp(window, 3, 1);
          windows.push_back(window);
        end
      end
    end
    run_windows(windows);
    windows.delete();
    // a window with no matching prep, alone in the engine, then the same while a key load
    // of another slot runs, which holds no block of the window
    for (int i = 0; i < 2; i++) begin
      window_t window;
      window = one_window(0, 0, take_iv(0), 1'b0);
      add_tlp(window, 4, 64);
      window.take_bound = LIVE_WRITE_TAKE;
      if (i == 1) begin
        window.load_delay = 8;
        window.load_slot = 23;
      end
      windows.push_back(window);
    end
    run_windows(windows, 30);
  endtask

  // an engine reset with the engine idle of windows, asserted between clock edges and
  // released after 2 of them
  task automatic engine_reset();
    reset_done = 1'b0;
    eng_rst_n <= 1'b0;
    ticks(2);
    eng_rst_n <= 1'b1;
    ticks(2);
    foreach (prep_since_reset[s]) begin
      prep_since_reset[s] = 1'b0;
      prep_pending[s] = 1'b0;
      prep_alone[s] = 1'b0;
      prep_issued[s] = -1000;
    end
    ready_watch_sub = -1;
    ready_idle_due = 0;
    quiet_since = cycle;
    idle_due = cycle + IDLE_AFTER_REQUEST;
    reset_done = 1'b1;
  endtask

  // an engine reset in a prep's ready delay, which clears the delay line: the 16th prep
  // of sub-stream 10 since a reset has generation 0 again, as the entry has after the
  // next reset, and a ready bit still due would set ks_open_ready[10] with no prep. the
  // reset comes at each distance from the prep around opening block 7's grant
  task automatic run_reset_in_ready();
    for (int distance = 28; distance <= 44; distance++) begin
      engine_reset();
      load_key(20, random_key());
      for (int i = 0; i < 16; i++) begin
        ks_prep <= 1'b1;
        ks_sub <= 4'd10;
        ks_slot <= 5'd20;
        ks_iv <= take_iv(20);
        tick();
        ticks(i == 15 ? distance - 1 : 3);
      end
    end
    engine_reset();
    ticks(20);
    load_key(20, random_key());
    load_key(22, random_key());
    ks_prep <= 1'b1;
    ks_sub <= 4'd10;
    ks_slot <= 5'd20;
    ks_iv <= take_iv(20);
    ready_watch(10, 1'b1, 1'b0);
    tick();
    ticks(60);
  endtask

  // eng_idle around each kind of request alone
  task automatic run_idle();
    window_t windows[$];
    window_t window;
    ticks(60);
    load_key(20, random_key());
    ticks(60);
    ks_prep <= 1'b1;
    ks_sub <= 4'd10;
    ks_slot <= 5'd20;
    ks_iv <= take_iv(20);
    ready_watch(10, 1'b1, 1'b0);
    tick();
    ticks(80);
    window = one_window(11, 22, take_iv(22), 1'b0);
    add_tlp(window, 3, 8);
    windows.push_back(window);
    run_windows(windows);
    ticks(60);
    // a short prepared window ends after one live block, which still goes round alone.
    // preps of another sub-stream at each distance from the start meet it 4 to 11 cycles
    // after its grant, where it holds one entry of a phase
    for (int distance = 3; distance <= 10; distance++) begin
      windows.delete();
      window = one_window(11, 22, take_iv(22), 1'b1);
      add_tlp(window, 3, 1);
      window.side_delay = distance;
      window.side_sub = 10;
      window.side_slot = 20;
      windows.push_back(window);
      run_windows(windows);
    end
    ticks(60);
    // a prep on each sub-stream that makes H, then one that finds it stored. sub-stream
    // 10 holds the H of slot 20 from the preps above
    for (int sub = 0; sub < 12; sub++) begin
      for (int again = 0; again < 2; again++) begin
        ks_prep <= 1'b1;
        ks_sub <= 4'(sub);
        ks_slot <= 5'd20;
        ks_iv <= take_iv(20);
        ready_watch(sub, again == 0 && sub != 10, 1'b0);
        tick();
        ticks(60);
      end
    end
    if (idle_rises < 3) begin
      fail($sformatf("eng_idle rose %0d times after requests, 3 expected", idle_rises));
    end
    run_reset_in_ready();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "windows";
    end
    trace_on = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (reference_selftest() != 0) begin
      fail("reference model fails its known-answer tests");
    end
    for (int s = 0; s < 24; s++) begin
      next_iv[s] = {32'hf1e0_0000 + 32'(s), 64'd1};
      if (s < 12) begin
        prep_issued[s] = -1000;
      end
      key_loaded[s] = 1'b0;
    end
    eng_rst_n = 1'b0;
    ticks(6);
    eng_rst_n <= 1'b1;
    ticks(2);
    reset_done = 1'b1;
    quiet_since = cycle;
    idle_due = cycle + IDLE_AFTER_REQUEST;
    for (int s = 0; s < 24; s++) begin
      if (test_name != "idle" || s == 20 || s == 22) begin
        load_key(s, random_key());
      end
    end
    case (test_name)
      "windows": run_prepared();
      "unprepared": run_unprepared();
      "idle": run_idle();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    ticks(60);
    if (tag_due.size() != 0) begin
      fail($sformatf("%0d tags never came", tag_due.size()));
    end
    if (!eng_idle) begin
      fail("eng_idle low at the end of the run");
    end
    if (ring_entry_pkg::entries == 0) begin
      $display("note: ring entry rule not checked, the design has no ks_scheduler");
    end else begin
      $display("note: %0d ring entries checked against the entry rule", ring_entry_pkg::entries);
    end
    $display("note: eng_idle rose at most %0d cycles after the last request", idle_max_wait);
    if (ready_delay_max > 0) begin
      $display("note: ks_open_ready at most %0d cycles after a prep that met no window block", ready_delay_max);
    end
    $display("note: %0d tags, %0d cycles at most and %0d in all from the window's last beat", tags_seen,
             tag_delay_max, tag_delay_sum);
    finish_run();
  end

endmodule
