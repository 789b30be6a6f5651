module ide_tx_tb;
  import ide_ref_pkg::*;

  localparam int DROP_NONE = 0;
  localparam int DROP_TAG = 1;
  localparam int DROP_STATE = 2;
  localparam int DROP_POWER = 3;
  localparam int DROP_ANY = 4;
  localparam int DROP_MAYBE = 5;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STREAM_CTRL = 8'h04;
  localparam logic [7:0] ADDR_FIXED = 8'h08;
  localparam logic [7:0] ADDR_KEY = 8'h10;
  localparam logic [7:0] ADDR_KEY_CMD = 8'h18;
  localparam logic [7:0] ADDR_KEY_STATUS = 8'h19;
  localparam logic [7:0] ADDR_KEY_VALID = 8'h1A;
  localparam logic [7:0] ADDR_COUNT_VALID = 8'h1B;
  localparam logic [7:0] ADDR_DROP_TAG = 8'h1C;
  localparam logic [7:0] ADDR_DROP_STATE = 8'h1D;
  localparam logic [7:0] ADDR_DROP_POWER = 8'h1E;
  localparam logic [7:0] ADDR_POWER = 8'h1F;
  localparam logic [7:0] ADDR_COUNT_SEL = 8'h20;
  localparam logic [7:0] ADDR_COUNT_LO = 8'h21;
  localparam logic [7:0] ADDR_COUNT_HI = 8'h22;

  // minimum reset lengths of the specification
  localparam int TX_RESET_CYCLES = 10;
  localparam int REG_RESET_CYCLES = 4;

  localparam int MAC_LATENCY_LIMIT = 12;
  localparam int BACKLOG_BAND = 6;
  // with R = 4 a one-TLP window of a 256-byte write takes 72 ring cycles: 37 egress beats
  // with a 4-DW header (51.4%) and 36 with a 3-DW header (50.0%); the goals leave about
  // 3 points for slot changes and waits for openings
  localparam real BUSY_GOAL_PCT = 48.0;
  localparam real BUSY_GOAL_3DW_PCT = 47.0;

  // clocks
  logic tx_clk = 1'b0;
  logic reg_clk = 1'b0;
  real tx_period_ns = 8.0;
  real reg_period_ns = 20.02;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      tx_period_ns = text.atoreal();
    end
    forever begin
      #(tx_period_ns * 0.5ns);
      tx_clk = !tx_clk;
    end
  end

  // reg_clk runs slightly off 20 ns so that its phase walks across tx_clk.
  // its start phase comes from the run's seed, 2 ns a step over ten steps,
  // and seed 1 starts it at 3.1 ns
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #((3.1 + 2.0 * ((phase_seed - 1) % 10)) * 1ns);
    forever begin
      #(reg_period_ns * 0.5ns);
      reg_clk = !reg_clk;
    end
  end

  // design
  logic        tx_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        tl_valid = 1'b0;
  logic        tl_ready;
  logic [63:0] tl_data = '0;
  logic        tl_sop = 1'b0;
  logic        tl_eop = 1'b0;
  logic [1:0]  tl_dw_en = '0;
  logic [1:0]  tl_stream = '0;
  logic [1:0]  tl_substream = '0;
  logic        tl_ide = 1'b0;
  logic        ll_valid;
  logic        ll_ready = 1'b0;
  logic [63:0] ll_data;
  logic        ll_sop;
  logic        ll_eop;
  logic [1:0]  ll_dw_en;
  logic        ll_ide;
  logic        ll_abort;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        pwr_iso_en = 1'b0;
  logic        pwr_good = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [6:0]  scan_in = '0;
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // results
  string test_name = "workload";
  int errors = 0;
  int infos = 0;
  longint cycle = 0;
  bit tx_reset_seen = 1'b0;
  longint watchdog_cycles = 150000;
  bit finished = 1'b0;

  // errors are grouped by their text without numbers, so a long run shows every kind once
  int error_kinds [string];
  string error_queue[$];
  longint error_cycles[$];

  function automatic string error_kind(input string message);
    string kind;
    string token;
    bit numeric;
    kind = "";
    token = "";
    numeric = 1'b0;
    for (int i = 0; i <= message.len(); i++) begin
      byte character;
      character = (i < message.len()) ? message[i] : " ";
      if (character == " ") begin
        if (numeric) begin
          token = "#";
        end
        kind = {kind, token, " "};
        token = "";
        numeric = 1'b0;
      end else begin
        token = {token, string'(character)};
        if (character >= "0" && character <= "9") begin
          numeric = 1'b1;
        end
      end
    end
    return kind;
  endfunction

  // kept small because the simulator copies it into every caller
  function automatic void fail(input string message);
    errors++;
    error_queue.push_back(message);
    error_cycles.push_back(cycle);
  endfunction

  function automatic void report_errors();
    while (error_queue.size() > 0) begin
      string message;
      string kind;
      longint when;
      message = error_queue.pop_front();
      when = error_cycles.pop_front();
      kind = error_kind(message);
      if (!error_kinds.exists(kind)) begin
        error_kinds[kind] = 0;
      end
      error_kinds[kind]++;
      if (error_kinds.sum() <= 20 || (error_kinds[kind] == 1 && error_kinds.num() <= 60)) begin
        $display("ERROR cycle %0d: %s", when, message);
      end
    end
  endfunction

  function automatic void note(input string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    report_errors();
    foreach (latency_hist[value]) begin
      $display("latency %0d: %0d windows", value, latency_hist[value]);
    end
    foreach (error_kinds[kind]) begin
      $display("errors %6d x %s", error_kinds[kind], kind);
    end
    $display("run %s: %0d errors, %0d cycles", test_name, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // bench state
  logic [31:0] shadow_ctrl [4];
  logic [31:0] shadow_fixed [4];
  bit shadow_key_valid [24];
  bit shadow_count_valid [24];
  bit shadow_engine_on = 1'b1;
  bit cut_expected = 1'b0;
  int config_changing = 0;
  int config_serial = 0;
  bit power_changing = 1'b0;
  bit trial_active = 1'b0;
  // a fixed table, since a queue per slot lost entries in one simulator
  key_epoch epoch_table [24][256];
  int epoch_total [24];
  int current_epoch [24];
  longint unsigned next_count [24];

  tlp_item send_queue[$];
  tlp_item expected[$];
  tlp_item window_items[$];
  int unsigned next_id = 1;
  longint accept_seq = 0;
  int drops_seen [6];
  int drops_certain [6];
  int cut_count = 0;
  int abort_count = 0;
  int window_count = 0;
  int window_size_max = 0;
  int window_size_hist [9];
  int mac_trials_whole = 0;
  // a cut is recorded when isolation is requested, so a load or a clear of POWER bit 2
  // after that request outlasts a cut tlp that leaves later
  longint iso_request_cycle = 0;
  bit iso_request_level = 1'b0;
  longint load_cycle [24];
  longint cut_clear_cycle = -1;

  // measurement
  bit x_check_on = 1'b0;
  bit trace_on = 1'b0;
  bit latency_check = 1'b0;
  // a tighter bound from the latency chain, for windows after the first few of a phase
  int latency_bound = 0;
  int bound_skip = 0;
  bit latency_measure = 1'b0;
  int latency_max = 0;
  int latency_hist [int];
  bit busy_measure = 1'b0;
  longint busy_cycles = 0;
  longint busy_beats = 0;
  int ready_mode = 0;
  int ready_pct = 100;
  int ready_run = 0;
  longint ready_release = 0;
  bit ready_level = 1'b1;
  int ingress_bubble_pct = 0;

  function automatic int slot_of(input int stream, input int substream, input int key_set);
    return (stream * 3 + substream) * 2 + key_set;
  endfunction

  // tlp construction
  function automatic tlp_item make_tlp(input bit ide, input int stream, input int substream, input bit four_dw,
                                       input int payload, input bit has_data);
    tlp_item item;
    logic [2:0] format;
    logic [4:0] kind;
    logic [9:0] length;
    item = new();
    item.id = next_id;
    next_id++;
    item.ide = ide;
    item.stream = 2'(stream);
    item.substream = 2'(substream);
    item.header_dws = four_dw ? 4 : 3;
    item.gap = 0;
    item.bubble_pct = 0;
    item.last_presented_cycle = -1;
    item.config_seen = -1;
    item.committed = 1'b0;
    item.has_expect = 1'b0;
    format = {1'b0, has_data, four_dw};
    kind = (substream == 2) ? 5'h0a : 5'h00;
    length = has_data ? 10'(payload) : 10'(1 + $urandom_range(0, 15));
    item.dws.push_back({format, kind, 14'h0, length});
    item.dws.push_back({item.id[23:0], 8'hff});
    item.dws.push_back($urandom());
    if (four_dw) begin
      item.dws.push_back({$urandom_range(0, 32'h3fffffff), 2'b00});
    end
    if (has_data) begin
      for (int i = 0; i < payload; i++) begin
        item.dws.push_back($urandom() | 32'h0100_0000);
      end
    end
    return item;
  endfunction

  function automatic tlp_item make_write(input bit ide, input int stream, input bit four_dw, input int payload);
    return make_tlp(ide, stream, 0, four_dw, payload, 1'b1);
  endfunction

  // a random tlp of a sub-stream, short or long
  function automatic tlp_item make_random(input bit ide, input int stream, input int substream, input bit long_ok);
    int payload;
    bit four_dw;
    four_dw = (substream == 2) ? 1'b0 : 1'($urandom_range(0, 1));
    payload = long_ok && $urandom_range(0, 2) == 0 ? $urandom_range(6, 40) : $urandom_range(1, 4);
    if (substream == 1) begin
      return make_tlp(ide, stream, 1, four_dw, 0, 1'b0);
    end
    return make_tlp(ide, stream, substream, four_dw, payload, 1'b1);
  endfunction

  function automatic void send(input tlp_item item, input int gap = 0);
    item.gap = gap;
    send_queue.push_back(item);
  endfunction

  // ingress drive
  tlp_item current_tlp;
  int beat_index = 0;
  int gap_left = 0;
  // cycles that tl_valid stays low after a first beat is taken, and after each later one
  int ingress_hold = 0;
  int ingress_pace = 0;
  int hold_left = 0;
  bit tlp_loaded = 1'b0;

  function automatic int beats_of(input tlp_item item);
    return (item.dws.size() + 1) / 2;
  endfunction

  function automatic int predict_drop(input tlp_item item);
    int slot;
    int key_set;
    if (!item.ide) begin
      return DROP_NONE;
    end
    if (item.substream == 3) begin
      return DROP_TAG;
    end
    // a tlp held at the port across a register write may have started its window
    // before the write took effect, and is then sent in it
    if (config_changing > 0 || power_changing || item.config_seen != config_serial) begin
      return DROP_MAYBE;
    end
    key_set = shadow_ctrl[item.stream][4 + item.substream];
    slot = slot_of(item.stream, item.substream, key_set);
    if (!shadow_engine_on) begin
      return DROP_ANY;
    end
    if (!shadow_ctrl[item.stream][0] || !shadow_key_valid[slot] || !shadow_count_valid[slot]) begin
      return DROP_STATE;
    end
    return DROP_NONE;
  endfunction

  // a tlp whose window has started is sent in it with the state of that moment
  function automatic void commit_tlp(input tlp_item item);
    item.committed = 1'b1;
    item.drop_kind = predict_drop(item);
    item.window_n = int'(shadow_ctrl[item.stream][3:1]) + 1;
    item.key_set = shadow_ctrl[item.stream][4 + (item.substream % 3)];
    item.key_set_certain = item.drop_kind != DROP_MAYBE;
  endfunction

  function automatic void accept_tlp(input tlp_item item);
    item.seq = accept_seq;
    accept_seq++;
    item.accept_cycle = cycle;
    item.stream_id = shadow_ctrl[item.stream][15:8];
    if (!item.committed) begin
      item.drop_kind = predict_drop(item);
      item.window_n = int'(shadow_ctrl[item.stream][3:1]) + 1;
      item.key_set = shadow_ctrl[item.stream][4 + (item.substream % 3)];
      item.key_set_certain = config_changing == 0 && item.config_seen == config_serial;
    end
    item.in_trial = trial_active;
    item.egress.delete();
    expected.push_back(item);
    if (trace_on) begin
      $display("trace cycle %0d: %s taken, seq %0d, drop kind %0d", cycle, tlp_name(item), item.seq, item.drop_kind);
    end
    if (item.drop_kind != DROP_NONE && item.drop_kind != DROP_MAYBE) begin
      drops_certain[item.drop_kind]++;
    end
  endfunction

  function automatic void ingress_step();
    if (tx_rst_n && tl_valid && tl_ready) begin
      if (beat_index == 0) begin
        accept_tlp(current_tlp);
        hold_left = ingress_hold;
      end else begin
        hold_left = ingress_pace;
      end
      beat_index++;
      if (beat_index == beats_of(current_tlp)) begin
        tlp_loaded = 1'b0;
      end
    end
    if (!tx_rst_n && tlp_loaded && beat_index > 0) begin
      tlp_loaded = 1'b0;
    end

    if (!tlp_loaded && send_queue.size() > 0) begin
      current_tlp = send_queue.pop_front();
      tlp_loaded = 1'b1;
      beat_index = 0;
      gap_left = current_tlp.gap;
    end

    if (tlp_loaded && tl_valid && !(tx_rst_n && tl_ready) && tl_sop == (beat_index == 0)) begin
      // a presented beat stays until it is taken
    end else if (tlp_loaded && gap_left > 0) begin
      gap_left--;
      tl_valid <= 1'b0;
    end else if (tlp_loaded && beat_index > 0 && hold_left > 0) begin
      hold_left--;
      tl_valid <= 1'b0;
    end else if (tlp_loaded && beat_index > 0 && ingress_bubble_pct > 0 && tl_valid
                 && $urandom_range(0, 99) < ingress_bubble_pct) begin
      tl_valid <= 1'b0;
    end else if (tlp_loaded) begin
      if (beat_index == 0 && current_tlp.config_seen < 0) begin
        current_tlp.config_seen = config_serial;
      end
      tl_valid <= 1'b1;
      tl_data[31:0] <= current_tlp.dws[2 * beat_index];
      tl_data[63:32] <= (2 * beat_index + 1 < current_tlp.dws.size()) ? current_tlp.dws[2 * beat_index + 1] : 32'h0;
      tl_dw_en <= (2 * beat_index + 1 < current_tlp.dws.size()) ? 2'b11 : 2'b01;
      tl_sop <= beat_index == 0;
      tl_eop <= beat_index == beats_of(current_tlp) - 1;
      tl_stream <= current_tlp.stream;
      tl_substream <= current_tlp.substream;
      tl_ide <= current_tlp.ide;
      if (beat_index == beats_of(current_tlp) - 1 && current_tlp.last_presented_cycle < 0) begin
        current_tlp.last_presented_cycle = cycle;
      end
    end else begin
      tl_valid <= 1'b0;
      tl_sop <= 1'b0;
      tl_eop <= 1'b0;
    end
  endfunction

  function automatic bit ingress_idle();
    return send_queue.size() == 0 && !tlp_loaded && !tl_valid;
  endfunction

  // egress ready patterns
  function automatic void ready_step();
    bit level;
    case (ready_mode)
      0: level = 1'b1;
      1: level = $urandom_range(0, 99) < ready_pct;
      2: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? $urandom_range(1, 60) : $urandom_range(1, 400);
        end
        ready_run--;
        level = ready_level;
      end
      3: level = !ll_ready;
      5: level = cycle % 12 == 0;
      6: level = cycle >= ready_release;
      default: level = 1'b0;
    endcase
    ll_ready <= level;
  endfunction

  // receiver
  logic [31:0] egress_dws[$];
  bit egress_in_tlp = 1'b0;
  bit egress_ide = 1'b0;
  bit held_valid = 1'b0;
  logic [70:0] held_beat;

  function automatic string tlp_name(input tlp_item item);
    string kind;
    kind = "ide";
    if (!item.ide) begin
      kind = "bypass";
    end
    return $sformatf("tlp %0d (%s st %0d ss %0d, %0d dw)", item.id, kind, item.stream, item.substream,
                     item.dws.size());
  endfunction

  function automatic void count_drop(input tlp_item item);
    int kind;
    kind = item.drop_kind;
    if (kind == DROP_NONE) begin
      fail($sformatf("%s accepted at cycle %0d is missing on egress", tlp_name(item), item.accept_cycle));
      return;
    end
    drops_seen[kind]++;
  endfunction

  function automatic longint unsigned count_for(input int slot, input int epoch);
    longint unsigned count;
    count = (current_epoch[slot] >= 0) ? next_count[slot] : 64'd1;
    for (int e = current_epoch[slot] + 1; e <= epoch; e++) begin
      if (!epoch_table[slot][e].refused && !epoch_table[slot][e].continuing) begin
        count = 64'd1;
      end
    end
    return count;
  endfunction

  function automatic string part_name(input int index, input int payload);
    if (index < payload) begin
      return $sformatf("payload dw %0d", index);
    end
    if (index == payload) begin
      return "pcrc";
    end
    return $sformatf("mac dw %0d", index - payload - 1);
  endfunction

  // compares a window with one key load and count, reporting when asked
  function automatic bit window_matches(input int slot, input key_epoch epoch, input longint unsigned count,
                                        input bit report);
    window_model model;
    bit ok;
    model = new(epoch.schedule, {epoch.fixed, count});
    ok = 1'b1;
    foreach (window_items[t]) begin
      tlp_item item;
      logic [31:0] aad[$];
      logic [31:0] plain[$];
      logic [31:0] want[$];
      int header_end;
      int payload;
      bit zeroed;
      item = window_items[t];
      header_end = 1 + item.header_dws;
      payload = item.payload_dws();
      for (int i = 0; i < header_end; i++) begin
        aad.push_back(item.egress[i]);
      end
      for (int i = item.header_dws; i < item.dws.size(); i++) begin
        plain.push_back(item.dws[i]);
      end
      model.add_tlp(aad, plain, item.mac, want);
      if (item.egress.size() - header_end != want.size()) begin
        if (report) begin
          fail($sformatf("%s: %0d dw after the header on egress, %0d expected (m %0d)", tlp_name(item),
                         item.egress.size() - header_end, want.size(), item.mac));
        end
        ok = 1'b0;
        continue;
      end
      zeroed = 1'b0;
      foreach (want[i]) begin
        logic [31:0] got;
        got = item.egress[header_end + i];
        if (item.aborted && got == 32'h0 && (zeroed || got != want[i])) begin
          zeroed = 1'b1;
        end else if (got != want[i] || zeroed) begin
          if (report) begin
            fail($sformatf("%s slot %0d count %0d: %s is %08x, expected %08x%s", tlp_name(item), slot, count,
                           part_name(i, payload), got, zeroed ? 32'h0 : want[i],
                           (i < payload && got == plain[i]) ? " (plaintext on egress)" : ""));
          end
          ok = 1'b0;
          break;
        end
      end
    end
    return ok;
  endfunction

  function automatic void cut_slot(input int slot, input string why);
    cut_count++;
    if (load_cycle[slot] < iso_request_cycle) begin
      shadow_count_valid[slot] = 1'b0;
    end
    if (cut_clear_cycle < iso_request_cycle) begin
      cut_expected = 1'b1;
    end
    note($sformatf("window on slot %0d cut: %s", slot, why));
  endfunction

  function automatic void close_window(input bit cut, input string why);
    tlp_item first;
    int key_set;
    int slot;
    int low;
    int must;
    int may;
    int chosen;
    logic [31:0] prefix;
    if (window_items.size() == 0) begin
      return;
    end
    first = window_items[0];
    prefix = first.egress[0];
    key_set = prefix[22];
    slot = slot_of(first.stream, first.substream, key_set);
    window_count++;
    if (window_items.size() > window_size_max) begin
      window_size_max = window_items.size();
    end
    if (window_items.size() <= 8) begin
      window_size_hist[window_items.size()]++;
    end
    if (first.key_set_certain && key_set != first.key_set) begin
      fail($sformatf("%s opens a window with key set %0d, active set is %0d", tlp_name(first), key_set,
                     first.key_set));
    end

    low = current_epoch[slot];
    must = -1;
    may = -1;
    for (int e = 0; e < epoch_total[slot]; e++) begin
      if (!epoch_table[slot][e].refused) begin
        if (epoch_table[slot][e].ack_seq <= first.seq) begin
          must = e;
        end
        if (epoch_table[slot][e].issue_seq <= first.seq) begin
          may = e;
        end
      end
    end
    if (must > low) begin
      low = must;
    end
    if (low < 0) begin
      low = 0;
    end
    chosen = -1;
    if (may < 0) begin
      fail($sformatf("%s: window on slot %0d with no key loaded", tlp_name(first), slot));
    end else begin
      for (int e = may; e >= low; e--) begin
        if (!epoch_table[slot][e].refused && chosen < 0) begin
          if (window_matches(slot, epoch_table[slot][e], count_for(slot, e), 1'b0)) begin
            chosen = e;
          end
        end
      end
      if (chosen < 0) begin
        chosen = may;
        void'(window_matches(slot, epoch_table[slot][chosen], count_for(slot, chosen), 1'b1));
      end
      next_count[slot] = count_for(slot, chosen) + 1;
      current_epoch[slot] = chosen;
    end
    if (cut) begin
      cut_slot(slot, why);
    end
    window_items.delete();
  endfunction

  // window legality, then the crypto check when the window closes
  function automatic void receive_ide(input tlp_item item);
    logic [31:0] prefix;
    bit mac;
    bit key_set;
    int payload;
    prefix = item.egress[0];
    mac = prefix[23];
    key_set = prefix[22];
    item.mac = mac;
    payload = item.egress.size() - 1 - item.header_dws - (mac ? 4 : 0);
    if (prefix[31:24] != 8'h92 || prefix[21] != 1'b0 || prefix[20] != mac || prefix[7:0] != 8'h0) begin
      fail($sformatf("%s: bad prefix %08x", tlp_name(item), prefix));
    end
    if (prefix[19:16] != {2'b00, item.substream}) begin
      fail($sformatf("%s: prefix sub-stream %0d", tlp_name(item), prefix[19:16]));
    end
    if (item.key_set_certain && prefix[15:8] != item.stream_id) begin
      fail($sformatf("%s: prefix stream id %02x, expected %02x", tlp_name(item), prefix[15:8], item.stream_id));
    end
    if (payload != item.payload_dws() && !item.aborted) begin
      fail($sformatf("%s: %0d payload dw on egress (m %0d), %0d sent", tlp_name(item), payload, mac,
                     item.payload_dws()));
    end
    if (!item.is_short() && !mac && !item.aborted) begin
      fail($sformatf("%s: long tlp left its window open (m clear)", tlp_name(item)));
    end

    if (window_items.size() > 0) begin
      tlp_item first;
      first = window_items[0];
      if (first.stream != item.stream || first.substream != item.substream || first.egress[0][22] != key_set) begin
        if (trial_active || item.in_trial) begin
          close_window(1'b1, "open window followed by another sub-stream");
        end else begin
          fail($sformatf("window of %s left open: next is %s", tlp_name(first), tlp_name(item)));
          close_window(1'b0, "");
        end
      end
    end
    window_items.push_back(item);
    if (window_items.size() > window_items[0].window_n) begin
      fail($sformatf("%s: window holds %0d tlps, n is %0d", tlp_name(item), window_items.size(),
                     window_items[0].window_n));
    end

    if (mac && !item.aborted) begin
      int latency;
      latency = int'(item.egress_end_cycle - item.last_presented_cycle);
      if (latency_hist.exists(latency)) begin
        latency_hist[latency]++;
      end else begin
        latency_hist[latency] = 1;
      end
      if (latency_measure && latency > latency_max) begin
        latency_max = latency;
      end
      if (latency_check && latency > MAC_LATENCY_LIMIT) begin
        fail($sformatf("%s: mac left %0d cycles after the last payload beat was presented (limit %0d)",
                       tlp_name(item), latency, MAC_LATENCY_LIMIT));
      end
      if (latency_bound > 0 && bound_skip > 0) begin
        bound_skip--;
      end else if (latency_bound > 0 && latency > latency_bound) begin
        fail($sformatf("%s: mac left %0d cycles after the last payload beat was presented, the chain gives %0d",
                       tlp_name(item), latency, latency_bound));
      end
    end
    if (item.aborted) begin
      abort_count++;
      if (!(trial_active || item.in_trial)) begin
        fail($sformatf("%s: aborted outside an isolation trial", tlp_name(item)));
      end
      close_window(1'b1, "tlp aborted");
    end else if (mac) begin
      close_window(1'b0, "");
    end
  endfunction

  function automatic void receive_tlp();
    int header_start;
    int header_dws;
    int found;
    tlp_item item;
    header_start = egress_ide ? 1 : 0;
    if (trace_on) begin
      $display("trace cycle %0d: egress tlp of %0d dw, ide %0d, prefix or dw0 %08x, abort %0d", cycle, egress_dws.size(),
               egress_ide, egress_dws[0], ll_abort);
    end
    if (egress_dws.size() < header_start + 3) begin
      fail($sformatf("egress tlp of %0d dw is too short", egress_dws.size()));
      return;
    end
    header_dws = egress_dws[header_start][29] ? 4 : 3;
    found = -1;
    for (int i = 0; i < expected.size() && i < 4000 && found < 0; i++) begin
      bit same;
      same = expected[i].ide == egress_ide && expected[i].header_dws == header_dws;
      for (int j = 0; j < header_dws && same; j++) begin
        same = egress_dws.size() > header_start + j && expected[i].dws[j] == egress_dws[header_start + j];
      end
      if (same) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("egress tlp not sent or out of order: ide %0d, %0d dw, header %08x %08x %08x",
                     egress_ide, egress_dws.size(), egress_dws[header_start], egress_dws[header_start + 1],
                     egress_dws[header_start + 2]));
      return;
    end
    for (int i = 0; i < found; i++) begin
      count_drop(expected.pop_front());
    end
    item = expected.pop_front();
    if (item.drop_kind != DROP_NONE && item.drop_kind != DROP_MAYBE) begin
      fail($sformatf("%s should have been dropped (kind %0d) but left on egress", tlp_name(item), item.drop_kind));
    end
    foreach (egress_dws[i]) begin
      item.egress.push_back(egress_dws[i]);
    end
    item.egress_end_cycle = cycle - 1;
    item.aborted = ll_abort;

    if (!item.ide) begin
      if (window_items.size() > 0) begin
        if (trial_active || item.in_trial) begin
          close_window(1'b1, "open window followed by a bypass tlp");
        end else begin
          fail($sformatf("window of %s left open: next is %s", tlp_name(window_items[0]), tlp_name(item)));
          close_window(1'b0, "");
        end
      end
      if (item.aborted) begin
        fail($sformatf("%s: bypass tlp aborted", tlp_name(item)));
      end
      if (item.egress.size() != item.dws.size()) begin
        fail($sformatf("%s: bypass tlp has %0d dw on egress", tlp_name(item), item.egress.size()));
      end else begin
        foreach (item.dws[i]) begin
          if (item.dws[i] != item.egress[i]) begin
            fail($sformatf("%s: bypass dw %0d is %08x, sent %08x", tlp_name(item), i, item.egress[i], item.dws[i]));
            break;
          end
        end
      end
    end else begin
      receive_ide(item);
    end

    if (item.has_expect) begin
      if (item.egress.size() != item.expect_egress.size()) begin
        fail($sformatf("%s: %0d dw on egress, vector has %0d", tlp_name(item), item.egress.size(),
                       item.expect_egress.size()));
      end else begin
        foreach (item.egress[i]) begin
          if (item.egress[i] != item.expect_egress[i]) begin
            fail($sformatf("%s: egress dw %0d is %08x, vector has %08x", tlp_name(item), i, item.egress[i],
                           item.expect_egress[i]));
            break;
          end
        end
      end
    end
  endfunction

  function automatic void egress_step();
    logic [70:0] beat;
    beat = {ll_sop, ll_eop, ll_dw_en, ll_ide, ll_abort, ll_valid, ll_data};
    if (x_check_on) begin
      if ($isunknown({ll_valid, tl_ready, cfg_ack})) begin
        fail($sformatf("unknown on ll_valid, tl_ready or cfg_ack: %b %b %b", ll_valid, tl_ready, cfg_ack));
      end
      if ($isunknown({ll_data, ll_sop, ll_eop, ll_dw_en, ll_ide, ll_abort, scan_out})) begin
        fail($sformatf("unknown on egress: valid %b data %h sop %b eop %b dw_en %b ide %b abort %b",
                       ll_valid, ll_data, ll_sop, ll_eop, ll_dw_en, ll_ide, ll_abort));
      end
    end
    if (!tx_rst_n) begin
      egress_in_tlp = 1'b0;
      held_valid = 1'b0;
      egress_dws.delete();
      return;
    end
    if (held_valid && beat != held_beat) begin
      fail("egress beat changed or withdrawn before ll_ready took it");
    end
    held_valid = ll_valid && !ll_ready;
    held_beat = beat;
    if (busy_measure) begin
      busy_cycles++;
      if (ll_valid && ll_ready) begin
        busy_beats++;
      end
    end
    if (!(ll_valid && ll_ready)) begin
      return;
    end
    if (ll_sop == egress_in_tlp) begin
      fail(ll_sop ? "ll_sop inside a tlp" : "egress beat outside a tlp");
    end
    if (ll_dw_en == 2'b00 || ll_dw_en == 2'b10 || (ll_dw_en == 2'b01 && !ll_eop)) begin
      fail($sformatf("ll_dw_en %b on a beat with ll_eop %b", ll_dw_en, ll_eop));
    end
    if (ll_sop) begin
      egress_in_tlp = 1'b1;
      egress_ide = ll_ide;
      egress_dws.delete();
    end
    if (ll_dw_en[0]) begin
      egress_dws.push_back(ll_data[31:0]);
    end
    if (ll_dw_en[1]) begin
      egress_dws.push_back(ll_data[63:32]);
    end
    if (ll_eop) begin
      egress_in_tlp = 1'b0;
      receive_tlp();
      egress_dws.delete();
    end
  endfunction

  // a tx_clk reset loses what the design held
  function automatic void forget_tx_state();
    foreach (expected[i]) begin
      expected[i].drop_kind = DROP_MAYBE;
    end
    expected.delete();
    window_items.delete();
    for (int s = 0; s < 24; s++) begin
      shadow_key_valid[s] = 1'b0;
      shadow_count_valid[s] = 1'b0;
      epoch_total[s] = 0;
      current_epoch[s] = -1;
      next_count[s] = 64'd1;
    end
    for (int st = 0; st < 4; st++) begin
      shadow_ctrl[st] = 32'h0;
      shadow_fixed[st] = 32'h0;
    end
    for (int k = 0; k < 6; k++) begin
      drops_seen[k] = 0;
      drops_certain[k] = 0;
    end
    cut_expected = 1'b0;
    shadow_engine_on = 1'b0;
  endfunction

  // one process per tx_clk edge keeps the order of sampling and driving fixed
  always @(posedge tx_clk) begin
    cycle++;
    report_errors();
    if (errors >= 5000) begin
      finish_run();
    end
    if (pwr_iso_en && !iso_request_level) begin
      iso_request_cycle = cycle;
    end
    iso_request_level = pwr_iso_en;
    if (!finished) begin
      egress_step();
      ingress_step();
      ready_step();
      if (!tx_rst_n && tx_reset_seen && tl_valid && tl_ready) begin
        fail("tl_ready high while tx_rst_n is asserted");
      end
      tx_reset_seen = !tx_rst_n;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  // register port protocol
  logic cfg_ack_seen = 1'b0;
  bit reg_reset_seen = 1'b0;

  always @(posedge reg_clk) begin
    if (x_check_on && reg_rst_n && $isunknown({cfg_ack, cfg_ack ? cfg_rdata : 32'h0})) begin
      fail("unknown on cfg_ack or cfg_rdata");
    end
    if (cfg_ack === 1'b1 && cfg_ack_seen) begin
      fail("cfg_ack high for more than one reg_clk cycle");
    end
    // reset levels are taken one edge late so that a reset driven on this edge is not a race
    if (x_check_on && cfg_ack === 1'b1 && !reg_rst_n && reg_reset_seen) begin
      fail("cfg_ack while reg_rst_n is asserted");
    end
    reg_reset_seen = !reg_rst_n;
    cfg_ack_seen = cfg_ack === 1'b1;
  end

  // register accesses go through one process to keep the simulator's code small
  cfg_request cfg_queue[$];

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    cfg_request request;
    request = new();
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.finished = 1'b0;
    cfg_queue.push_back(request);
    while (!request.finished) begin
      @(posedge reg_clk);
    end
    rdata = request.rdata;
    done = request.done;
  endtask

  initial begin
    cfg_request request;
    logic [31:0] rdata;
    bit done;
    forever begin
      while (cfg_queue.size() == 0) begin
        @(posedge reg_clk);
      end
      request = cfg_queue.pop_front();
      cfg_port(request.write, request.addr, request.wdata, rdata, done, 1'b0);
      request.rdata = rdata;
      request.done = done;
      request.finished = 1'b1;
    end
  end

  // one access, abandoned when reg_rst_n falls
  task automatic cfg_port(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, input bit immediate = 1'b0);
    int waited;
    done = 1'b0;
    rdata = 32'h0;
    if (!immediate) begin
      @(posedge reg_clk);
      while (!reg_rst_n) begin
        @(posedge reg_clk);
      end
    end
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        cfg_req <= 1'b0;
        return;
      end
      if (cfg_ack === 1'b1) begin
        break;
      end
      if (waited > 400) begin
        fail($sformatf("no cfg_ack for %s of address %02x", write ? "write" : "read", addr));
        cfg_req <= 1'b0;
        @(posedge reg_clk);
        return;
      end
    end
    rdata = cfg_rdata;
    done = 1'b1;
    cfg_req <= 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    cfg_access(1'b1, addr, data, unused, done);
    if (!done) begin
      fail($sformatf("write of %02x abandoned", addr));
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit done;
    cfg_access(1'b0, addr, 32'h0, data, done);
    if (!done) begin
      fail($sformatf("read of %02x abandoned", addr));
    end
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: register %02x reads %08x, expected %08x (mask %08x)", what, addr, data, value, mask));
    end
  endtask

  task automatic wait_tx(input int count);
    repeat (count) begin
      @(posedge tx_clk);
    end
  endtask

  // configuration changes mark traffic taken meanwhile as uncertain
  task automatic set_stream(input int stream, input bit enable, input int window_n, input logic [2:0] sets,
                            input logic [7:0] id);
    logic [31:0] value;
    value = {16'h0, id, 1'b0, sets, 3'(window_n - 1), enable};
    config_changing++;
    config_serial++;
    reg_write(ADDR_STREAM_CTRL + 8'(stream), value);
    shadow_ctrl[stream] = value;
    wait_tx(4);
    config_changing--;
  endtask

  task automatic set_fixed(input int stream, input logic [31:0] value);
    reg_write(ADDR_FIXED + 8'(stream), value);
    shadow_fixed[stream] = value;
  endtask

  function automatic logic [255:0] random_key();
    logic [255:0] key;
    for (int i = 0; i < 8; i++) begin
      key[32 * i +: 32] = $urandom();
    end
    return key;
  endfunction

  // expect_cause: -1 either outcome, 0 accepted, otherwise the refusal cause
  logic [255:0] staged_key;

  task automatic stage_key(input logic [255:0] key);
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_KEY + 8'(i), key[255 - 32 * i -: 32]);
    end
    staged_key = key;
  endtask

  task automatic load_key(input int slot, input logic [255:0] key, input bit continuing, input int expect_cause,
                          output bit accepted);
    stage_key(key);
    key_command(slot, continuing, expect_cause, accepted);
  endtask

  task automatic key_command_body(input int slot, input bit continuing, input int expect_cause, output bit accepted);
    key_epoch epoch;
    logic [31:0] status;
    logic [255:0] key;
    int polls;
    key = staged_key;
    epoch = new();
    epoch.key = key;
    epoch.schedule = aes_expand(key);
    epoch.continuing = continuing;
    epoch.refused = 1'b0;
    epoch.ack_seq = 64'h7fff_ffff_ffff_ffff;
    if (slot < 24) begin
      epoch.fixed = shadow_fixed[slot / 6];
      epoch_table[slot][epoch_total[slot]] = epoch;
      epoch_total[slot]++;
    end
    config_changing++;
    config_serial++;
    epoch.issue_seq = accept_seq;
    reg_write(ADDR_KEY_CMD, {23'h0, continuing, 3'h0, 5'(slot)});
    polls = 0;
    do begin
      reg_read(ADDR_KEY_STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    accepted = status[2] && !status[1];
    if (status[0] || status[1] == status[2]) begin
      fail($sformatf("key load on slot %0d: status %08x after %0d polls", slot, status, polls));
    end
    // the answer holds until the next command, read at shifted phases of tx_clk
    for (int i = 0; i < 3; i++) begin
      repeat (i) begin
        @(posedge reg_clk);
      end
      expect_reg(ADDR_KEY_STATUS, 32'hff, status, $sformatf("KEY_STATUS after the load on slot %0d", slot));
    end
    if (expect_cause == 0 && !accepted) begin
      fail($sformatf("key load on slot %0d (continue %0d) refused, cause %0d", slot, continuing, status[7:4]));
    end
    if (expect_cause > 0 && (accepted || status[7:4] != 4'(expect_cause))) begin
      fail($sformatf("key load on slot %0d (continue %0d): status %08x, expected refusal cause %0d", slot,
                     continuing, status, expect_cause));
    end
    if (slot < 24) begin
      if (accepted) begin
        epoch.ack_seq = accept_seq;
        load_cycle[slot] = cycle;
        shadow_key_valid[slot] = 1'b1;
        shadow_count_valid[slot] = 1'b1;
        expect_reg(ADDR_KEY_VALID, 32'h1 << slot, 32'h1 << slot, "key-valid after a load");
      end else begin
        epoch.refused = 1'b1;
      end
    end
    wait_tx(2);
    config_changing--;
  endtask

  task automatic load_key_ok(input int slot, input logic [255:0] key);
    bit accepted;
    load_key(slot, key, 1'b0, 0, accepted);
  endtask

  // waits until everything sent has left, then settles missing tlps as drops
  task automatic drain_body(input int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 60 && waited < limit) begin
      @(posedge tx_clk);
      waited++;
      if (ingress_idle() && !ll_valid && !egress_in_tlp) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain in %0d cycles (%0d queued, %0d expected)", limit,
                     send_queue.size(), expected.size()));
    end
    while (expected.size() > 0) begin
      count_drop(expected.pop_front());
    end
    if (window_items.size() > 0) begin
      if (trial_active) begin
        close_window(1'b1, "window left open at isolation");
      end else begin
        fail($sformatf("window of %s left open with nothing to follow", tlp_name(window_items[0])));
        close_window(1'b0, "");
      end
    end
  endtask

  function automatic int saturated(input int count);
    return count > 16'hffff ? 16'hffff : count;
  endfunction

  // registers against what the receiver saw, when traffic is idle
  task automatic check_status_body(input string where);
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [23:0] key_valid;
    logic [23:0] count_valid;
    int tag_count;
    int state_count;
    int power_count;
    int uncertain;
    int total;
    for (int s = 0; s < 24; s++) begin
      key_valid[s] = shadow_key_valid[s];
      count_valid[s] = shadow_count_valid[s];
    end
    expect_reg(ADDR_KEY_VALID, 32'hffffff, {8'h0, key_valid}, {where, ": KEY_VALID"});
    expect_reg(ADDR_COUNT_VALID, 32'hffffff, {8'h0, count_valid}, {where, ": COUNT_VALID"});

    reg_read(ADDR_DROP_TAG, data);
    tag_count = data[15:0];
    reg_read(ADDR_DROP_STATE, data);
    state_count = data[15:0];
    reg_read(ADDR_DROP_POWER, data);
    power_count = data[15:0];
    uncertain = drops_seen[DROP_ANY] + drops_seen[DROP_MAYBE];
    total = drops_seen[DROP_STATE] + drops_seen[DROP_POWER] + uncertain;
    if (tag_count != saturated(drops_seen[DROP_TAG])) begin
      fail($sformatf("%s: DROP_TAG %0d, %0d tlps with sub-stream code 3 were dropped", where, tag_count,
                     drops_seen[DROP_TAG]));
    end
    // a saturated counter leaves the sum a bound only
    if (state_count < saturated(drops_seen[DROP_STATE]) || power_count < saturated(drops_seen[DROP_POWER])
        || state_count > saturated(drops_seen[DROP_STATE] + uncertain)
        || power_count > saturated(drops_seen[DROP_POWER] + uncertain)
        || state_count + power_count > total
        || (state_count != 16'hffff && power_count != 16'hffff && state_count + power_count != total)) begin
      fail($sformatf("%s: DROP_STATE %0d and DROP_POWER %0d, receiver saw %0d state, %0d power, %0d either",
                     where, state_count, power_count, drops_seen[DROP_STATE], drops_seen[DROP_POWER], uncertain));
    end
    expect_reg(ADDR_POWER, 32'h4, {29'h0, cut_expected, 2'b00}, {where, ": POWER cut flag"});
    expect_reg(ADDR_KEY_STATUS, 32'h1, 32'h0, {where, ": KEY_STATUS busy with no load running"});

    for (int s = 0; s < 24; s++) begin
      int last;
      last = -1;
      for (int e = 0; e < epoch_total[s]; e++) begin
        if (!epoch_table[s][e].refused) begin
          last = e;
        end
      end
      if (last >= 0 && shadow_count_valid[s]) begin
        longint unsigned want;
        want = count_for(s, last);
        reg_write(ADDR_COUNT_SEL, 32'(s));
        reg_read(ADDR_COUNT_LO, low);
        reg_read(ADDR_COUNT_HI, high);
        if ({high, low} != want) begin
          fail($sformatf("%s: slot %0d counter reads %0d, receiver expects %0d", where, s, {high, low}, want));
        end
      end
    end
  endtask

  // drain, status checks and key commands run in one process each for the same reason as fail
  int service_kind = 0;
  int service_limit;
  string service_where;
  int service_slot;
  bit service_continuing;
  int service_cause;
  bit service_accepted;
  int service_calls = 0;
  int service_done = 0;

  task automatic call_service(input int kind);
    int ticket;
    service_kind = kind;
    service_calls++;
    ticket = service_calls;
    while (service_done < ticket) begin
      @(posedge tx_clk);
    end
  endtask

  initial begin
    forever begin
      while (service_done == service_calls) begin
        @(posedge tx_clk);
      end
      case (service_kind)
        1: drain_body(service_limit);
        2: check_status_body(service_where);
        default: key_command_body(service_slot, service_continuing, service_cause, service_accepted);
      endcase
      service_done++;
    end
  end

  task automatic drain(input int limit = 20000);
    service_limit = limit;
    call_service(1);
  endtask

  task automatic check_status(input string where);
    service_where = where;
    call_service(2);
  endtask

  task automatic key_command(input int slot, input bit continuing, input int expect_cause, output bit accepted);
    service_slot = slot;
    service_continuing = continuing;
    service_cause = expect_cause;
    call_service(3);
    accepted = service_accepted;
  endtask

  // resets
  task automatic pulse_tx_reset(input int cycles);
    tx_rst_n <= 1'b0;
    wait_tx(1);
    forget_tx_state();
    wait_tx(cycles - 1);
    tx_rst_n <= 1'b1;
  endtask

  // the read of ID starts in the first cycle after the reset ends
  task automatic pulse_reg_reset(input int cycles, input bit access = 1'b0);
    logic [31:0] data;
    bit done;
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (cycles) begin
      @(posedge reg_clk);
    end
    reg_rst_n <= 1'b1;
    if (access) begin
      cfg_port(1'b0, ADDR_ID, 32'h0, data, done, 1'b1);
      if (!done || data != 32'h1de70001) begin
        fail($sformatf("read of ID in the first cycle after reg_rst_n: done %0d, %08x", done, data));
      end
    end
  endtask

  task automatic start_design();
    for (int s = 0; s < 24; s++) begin
      current_epoch[s] = -1;
      next_count[s] = 64'd1;
      load_cycle[s] = -1;
    end
    forget_tx_state();
    #1ns;
    tx_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    pwr_good = 1'b1;
    pwr_iso_en = 1'b0;
    // flops of a random start state take the reset at their first clock edge
    wait_tx(4);
    x_check_on = 1'b1;
    wait_tx(TX_RESET_CYCLES * 2);
    tx_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    wait_tx(8);
    expect_reg(ADDR_ID, 32'hffffffff, 32'h1de70001, "ID");
    wait_power(1'b1, 2000);
  endtask

  task automatic wait_power(input bit engine_on, input int limit);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_POWER, data);
      polls++;
    end while (data[0] != engine_on && polls < limit / 20);
    if (data[0] != engine_on) begin
      fail($sformatf("POWER reads %08x, engine %s expected", data, engine_on ? "on" : "off"));
    end
    shadow_engine_on = engine_on;
  endtask

  task automatic clear_cut_flag();
    reg_write(ADDR_POWER, 32'h4);
    cut_expected = 1'b0;
    cut_clear_cycle = cycle;
  endtask

  // common set-up: streams 0 to 3 with their own ids, one key per used slot
  task automatic setup_streams(input int window_n, input int used_streams, input logic [2:0] sets,
                              input int first_stream = 0);
    wait_power(1'b1, 4000);
    for (int st = first_stream; st < first_stream + used_streams; st++) begin
      set_fixed(st, 32'hf1e0_0000 + 32'(st));
      for (int ss = 0; ss < 3; ss++) begin
        load_key_ok(slot_of(st, ss, sets[ss]), random_key());
      end
      set_stream(st, 1'b1, window_n, sets, 8'h40 + 8'(st));
    end
  endtask

  function automatic real busy_pct();
    return busy_cycles == 0 ? 0.0 : 100.0 * real'(busy_beats) / real'(busy_cycles);
  endfunction

  function automatic void expect_mac(input tlp_item item, input bit mac, input string what);
    if (item.egress.size() == 0) begin
      fail($sformatf("%s: %s did not leave", what, tlp_name(item)));
    end else if (item.mac != mac) begin
      fail($sformatf("%s: %s left with m %0d, expected %0d", what, tlp_name(item), item.mac, mac));
    end
  endfunction

  // runs
  // every window is held to the mac latency limit. a late window is recorded and the run
  // goes on through its writes and drain, so that the power workload's activity is whole.
  // the busy bound is left to the sign-off's goal in the power workload and judged in the 3-dw variant
  // the 3-dw variant repeats on streams 2 and 3, since each sub-stream keeps its own H
  task automatic run_workload(input bit four_dw, input string figure, input bit judge_busy, input int pairs = 1);
    latency_check = 1'b1;
    latency_measure = 1'b1;
    for (int pair = 0; pair < pairs; pair++) begin
      int first;
      longint start_seq;
      first = 2 * pair;
      setup_streams(1, 2, 3'b000, first);
      start_seq = accept_seq;
      busy_cycles = 0;
      busy_beats = 0;
      for (int i = 0; i < 120; i++) begin
        send(make_write(1'b1, first + i % 2, four_dw, 64));
      end
      while (accept_seq < start_seq + 20) begin
        @(posedge tx_clk);
      end
      busy_measure = 1'b1;
      // the sign-off's power window
      if (pair == 0) begin
        $display("FIGURE writes_start_ns %0.1f", $realtime / 1ns);
      end
      while (send_queue.size() > 10) begin
        @(posedge tx_clk);
      end
      busy_measure = 1'b0;
      if (pair == 0) begin
        $display("FIGURE writes_end_ns %0.1f", $realtime / 1ns);
      end
      drain();
      if (pair == 0) begin
        $display("FIGURE %s %0.2f", figure, busy_pct());
      end else begin
        note($sformatf("egress busy %0.2f%% on streams %0d and %0d", busy_pct(), first, first + 1));
      end
      if (judge_busy && busy_pct() < (four_dw ? BUSY_GOAL_PCT : BUSY_GOAL_3DW_PCT)) begin
        fail($sformatf("streams %0d and %0d: egress busy %0.2f%% over %0d cycles, goal %0.1f%%", first, first + 1,
                       busy_pct(), busy_cycles, four_dw ? BUSY_GOAL_PCT : BUSY_GOAL_3DW_PCT));
      end
    end
    $display("FIGURE %s_mac_latency_max %0d", test_name, latency_max);
    check_status("after workload");
  endtask

  // 3-dw writes back to back on one sub-stream: each window starts while its opening is
  // still made, and ks_avail counts the blocks forwarded from the ring three cycles ahead,
  // so the framer keeps pace (w = 0) and L = 5 + w + T = 9 with T = 4. the first two
  // windows start from an idle ring and are left out
  task automatic run_forwarded_windows();
    set_stream(0, 1'b1, 1, 3'b000, 8'h40);
    latency_bound = 9;
    bound_skip = 2;
    busy_cycles = 0;
    busy_beats = 0;
    for (int i = 0; i < 40; i++) begin
      send(make_write(1'b1, 0, 1'b0, 64));
    end
    wait_tx(200);
    busy_measure = 1'b1;
    while (send_queue.size() > 6) begin
      @(posedge tx_clk);
    end
    busy_measure = 1'b0;
    drain();
    latency_bound = 0;
    note($sformatf("egress busy %0.2f%% with 3-dw writes on one sub-stream", busy_pct()));
    if (busy_pct() < BUSY_GOAL_3DW_PCT) begin
      fail($sformatf("3-dw writes on one sub-stream: egress busy %0.2f%%, goal %0.1f%%", busy_pct(), BUSY_GOAL_3DW_PCT));
    end
    check_status("after 3-dw writes on one sub-stream");
  endtask

  task automatic run_one_stream();
    real long_pct;
    setup_streams(1, 1, 3'b000);
    latency_check = 1'b1;
    latency_measure = 1'b1;
    for (int n = 1; n <= 2; n++) begin
      set_stream(0, 1'b1, n, 3'b000, 8'h40);
      for (int i = 0; i < 36; i++) begin
        send(make_write(1'b1, 0, 1'b1, 64));
      end
      wait_tx(200);
      busy_cycles = 0;
      busy_beats = 0;
      busy_measure = 1'b1;
      while (send_queue.size() > 6) begin
        @(posedge tx_clk);
      end
      busy_measure = 1'b0;
      drain();
      long_pct = busy_pct();
      $display("FIGURE one_stream_n%0d_busy_pct %0.2f", n, long_pct);
      if (long_pct < BUSY_GOAL_PCT) begin
        fail($sformatf("one stream, n %0d: egress busy %0.2f%%, goal %0.1f%%", n, long_pct, BUSY_GOAL_PCT));
      end
      for (int i = 0; i < 40; i++) begin
        send(make_write(1'b1, 0, i % 3 == 0, $urandom_range(1, 4)));
      end
      for (int i = 0; i < 30; i++) begin
        send(make_write(1'b1, 0, 1'b1, (i % 2 == 0) ? 64 : $urandom_range(1, 4)));
      end
      drain();
    end
    $display("FIGURE one_stream_mac_latency_max %0d", latency_max);
    check_status("after one_stream");
  endtask

  // windows whose keystream ends just past the opening, started at once behind
  // other work: the prep that a short window's start issues, the prep that a
  // 256-byte write leaves running, a joined window's margin blocks, or a start
  // on a third slot, whose first beat waits
  task automatic run_past_opening();
    set_stream(0, 1'b1, 1, 3'b000, 8'h40);
    set_stream(1, 1'b1, 2, 3'b000, 8'h41);
    set_stream(2, 1'b1, 8, 3'b000, 8'h42);

    // the short window ahead of a 32-DW write
    for (int i = 0; i < 4; i++) begin
      send(make_tlp(1'b1, 0, 0, 1'b0, 6, 1'b1), 40);
      send(make_tlp(1'b1, 1, 0, 1'b1, 32, 1'b1), 0);
      drain();
    end

    // random pairs, the long window alone or behind a short tlp of its own
    for (int i = 0; i < 96; i++) begin
      int total;
      int first;
      bit four_dw;
      case ($urandom_range(0, 4))
        0: send(make_tlp(1'b1, 0, 0, 1'b0, $urandom_range(6, 12), 1'b1), 30);
        1: send(make_write(1'b1, 0, 1'b1, 64), 30);
        2: send(make_tlp(1'b1, 0, 0, 1'b1, $urandom_range(6, 40), 1'b1), 30);
        3: send(make_tlp(1'b1, 0, 0, 1'b0, 1, 1'b1), 30);
        default: begin
          send(make_tlp(1'b1, 2, 0, 1'b0, 2, 1'b1), 30);
          send(make_tlp(1'b1, 2, 0, 1'b0, 2, 1'b1), 0);
        end
      endcase
      if ($urandom_range(0, 3) == 0) begin
        send(make_tlp(1'b1, 0, 2, 1'b0, $urandom_range(1, 4), 1'b1), $urandom_range(0, 2));
      end
      total = $urandom_range(30, 44);
      four_dw = 1'($urandom_range(0, 1));
      if ($urandom_range(0, 1) == 0) begin
        send(make_tlp(1'b1, 1, 0, four_dw, total, 1'b1), $urandom_range(0, 2));
      end else begin
        first = $urandom_range(0, 4);
        send(make_tlp(1'b1, 1, 0, 1'($urandom_range(0, 1)), first, first != 0), $urandom_range(0, 2));
        send(make_tlp(1'b1, 1, 0, four_dw, total - first, 1'b1), 0);
      end
      if (i % 8 == 7) begin
        drain();
      end
    end
    drain();
  endtask

  task automatic run_latency();
    tlp_item row[$];
    setup_streams(1, 4, 3'b000);
    latency_check = 1'b1;
    latency_measure = 1'b1;

    // a long tlp joins a window of short ones
    set_stream(0, 1'b1, 3, 3'b000, 8'h40);
    row = '{make_write(1'b1, 0, 1'b1, 2), make_write(1'b1, 0, 1'b1, 64), make_write(1'b1, 0, 1'b1, 2),
            make_write(1'b1, 0, 1'b1, 64), make_write(1'b1, 0, 1'b1, 2)};
    foreach (row[i]) begin
      send(row[i], i == 3 ? 40 : 0);
    end
    drain();
    expect_mac(row[0], 1'b0, "short then long");
    expect_mac(row[1], 1'b1, "short then long");
    expect_mac(row[2], 1'b1, "short after the window");
    expect_mac(row[3], 1'b1, "long then short");
    expect_mac(row[4], 1'b1, "long then short");

    // look-ahead across sub-streams and streams, and a one-cycle gap
    set_stream(0, 1'b1, 8, 3'b000, 8'h40);
    set_stream(1, 1'b1, 8, 3'b000, 8'h41);
    row = '{make_write(1'b1, 0, 1'b1, 2), make_tlp(1'b1, 0, 2, 1'b0, 2, 1'b1), make_write(1'b1, 0, 1'b1, 2),
            make_write(1'b1, 1, 1'b1, 2), make_write(1'b0, 0, 1'b1, 2), make_write(1'b1, 0, 1'b1, 2),
            make_write(1'b1, 0, 1'b0, 2), make_write(1'b1, 0, 1'b0, 2)};
    foreach (row[i]) begin
      send(row[i], i == 7 ? 1 : (i == 6 ? 40 : 0));
    end
    drain();
    foreach (row[i]) begin
      if (row[i].ide) begin
        expect_mac(row[i], 1'b1, "successor of another sub-stream, stream or after a gap");
      end
    end

    // the next tlp arrives while the window's last tlp drains
    set_stream(0, 1'b1, 2, 3'b000, 8'h40);
    row = '{make_write(1'b1, 0, 1'b1, 16), make_write(1'b1, 0, 1'b1, 2), make_write(1'b1, 0, 1'b0, 2),
            make_write(1'b1, 0, 1'b0, 2), make_write(1'b1, 0, 1'b0, 2)};
    foreach (row[i]) begin
      send(row[i], i == 2 ? 40 : 0);
    end
    drain();
    expect_mac(row[0], 1'b1, "long tlp, n 2");
    expect_mac(row[1], 1'b1, "short after a long tlp");
    expect_mac(row[2], 1'b0, "first of three, n 2");
    expect_mac(row[3], 1'b1, "second of three, n 2");
    expect_mac(row[4], 1'b1, "third of three, n 2");
    set_stream(1, 1'b1, 1, 3'b000, 8'h41);
    for (int n = 1; n <= 8; n++) begin
      int st;
      st = n % 4;
      set_stream(st, 1'b1, n, 3'b000, 8'h40 + 8'(st));
      for (int round = 0; round < 4; round++) begin
        int ss;
        ss = round % 3;
        // short tlps back to back, after idle
        for (int i = 0; i < n; i++) begin
          send(make_random(1'b1, st, ss, 1'b0), i == 0 ? 40 : 0);
        end
        // back-to-back windows, last one long
        for (int i = 0; i < 2 * n; i++) begin
          send(make_random(1'b1, st, ss, i == 2 * n - 1), 0);
        end
        // payload-free and one-dword windows after idle
        send(make_tlp(1'b1, st, 1, 1'b0, 0, 1'b0), 30);
        send(make_tlp(1'b1, st, 0, 1'b0, 1, 1'b1), 30);
      end
      drain();
    end
    // one-dword writes on one stream, n = 1, back to back
    set_stream(0, 1'b1, 1, 3'b000, 8'h40);
    for (int i = 0; i < 40; i++) begin
      send(make_write(1'b1, 0, 1'b0, 1));
    end
    drain();
    // two streams and sub-streams interleaved
    for (int i = 0; i < 60; i++) begin
      send(make_random(1'b1, i % 2, (i / 2) % 3, 1'b1), $urandom_range(0, 3) == 0 ? 20 : 0);
    end
    drain();
    run_past_opening();
    $display("FIGURE mac_latency_max %0d", latency_max);
    for (int k = 1; k <= 8; k++) begin
      note($sformatf("windows of %0d tlps: %0d", k, window_size_hist[k]));
    end
    if (window_size_max < 2) begin
      fail("no window ever held more than one tlp");
    end
    check_status("after latency");
  endtask

  // 256-byte bypass writes back to back with egress ready, the heaviest data switching on VDD;
  // it gives the activity for the supply report at full bypass rate
  task automatic run_bypass_rate();
    longint start_seq;
    setup_streams(1, 2, 3'b000);
    start_seq = accept_seq;
    busy_cycles = 0;
    busy_beats = 0;
    for (int i = 0; i < 240; i++) begin
      send(make_write(1'b0, i % 2, 1'b1, 64));
    end
    while (accept_seq < start_seq + 20) begin
      @(posedge tx_clk);
    end
    busy_measure = 1'b1;
    // the sign-off's power window
    $display("FIGURE writes_start_ns %0.1f", $realtime / 1ns);
    while (send_queue.size() > 10) begin
      @(posedge tx_clk);
    end
    busy_measure = 1'b0;
    $display("FIGURE writes_end_ns %0.1f", $realtime / 1ns);
    drain();
    $display("FIGURE bypass_busy_pct %0.2f", busy_pct());
    check_status("after bypass_rate");
  endtask

  task automatic run_bypass_mix();
    setup_streams(4, 4, 3'b010);
    ready_mode = 1;
    ready_pct = 70;
    ingress_bubble_pct = 10;
    for (int i = 0; i < 300; i++) begin
      int st;
      int ss;
      st = $urandom_range(0, 3);
      ss = $urandom_range(0, 2);
      send(make_random($urandom_range(0, 2) != 0, st, ss, 1'b1), $urandom_range(0, 4) == 0 ? $urandom_range(1, 20) : 0);
    end
    drain();

    // two sub-streams in turn with ingress gaps: windows start after their E_K(J0) left
    // the ring while its bank write still waits behind the other's opening
    set_stream(0, 1'b1, 1, 3'b010, 8'h40);
    ready_mode = 0;
    ingress_bubble_pct = 50;
    for (int i = 0; i < 1000; i++) begin
      send(make_tlp(1'b1, 0, i % 2, 1'b0, $urandom_range(12, 40), 1'b1));
    end
    drain(60000);
    check_status("sub-streams in turn");
    ready_mode = 1;
    ingress_bubble_pct = 10;

    // bypass alone, all streams off
    for (int st = 0; st < 4; st++) begin
      set_stream(st, 1'b0, 1, 3'b000, 8'h40);
    end
    for (int i = 0; i < 40; i++) begin
      send(make_random(1'b0, $urandom_range(0, 3), $urandom_range(0, 2), 1'b1));
    end
    drain();
    check_status("after bypass_mix");
  endtask

  task automatic run_backpressure();
    setup_streams(8, 2, 3'b000);
    for (int phase = 0; phase < 5; phase++) begin
      case (phase)
        0: begin ready_mode = 2; end
        1: begin ready_mode = 3; end
        2: begin ready_mode = 1; ready_pct = 10; end
        3: begin ready_mode = 1; ready_pct = 90; end
        default: begin ready_mode = 4; end
      endcase
      for (int i = 0; i < 80; i++) begin
        bit ide;
        ide = $urandom_range(0, 3) != 0;
        if ($urandom_range(0, 1) == 0) begin
          send(make_write(ide, i % 2, 1'b1, 64));
        end else begin
          send(make_random(ide, i % 2, $urandom_range(0, 2), 1'b1));
        end
      end
      if (phase == 4) begin
        // egress stopped: queues fill and ingress must stall
        wait_tx(3000);
        if (expected.size() == 0 || send_queue.size() == 0) begin
          fail("ingress did not stall with egress stopped");
        end
        note($sformatf("egress stopped: %0d tlps taken, %0d held at ingress", expected.size(), send_queue.size()));
        check_held_behind("egress stopped");
        ready_mode = 0;
      end
      drain(60000);
    end

    // one bypass tlp of 64 beats with egress stopped: the next first beat waits for egress
    ready_mode = 4;
    send(make_tlp(1'b0, 1, 0, 1'b0, 125, 1'b1));
    send(make_tlp(1'b0, 1, 0, 1'b0, 1, 1'b1));
    wait_tx(400);
    check_held_behind("64 beats with egress stopped");
    if (expected.size() != 1) begin
      fail($sformatf("64 beats with egress stopped: %0d tlps taken", expected.size()));
    end
    ready_mode = 0;
    drain();

    // 3-dw writes of 16 dw, two streams in turn, under egress ready one cycle in twelve:
    // each spills as three runs of even length (prefix and header, payload, pcrc and
    // mac) while its first run drains, so runs wait behind the one being drained while
    // the run list wraps
    ready_mode = 5;
    for (int i = 0; i < 96; i++) begin
      send(make_write(1'b1, i % 2, 1'b0, 16));
    end
    drain(60000);

    // windows of several short tlps while egress stalls, since the phases above change
    // stream at every tlp
    ready_mode = 1;
    ready_pct = 40;
    for (int i = 0; i < 120; i++) begin
      send(make_write(1'b1, 0, i % 3 == 0, $urandom_range(1, 4)), $urandom_range(0, 5) == 0 ? 6 : 0);
    end
    drain(60000);
    ready_mode = 0;
    check_status("after backpressure");
  endtask

  // with egress stopped since the traffic began, every tlp taken before the last first
  // beat admitted was inside the backlog when that beat passed the band. 4 beats are
  // allowed for a beat between two counted places
  function automatic void check_held_behind(input string where);
    int beats;
    beats = 0;
    for (int i = 0; i + 1 < expected.size(); i++) begin
      if (expected[i].drop_kind == DROP_NONE) begin
        beats += beats_of(expected[i]);
      end
    end
    if (beats > BACKLOG_BAND + 4) begin
      fail($sformatf("%s: first beat taken behind %0d beats, backlog band %0d", where, beats, BACKLOG_BAND));
    end
  endfunction

  // a register write while an opening tlp's first beat is held after its window started.
  // egress is stopped behind a bypass tlp, so the backlog band holds the beat long after
  // the start. the tlp is then committed and must leave in its window, with that window's
  // key set and count, and the next window must use its own slot
  task automatic held_opening(input bit switch_set);
    tlp_item victim;
    ready_mode = 4;
    send(make_tlp(1'b0, 2, 0, 1'b1, 24, 1'b1));
    victim = make_tlp(1'b1, 1, 2, 1'b0, 4, 1'b1);
    send(victim);
    while (!(tlp_loaded && current_tlp == victim && tl_valid)) begin
      @(posedge tx_clk);
    end
    wait_tx(40);
    if (!(tlp_loaded && current_tlp == victim && beat_index == 0)) begin
      fail($sformatf("%s: first beat not held with egress stopped", tlp_name(victim)));
    end
    commit_tlp(victim);
    set_stream(1, switch_set, 8, switch_set ? 3'b100 : 3'b000, 8'h5c);
    wait_tx(10);
    ready_mode = 0;
    if (switch_set) begin
      send(make_tlp(1'b1, 1, 2, 1'b0, 4, 1'b1));
    end else begin
      set_stream(1, 1'b1, 8, 3'b000, 8'h5c);
      send(make_tlp(1'b1, 1, 1, 1'b1, 0, 1'b0));
    end
    drain();
    set_stream(1, 1'b1, 8, 3'b000, 8'h5c);
  endtask

  // the same write against the hold of a window on a slot outside the two started last,
  // at every offset. the tlp may go either way, but in a window of the key set that its
  // prefix names, and the next window must use its own slot
  task automatic opening_write_sweep(input bit switch_set);
    for (int gap = 0; gap < 16; gap++) begin
      tlp_item victim;
      send(make_tlp(1'b1, 1, 0, 1'b0, 2, 1'b1));
      send(make_tlp(1'b1, 1, 1, 1'b1, 0, 1'b0));
      drain();
      victim = make_tlp(1'b1, 1, 2, 1'b0, 4, 1'b1);
      send(victim, gap);
      set_stream(1, switch_set, 8, switch_set ? 3'b100 : 3'b000, 8'h5c);
      if (switch_set) begin
        send(make_tlp(1'b1, 1, 2, 1'b0, 4, 1'b1));
      end else begin
        set_stream(1, 1'b1, 8, 3'b000, 8'h5c);
        send(make_tlp(1'b1, 1, 1, 1'b1, 0, 1'b0));
      end
      drain();
      note($sformatf("opening tlp %0d cycles behind a write of STREAM_CTRL: %s", gap,
                     victim.egress.size() == 0 ? "dropped" : $sformatf("sent with key set %0d", victim.egress[0][22])));
      set_stream(1, 1'b1, 8, 3'b000, 8'h5c);
    end
  endtask

  task automatic run_keys();
    bit accepted;
    logic [255:0] key_a;
    logic [255:0] key_b;
    logic [255:0] key_c;
    logic [31:0] data;
    key_a = random_key();
    key_b = random_key();
    key_c = random_key();
    latency_check = 1'b1;

    // fixed written after the key load takes effect at the next load
    set_fixed(0, 32'h0000_0000);
    load_key_ok(slot_of(0, 0, 0), key_a);
    set_fixed(0, 32'hfeed_0001);
    set_stream(0, 1'b1, 2, 3'b000, 8'h50);
    for (int i = 0; i < 20; i++) begin
      send(make_write(1'b1, 0, 1'b1, (i % 4 == 0) ? 64 : 2));
    end
    drain();
    check_status("fixed written after the load");

    // new key into the idle set while set 0 carries traffic
    for (int i = 0; i < 60; i++) begin
      send(make_write(1'b1, 0, 1'b0, (i % 3 == 0) ? 32 : 2), 2);
    end
    wait_tx(50);
    load_key(slot_of(0, 0, 1), key_b, 1'b0, 0, accepted);
    drain();
    check_status("load into the idle set");

    // key-set switch under traffic
    for (int i = 0; i < 60; i++) begin
      send(make_write(1'b1, 0, 1'b1, (i % 3 == 0) ? 32 : 1), 1);
    end
    wait_tx(80);
    set_stream(0, 1'b1, 2, 3'b001, 8'h50);
    drain();
    check_status("switch to set 1");

    // reload on the slot that carried the last traffic of set 0
    load_key(slot_of(0, 0, 0), key_c, 1'b0, 0, accepted);
    set_stream(0, 1'b1, 2, 3'b000, 8'h50);
    for (int i = 0; i < 20; i++) begin
      send(make_write(1'b1, 0, 1'b1, 8));
    end
    drain();
    check_status("reload on the same slot");

    // continuing load keeps the count
    load_key(slot_of(0, 0, 0), key_c, 1'b1, 0, accepted);
    for (int i = 0; i < 10; i++) begin
      send(make_write(1'b1, 0, 1'b0, 3));
    end
    drain();
    check_status("continuing load");

    // refusals
    load_key(slot_of(2, 1, 1), key_a, 1'b1, 2, accepted);
    load_key(27, key_a, 1'b0, 5, accepted);
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_KEY + 8'(i), key_b[255 - 32 * i -: 32]);
    end
    config_changing++;
    config_serial++;
    reg_write(ADDR_KEY_CMD, 32'(slot_of(3, 2, 0)));
    reg_write(ADDR_KEY_CMD, 32'(slot_of(3, 2, 1)));
    reg_read(ADDR_KEY_STATUS, data);
    if (data[1] != 1'b1 || data[7:4] != 4'd4) begin
      fail($sformatf("KEY_CMD while busy: KEY_STATUS %08x, expected refusal cause 4", data));
    end
    do begin
      reg_read(ADDR_KEY_STATUS, data);
    end while (data[0]);
    config_changing--;
    begin
      key_epoch epoch;
      epoch = new();
      epoch.key = key_b;
      epoch.schedule = aes_expand(key_b);
      epoch.fixed = shadow_fixed[3];
      epoch.continuing = 1'b0;
      epoch.refused = 1'b0;
      epoch.issue_seq = accept_seq;
      epoch.ack_seq = accept_seq;
      epoch_table[slot_of(3, 2, 0)][epoch_total[slot_of(3, 2, 0)]] = epoch;
      epoch_total[slot_of(3, 2, 0)]++;
      shadow_key_valid[slot_of(3, 2, 0)] = 1'b1;
      shadow_count_valid[slot_of(3, 2, 0)] = 1'b1;
    end
    set_stream(3, 1'b1, 1, 3'b000, 8'h53);
    send(make_tlp(1'b1, 3, 2, 1'b0, 5, 1'b1));
    drain();

    // new key into the active slot around a window's first beat
    set_stream(0, 1'b1, 1, 3'b000, 8'h50);
    for (int gap = 0; gap < 14; gap++) begin
      stage_key(random_key());
      send(make_write(1'b1, 0, 1'b0, 2), gap);
      key_command(slot_of(0, 0, 0), 1'b0, -1, accepted);
      note($sformatf("key command %0d cycles before a tlp: %s", gap, accepted ? "accepted" : "refused"));
      send(make_write(1'b1, 0, 1'b0, 2));
      drain();
    end
    check_status("key command at window open");

    // register change between two tlps that the look-ahead joined
    for (int variant = 0; variant < 3; variant++) begin
      if (variant == 2) begin
        load_key_ok(slot_of(0, 0, 1), random_key());
      end
      for (int gap = 0; gap < 10; gap++) begin
        set_stream(0, 1'b1, variant == 2 ? 4 : 2, 3'b000, 8'h50);
        for (int i = 0; i < 3; i++) begin
          send(make_write(1'b1, 0, 1'b1, 1), i == 0 ? gap : 0);
        end
        if (variant == 1) begin
          set_stream(0, 1'b0, 2, 3'b000, 8'h50);
        end else begin
          set_stream(0, 1'b1, variant == 2 ? 4 : 2, 3'b001, 8'h50);
        end
        send(make_write(1'b1, 0, 1'b1, 1));
        drain();
      end
    end
    set_stream(0, 1'b1, 2, 3'b000, 8'h50);
    check_status("register change inside a window");

    // load into the key set of an open window: refused (cause 1) or taken between windows
    set_stream(0, 1'b1, 8, 3'b000, 8'h50);
    for (int i = 0; i < 80; i++) begin
      send(make_write(1'b1, 0, 1'b0, 1));
    end
    wait_tx(30);
    load_key(slot_of(0, 0, 0), key_a, 1'b0, -1, accepted);
    note($sformatf("load into the active set under traffic %s", accepted ? "accepted" : "refused"));
    drain();

    // long writes while the idle set loads: a load holds only its own slot's blocks, so
    // the windows in flight keep their keystream and their mac latency
    for (int load = 0; load < 4; load++) begin
      for (int i = 0; i < 12; i++) begin
        send(make_write(1'b1, 0, 1'b0, 64));
      end
      wait_tx($urandom_range(60, 200));
      load_key(slot_of(0, 0, 1), random_key(), 1'b0, 0, accepted);
      drain();
    end

    // a new key before each burst of two sub-streams in turn: the openings made again
    // after the load can still wait in the store's write queue when their windows start,
    // and their words are then read from the queue at full rate
    load_key_ok(slot_of(0, 1, 0), random_key());
    set_stream(0, 1'b1, 1, 3'b000, 8'h50);
    for (int round = 0; round < 20; round++) begin
      load_key_ok(slot_of(0, 0, 0), random_key());
      for (int i = 0; i < 4 + round % 5; i++) begin
        send(make_tlp(1'b1, 0, i % 2, 1'b0, 13, 1'b1), i == 0 ? 10 : 0);
      end
      drain();
    end

    // a new key into the slot that a key-set switch has just made active, the sets
    // swapped each round. the switch makes the framer prepare that slot, whose H the
    // engine then makes, and the KEY_CMD write follows the STREAM_CTRL write at once, so
    // the load reaches the engine about 20 cycles after the prep. a read on sub-stream 1
    // sent 0 to 15 cycles after the writes begin opens a window whose blocks go ahead of
    // the prep's H, and in some rounds hold it back just so far that it leaves the ring
    // in the cycle of the load
    for (int round = 0; round < 32; round++) begin
      logic [31:0] value;
      int key_set;
      key_set = 1 - round % 2;
      stage_key(random_key());
      value = {16'h0, 8'h50, 1'b0, 3'(key_set), 3'd0, 1'b1};
      config_changing++;
      fork
        reg_write(ADDR_STREAM_CTRL, value);
      join_none
      fork
        begin
          wait_tx(round % 16);
          send(make_tlp(1'b1, 0, 1, 1'b0, 0, 1'b0));
        end
      join_none
      key_command(slot_of(0, 0, key_set), 1'b0, 0, accepted);
      shadow_ctrl[0] = value;
      config_changing--;
      send(round % 12 == 0 ? make_tlp(1'b1, 0, 0, 1'b1, 0, 1'b0) : make_write(1'b1, 0, 1'b1, round % 12));
      drain();
    end
    check_status("after keys");

    // register write during an opening tlp's first-beat hold
    set_fixed(1, 32'hf1e0_0001);
    for (int ss = 0; ss < 3; ss++) begin
      load_key_ok(slot_of(1, ss, 0), random_key());
      load_key_ok(slot_of(1, ss, 1), random_key());
    end
    set_stream(1, 1'b1, 8, 3'b000, 8'h5c);
    for (int variant = 0; variant < 2; variant++) begin
      held_opening(variant == 1);
      opening_write_sweep(variant == 1);
    end
    check_status("register write at an opening's first beat");
  endtask

  task automatic run_illegal();
    setup_streams(2, 3, 3'b000);
    set_stream(3, 1'b0, 1, 3'b000, 8'h43);
    for (int round = 0; round < 3; round++) begin
      for (int st = 0; st < 3; st++) begin
        send(make_tlp(1'b1, st, 3, 1'b1, 8, 1'b1));
        send(make_random(1'b1, st, round, 1'b1));
        send(make_random(1'b0, st, 0, 1'b1));
      end
      // disabled stream
      send(make_random(1'b1, 3, round, 1'b1));
      send(make_random(1'b0, 3, round, 1'b1));
    end
    drain();
    check_status("code 3 and a disabled stream");

    // code 3 on stream 3 once enabled, then its good traffic
    set_fixed(3, 32'h0bad_0003);
    for (int ss = 0; ss < 3; ss++) begin
      load_key_ok(slot_of(3, ss, 0), random_key());
    end
    set_stream(3, 1'b1, 2, 3'b000, 8'h43);
    for (int i = 0; i < 6; i++) begin
      send(make_tlp(1'b1, 3, 3, 1'b0, 4, 1'b1));
      send(make_random(1'b1, 3, i % 3, 1'b1));
    end
    drain();

    // active set without a valid key blocks nothing behind it
    set_stream(1, 1'b1, 2, 3'b100, 8'h41);
    for (int i = 0; i < 12; i++) begin
      send(make_random(1'b1, 1, 2, 1'b1));
      send(make_random(1'b0, 1, 0, 1'b1));
      send(make_random(1'b1, 0, 0, 1'b1));
    end
    drain();
    check_status("after illegal");
  endtask

  // isolation trial: pwr_iso_en rises a given number of cycles after a tlp's first beat is presented
  task automatic isolation_trial(input int offset, input int payload, input bit reload_continue);
    tlp_item victim;
    logic [31:0] data;
    bit accepted;
    int slot;
    slot = slot_of(0, 0, 0);
    send(make_tlp(1'b0, 1, 0, 1'b0, 4, 1'b1));
    victim = make_write(1'b1, 0, 1'b1, payload);
    send(victim);
    send(make_tlp(1'b0, 1, 0, 1'b1, 6, 1'b1));
    send(make_write(1'b1, 0, 1'b0, 2));
    while (victim.last_presented_cycle < 0 && !(tlp_loaded && current_tlp == victim && tl_valid)) begin
      @(posedge tx_clk);
    end
    trial_active = 1'b1;
    power_changing = 1'b1;
    wait_tx(offset);
    pwr_iso_en <= 1'b1;
    // bypass keeps flowing while the engine goes down
    for (int i = 0; i < 4; i++) begin
      send(make_tlp(1'b0, 2, 0, 1'b1, 5, 1'b1), 3);
      send(make_write(1'b1, 0, 1'b0, 3), 1);
    end
    wait_power(1'b0, 4000);
    for (int s = 0; s < 24; s++) begin
      shadow_key_valid[s] = 1'b0;
    end
    drain();
    reg_read(ADDR_POWER, data);
    if (data[1:0] != 2'b10) begin
      fail($sformatf("POWER %08x with isolation requested", data));
    end
    check_status($sformatf("isolation at offset %0d", offset));
    trial_active = 1'b0;
    pwr_iso_en <= 1'b0;
    wait_power(1'b1, 4000);
    power_changing = 1'b0;
    if (cut_expected) begin
      load_key(slot, epoch_table[slot][epoch_total[slot] - 1].key, 1'b1, 2, accepted);
      load_key(slot, random_key(), 1'b0, 0, accepted);
      clear_cut_flag();
    end else begin
      load_key(slot, epoch_table[slot][epoch_total[slot] - 1].key, 1'b1, reload_continue ? 0 : -1, accepted);
    end
    for (int ss = 1; ss < 3; ss++) begin
      load_key_ok(slot_of(0, ss, 0), random_key());
    end
    expect_reg(ADDR_POWER, 32'h7, 32'h1, "POWER after reload");
    send(make_write(1'b1, 0, 1'b1, 6));
    drain();
  endtask

  // isolation while a committed successor waits at the port: with egress stopped the
  // backlog band holds the first beat of the next tlp of an open window, so the window
  // is open with no tlp in flight. it must be left open, with count-valid cleared and
  // POWER bit 2 set, and the held tlp dropped
  task automatic isolation_held_successor();
    tlp_item row[$];
    logic [31:0] data;
    bit accepted;
    int slot;
    int aborts;
    slot = slot_of(0, 0, 0);
    set_stream(0, 1'b1, 8, 3'b000, 8'h40);
    ready_mode = 4;
    for (int i = 0; i < 5; i++) begin
      row.push_back(make_write(1'b1, 0, 1'b1, 4));
      send(row[i]);
    end
    wait_tx(300);
    if (expected.size() < 1 || expected.size() > 3 || send_queue.size() == 0) begin
      fail($sformatf("held successor: %0d tlps taken with egress stopped, %0d still queued", expected.size(),
                     send_queue.size()));
    end
    trial_active = 1'b1;
    power_changing = 1'b1;
    aborts = abort_count;
    pwr_iso_en <= 1'b1;
    wait_power(1'b0, 4000);
    for (int s = 0; s < 24; s++) begin
      shadow_key_valid[s] = 1'b0;
    end
    ready_mode = 0;
    drain();
    if (abort_count != aborts) begin
      fail("held successor: a tlp was aborted, none was in flight");
    end
    if (!cut_expected) begin
      fail("held successor: the open window was not left open at isolation");
    end
    foreach (row[i]) begin
      if (row[i].egress.size() > 0 && row[i].mac) begin
        fail($sformatf("held successor: %s closed its window", tlp_name(row[i])));
      end
    end
    check_status("isolation with a successor held at the port");
    trial_active = 1'b0;
    pwr_iso_en <= 1'b0;
    wait_power(1'b1, 4000);
    power_changing = 1'b0;
    load_key(slot, epoch_table[slot][epoch_total[slot] - 1].key, 1'b1, 2, accepted);
    load_key(slot, random_key(), 1'b0, 0, accepted);
    clear_cut_flag();
    for (int ss = 1; ss < 3; ss++) begin
      load_key_ok(slot_of(0, ss, 0), random_key());
    end
    set_stream(0, 1'b1, 2, 3'b000, 8'h40);
    send(make_write(1'b1, 0, 1'b1, 2));
    send(make_write(1'b1, 0, 1'b1, 2));
    drain();
  endtask

  // isolation while a long tlp's mac beats wait at egress. the link stops from the tlp's
  // first beat until rise cycles later, so that egress drains the header beats ahead of
  // the mac beats as they come, and isolation follows delay cycles after the end beat is
  // taken. a tlp whose tag is already held completes with its whole mac and no ll_abort.
  // the pcrc shares a beat with the last payload dw (payload 40) or with mac dw 0
  // (payload 41). a width above 0 makes pwr_iso_en a pulse of that many cycles, with
  // pwr_good high throughout
  task automatic isolation_at_mac(input int payload, input int rise, input int delay, input int width = 0);
    tlp_item victim;
    bit accepted;
    int slot;
    slot = slot_of(0, 0, 0);
    set_stream(0, 1'b1, 8, 3'b000, 8'h40);
    for (int i = 0; i < 3; i++) begin
      send(make_write(1'b1, 0, 1'b0, 2));
    end
    victim = make_write(1'b1, 0, 1'b1, payload);
    send(victim);
    while (!(tlp_loaded && current_tlp == victim && beat_index > 0)) begin
      @(posedge tx_clk);
    end
    ready_release = cycle + rise;
    ready_mode = 6;
    trial_active = 1'b1;
    power_changing = 1'b1;
    while (victim.last_presented_cycle < 0 || (tlp_loaded && current_tlp == victim)) begin
      @(posedge tx_clk);
    end
    wait_tx(delay);
    pwr_iso_en <= 1'b1;
    if (width > 0) begin
      wait_tx(width);
      pwr_iso_en <= 1'b0;
    end else begin
      wait_tx(30);
      pwr_good <= 1'b0;
      wait_power(1'b0, 4000);
    end
    for (int s = 0; s < 24; s++) begin
      shadow_key_valid[s] = 1'b0;
    end
    drain();
    ready_mode = 0;
    if (!victim.aborted) begin
      mac_trials_whole++;
    end
    check_status($sformatf("isolation at the mac of a %0d dw payload", payload));
    trial_active = 1'b0;
    pwr_good <= 1'b1;
    pwr_iso_en <= 1'b0;
    wait_power(1'b1, 4000);
    power_changing = 1'b0;
    if (cut_expected) begin
      load_key(slot, random_key(), 1'b0, 0, accepted);
      clear_cut_flag();
    end else begin
      load_key(slot, epoch_table[slot][epoch_total[slot] - 1].key, 1'b1, 0, accepted);
    end
    for (int ss = 1; ss < 3; ss++) begin
      load_key_ok(slot_of(0, ss, 0), random_key());
    end
    send(make_write(1'b1, 0, 1'b1, 6));
    drain();
  endtask

  task automatic run_isolation();
    setup_streams(2, 1, 3'b000);
    for (int offset = 0; offset < 34; offset++) begin
      isolation_trial(offset, 32, 1'b0);
    end
    for (int offset = 0; offset < 8; offset++) begin
      isolation_trial(3 * offset, 8, 1'b0);
    end
    isolation_held_successor();
    for (int rise = 27; rise < 30; rise++) begin
      for (int delay = 6; delay < 15; delay += 4) begin
        isolation_at_mac(40, rise, delay);
        isolation_at_mac(41, rise, delay);
      end
    end
    // a pulse of 2 cycles before the tag is held: egress reaches the mac beats only
    // after iso_req has fallen, and the tlp must still end cut
    for (int rise = 25; rise < 28; rise += 2) begin
      for (int delay = 1; delay < 5; delay += 3) begin
        isolation_at_mac(40, rise, delay, 2);
        isolation_at_mac(41, rise, delay, 2);
      end
    end
    note($sformatf("%0d cut windows, %0d aborted tlps", cut_count, abort_count));
    if (abort_count == 0) begin
      fail("no trial aborted a tlp");
    end
    if (mac_trials_whole == 0) begin
      fail("no isolation at a tlp's mac left that tlp whole");
    end
    check_status("after isolation");
  endtask

  // keys of set 0 on streams 0 and 1 after a power-down: a continuing load where
  // count-valid is still set, a new key where a cut cleared it
  task automatic reload_after_isolation();
    logic [31:0] valid;
    bit accepted;
    reg_read(ADDR_COUNT_VALID, valid);
    for (int st = 0; st < 2; st++) begin
      for (int ss = 0; ss < 3; ss++) begin
        int slot;
        slot = slot_of(st, ss, 0);
        if (valid[slot]) begin
          load_key(slot, epoch_table[slot][epoch_total[slot] - 1].key, 1'b1, 0, accepted);
        end else begin
          load_key(slot, random_key(), 1'b0, 0, accepted);
        end
      end
    end
    if (cut_expected) begin
      clear_cut_flag();
    end
  endtask

  // pwr_iso_en high for only width cycles, with pwr_good high throughout: during a long
  // tlp on stream 0 (n = 8) followed by one on stream 1 (n = 1), or with a window left
  // open by a tlp sent with m clear whose successor is held at the port. the window is
  // cut as for any isolation, and once the keys are loaded again and the streams
  // enabled again every window must be right
  task automatic short_isolation(input int width, input bit open_window);
    tlp_item victim;
    set_stream(0, 1'b1, 8, 3'b000, 8'h40);
    set_stream(1, 1'b1, 1, 3'b000, 8'h41);
    if (open_window) begin
      ready_mode = 4;
      for (int i = 0; i < 5; i++) begin
        send(make_write(1'b1, 0, 1'b1, 4));
      end
      wait_tx(300);
    end else begin
      for (int i = 0; i < 3; i++) begin
        send(make_write(1'b1, 0, 1'b0, 2));
      end
      victim = make_write(1'b1, 0, 1'b1, $urandom_range(20, 80));
      send(victim);
      send(make_write(1'b1, 1, 1'b0, 6));
      while (!(tlp_loaded && current_tlp == victim && beat_index > 4)) begin
        @(posedge tx_clk);
      end
    end
    trial_active = 1'b1;
    power_changing = 1'b1;
    pwr_iso_en <= 1'b1;
    wait_tx(width);
    pwr_iso_en <= 1'b0;
    for (int s = 0; s < 24; s++) begin
      shadow_key_valid[s] = 1'b0;
    end
    wait_tx(40);
    ready_mode = 0;
    drain();
    wait_power(1'b1, 4000);
    trial_active = 1'b0;
    power_changing = 1'b0;
    check_status($sformatf("isolation request of %0d cycles", width));
    reload_after_isolation();
    for (int st = 0; st < 2; st++) begin
      set_stream(st, 1'b0, 1, 3'b000, 8'h40 + 8'(st));
      set_stream(st, 1'b1, st == 0 ? 8 : 1, 3'b000, 8'h40 + 8'(st));
    end
    for (int i = 0; i < 12; i++) begin
      send(make_random(1'b1, i % 2, (i / 2) % 3, 1'b1));
    end
    drain();
    check_status($sformatf("windows after an isolation request of %0d cycles", width));
  endtask

  // isolation 20 cycles into a 1024-dw tlp on slot 6 (stream 1, n = 1), which still comes in
  // when POWER bit 0 reads 1 again. the cut clears count-valid and sets POWER bit 2 before
  // POWER bit 0 clears, a continuing load of the slot is then refused, and a new-key load
  // accepted while the tlp still comes in is not undone when it ends
  task automatic cut_before_power_down(input int pace);
    tlp_item victim;
    logic [31:0] data;
    bit accepted;
    int slot;
    slot = slot_of(1, 0, 0);
    set_stream(1, 1'b1, 1, 3'b000, 8'h41);
    victim = make_write(1'b1, 1, 1'b1, 1024);
    ingress_pace = pace;
    send(victim);
    while (!(tlp_loaded && current_tlp == victim && beat_index > 0)) begin
      @(posedge tx_clk);
    end
    trial_active = 1'b1;
    power_changing = 1'b1;
    wait_tx(20);
    pwr_iso_en <= 1'b1;
    do begin
      reg_read(ADDR_POWER, data);
    end while (data[0]);
    if (!data[2]) begin
      fail($sformatf("POWER reads %08x in the power-down after a cut, bit 2 clear", data));
    end
    expect_reg(ADDR_COUNT_VALID, 32'h1 << slot, 32'h0, "COUNT_VALID once POWER bit 0 reads 0 after a cut");
    shadow_engine_on = 1'b0;
    pwr_good <= 1'b0;
    for (int s = 0; s < 24; s++) begin
      shadow_key_valid[s] = 1'b0;
    end
    wait_tx(30);
    pwr_good <= 1'b1;
    pwr_iso_en <= 1'b0;
    wait_power(1'b1, 4000);
    power_changing = 1'b0;
    if (!(tlp_loaded && current_tlp == victim)) begin
      fail($sformatf("%s came in whole before the engine was on again", tlp_name(victim)));
    end
    expect_reg(ADDR_POWER, 32'h7, 32'h5, "POWER once the engine is on again after a cut");
    expect_reg(ADDR_COUNT_VALID, 32'h1 << slot, 32'h0, "COUNT_VALID once the engine is on again after a cut");
    stage_key(epoch_table[slot][epoch_total[slot] - 1].key);
    key_command(slot, 1'b1, -1, accepted);
    reg_read(ADDR_KEY_STATUS, data);
    if (accepted || !data[1] || (data[7:4] != 4'd2 && data[7:4] != 4'd1)) begin
      fail($sformatf("continuing load of slot %0d after a cut: KEY_STATUS %08x, refusal cause 2 or 1 expected",
                     slot, data));
    end
    if (pace > 0) begin
      load_key(slot, random_key(), 1'b0, 0, accepted);
      if (!(tlp_loaded && current_tlp == victim)) begin
        fail($sformatf("%s came in whole before the new-key load was done", tlp_name(victim)));
      end
    end
    ingress_pace = 0;
    drain();
    trial_active = 1'b0;
    if (!victim.aborted) begin
      fail($sformatf("%s was not aborted by the isolation", tlp_name(victim)));
    end
    if (pace > 0) begin
      send(make_write(1'b1, 1, 1'b1, 8));
      drain();
    end
    check_status($sformatf("cut during a 1024-dw tlp, %0d cycles between beats", pace));
    reload_after_isolation();
    for (int i = 0; i < 6; i++) begin
      send(make_write(1'b1, 1, i % 2 == 0, 8));
    end
    drain();
  endtask

  // a pwr_iso_en pulse of 2 cycles just after the first beat of an IDE TLP on stream 0
  // (n = 1) is taken, whose next beats come only once the engine is on again. those
  // beats belong to the cut window: their header is not hashed into the engine and
  // their payload leaves as zeros, so the windows after the key reload are right
  task automatic late_beats_after_cut(input bit four_dw, input int payload);
    tlp_item victim;
    set_stream(0, 1'b1, 1, 3'b000, 8'h40);
    victim = make_write(1'b1, 0, four_dw, payload);
    ingress_hold = 80;
    send(victim);
    while (!(tlp_loaded && current_tlp == victim && beat_index > 0)) begin
      @(posedge tx_clk);
    end
    trial_active = 1'b1;
    power_changing = 1'b1;
    wait_tx(4);
    pwr_iso_en <= 1'b1;
    wait_tx(2);
    pwr_iso_en <= 1'b0;
    for (int s = 0; s < 24; s++) begin
      shadow_key_valid[s] = 1'b0;
    end
    drain();
    ingress_hold = 0;
    wait_power(1'b1, 4000);
    trial_active = 1'b0;
    power_changing = 1'b0;
    if (!victim.aborted) begin
      fail($sformatf("%s was not aborted by the isolation", tlp_name(victim)));
    end
    check_status("late beats of a cut tlp");
    reload_after_isolation();
    for (int i = 0; i < 12; i++) begin
      send(make_random(1'b1, i % 2, (i / 2) % 3, 1'b1));
    end
    drain();
    check_status("windows after late beats of a cut tlp");
  endtask

  task automatic run_power_cycle();
    bit accepted;
    logic [255:0] key;
    logic [31:0] data;
    int slot;
    int flood;
    slot = slot_of(0, 0, 0);
    setup_streams(4, 2, 3'b000);
    key = epoch_table[slot][0].key;
    for (int i = 0; i < 30; i++) begin
      send(make_random(1'b1, i % 2, i % 3, 1'b1));
    end
    drain();
    check_status("before power down");

    // orderly power down with streams idle, bypass while off
    power_changing = 1'b1;
    pwr_iso_en <= 1'b1;
    wait_power(1'b0, 4000);
    wait_tx(10);
    pwr_good <= 1'b0;
    for (int s = 0; s < 24; s++) begin
      shadow_key_valid[s] = 1'b0;
    end
    wait_tx(20);
    power_changing = 1'b0;
    for (int i = 0; i < 20; i++) begin
      send(make_random(i % 2 == 0, i % 2, 0, 1'b1));
    end
    drain();
    load_key(slot, key, 1'b1, 3, accepted);
    check_status("engine off");

    // power-up cut short while the sequencer starts the engine clock and releases its
    // reset: pwr_good falls again, or isolation is requested again, 1 to 5 cycles after
    // power-up began. the engine stays off until both allow it
    for (int trial = 0; trial < 10; trial++) begin
      int dropped;
      power_changing = 1'b1;
      if (trial < 5) begin
        pwr_iso_en <= 1'b0;
        wait_tx(8);
        pwr_good <= 1'b1;
        wait_tx(1 + trial);
        pwr_good <= 1'b0;
      end else begin
        pwr_good <= 1'b1;
        wait_tx(8);
        pwr_iso_en <= 1'b0;
        wait_tx(trial - 4);
        pwr_iso_en <= 1'b1;
      end
      wait_tx(20);
      power_changing = 1'b0;
      expect_reg(ADDR_POWER, 32'h3, trial < 5 ? 32'h0 : 32'h2, $sformatf("POWER after power-up cut, trial %0d", trial));
      reg_read(ADDR_DROP_POWER, data);
      dropped = data[15:0];
      send(make_write(1'b1, trial % 2, 1'b0, 2));
      drain();
      expect_reg(ADDR_DROP_POWER, 32'hffff, 32'(dropped + 1), $sformatf("DROP_POWER after power-up cut, trial %0d", trial));
      key_command(slot, 1'b1, 3, accepted);
      expect_reg(ADDR_POWER, 32'h1, 32'h0, $sformatf("POWER at the end of power-up cut, trial %0d", trial));
      pwr_iso_en <= 1'b1;
      pwr_good <= 1'b0;
      wait_tx(10);
    end
    check_status("power-up cut");

    // more drops than DROP_POWER can count, then it holds at its top
    reg_read(ADDR_DROP_POWER, data);
    flood = 16'hffff + 3 - int'(data[15:0]);
    watchdog_cycles += 5 * flood;
    for (int i = 0; i < flood; i++) begin
      send(make_tlp(1'b1, i % 2, 1, 1'b0, 0, 1'b0));
    end
    drain(5 * flood);
    for (int i = 0; i < 2; i++) begin
      send(make_tlp(1'b1, 0, 1, 1'b0, 0, 1'b0));
      drain();
      expect_reg(ADDR_DROP_POWER, 32'hffff, 32'hffff, "DROP_POWER past its top");
    end
    check_status("drop counter saturated");

    // power up and continue the count with the same key
    power_changing = 1'b1;
    pwr_good <= 1'b1;
    wait_tx(30);
    pwr_iso_en <= 1'b0;
    wait_power(1'b1, 4000);
    power_changing = 1'b0;
    for (int s = 0; s < 24; s++) begin
      if (epoch_total[s] > 0) begin
        load_key(s, epoch_table[s][epoch_total[s] - 1].key, 1'b1, 0, accepted);
      end
    end
    for (int i = 0; i < 30; i++) begin
      send(make_random(1'b1, i % 2, i % 3, 1'b1));
    end
    drain();
    check_status("after power up");

    // a window cut by isolation needs a new key, the other key set keeps its count
    load_key_ok(slot_of(0, 0, 1), random_key());
    set_stream(0, 1'b1, 8, 3'b000, 8'h40);
    trial_active = 1'b1;
    for (int i = 0; i < 30; i++) begin
      send(make_write(1'b1, 0, 1'b0, 2));
    end
    wait_tx(40);
    power_changing = 1'b1;
    pwr_iso_en <= 1'b1;
    wait_power(1'b0, 4000);
    for (int s = 0; s < 24; s++) begin
      shadow_key_valid[s] = 1'b0;
    end
    drain();
    trial_active = 1'b0;
    if (!cut_expected) begin
      fail("isolation under back-to-back short traffic cut no window");
    end
    check_status("window cut");
    pwr_good <= 1'b0;
    wait_tx(20);
    pwr_good <= 1'b1;
    wait_tx(20);
    pwr_iso_en <= 1'b0;
    wait_power(1'b1, 4000);
    power_changing = 1'b0;
    load_key(slot, key, 1'b1, 2, accepted);
    load_key(slot, random_key(), 1'b0, 0, accepted);
    load_key(slot_of(1, 0, 0), epoch_table[slot_of(1, 0, 0)][0].key, 1'b1, 0, accepted);
    load_key(slot_of(0, 0, 1), epoch_table[slot_of(0, 0, 1)][0].key, 1'b1, 0, accepted);
    clear_cut_flag();
    for (int i = 0; i < 20; i++) begin
      send(make_random(1'b1, i % 2, 0, 1'b1));
    end
    drain();
    check_status("after power_cycle");

    // isolation requests shorter than the power-down, whose pwr_iso_en falls before
    // iso_ack, at each power-down step and with the engine off
    for (int width = 1; width < 9; width++) begin
      short_isolation(width, 1'b0);
    end
    short_isolation(2, 1'b1);
    short_isolation(3, 1'b1);

    // a cut recorded while the cut tlp still comes in
    cut_before_power_down(0);
    cut_before_power_down(3);
    late_beats_after_cut(1'b1, 8);
    late_beats_after_cut(1'b0, 8);
    late_beats_after_cut(1'b1, 2);
    check_status("after cuts during a long tlp");
  endtask

  // each reset alone and both, in every cycle of a register transfer
  task automatic run_resets();
    logic [31:0] data;
    bit done;
    bit accepted;
    logic [255:0] key;

    // reg_clk reset across a write
    setup_streams(2, 1, 3'b000);
    set_fixed(3, 32'h5e5e_0003);
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] fixed_old;
      logic [31:0] fixed_new;
      fixed_old = 32'h0000_1000 + 32'(offset);
      fixed_new = 32'h0000_2000 + 32'(offset);
      set_fixed(2, fixed_old);
      for (int i = 0; i < 6; i++) begin
        send(make_random(1'b1, 0, i % 3, 1'b1), 2);
      end
      fork
        begin
          cfg_port(1'b1, ADDR_FIXED + 8'd2, fixed_new, data, done, 1'b0);
        end
        begin
          wait_tx(offset + $urandom_range(0, 1));
          pulse_reg_reset(REG_RESET_CYCLES, 1'b1);
        end
      join
      reg_read(ADDR_FIXED + 8'd2, data);
      if (data != fixed_old && data != fixed_new) begin
        fail($sformatf("reg_rst_n at %0d: FIXED[2] reads %08x, neither %08x nor %08x", offset, data, fixed_old, fixed_new));
      end
      shadow_fixed[2] = data;
      expect_reg(ADDR_FIXED + 8'd3, 32'hffffffff, 32'h5e5e_0003, "FIXED[3] across reg_rst_n");
    end
    drain();
    check_status("after reg_rst_n sweep");

    // tx_clk reset across a read
    for (int offset = 0; offset < 24; offset++) begin
      fork
        begin
          cfg_port(1'b0, ADDR_ID, 32'h0, data, done, 1'b0);
        end
        begin
          wait_tx(offset);
          pulse_tx_reset(TX_RESET_CYCLES);
        end
      join
      expect_reg(ADDR_ID, 32'hffffffff, 32'h1de70001, "ID after tx_rst_n");
      expect_reg(ADDR_FIXED, 32'hffffffff, 32'h0, "FIXED[0] after tx_rst_n");
    end

    // both together across a write
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          cfg_port(1'b1, ADDR_FIXED + 8'd1, 32'h0123_4567, data, done, 1'b0);
        end
        begin
          wait_tx(2 * offset);
          fork
            pulse_tx_reset(TX_RESET_CYCLES);
            pulse_reg_reset(REG_RESET_CYCLES);
          join
        end
      join
      reg_read(ADDR_FIXED + 8'd1, data);
      if (data != 32'h0 && !(done && data == 32'h0123_4567)) begin
        fail($sformatf("both resets at %0d: FIXED[1] reads %08x, write %s", offset, data,
                       done ? "acknowledged" : "abandoned"));
      end
      reg_write(ADDR_FIXED + 8'd1, 32'h0);
    end

    // tx_rst_n alone in mid-traffic from a random point, then the key rules
    setup_streams(2, 2, 3'b000);
    key = epoch_table[slot_of(0, 0, 0)][0].key;
    for (int i = 0; i < 60; i++) begin
      send(make_random($urandom_range(0, 3) != 0, i % 2, i % 3, 1'b1));
    end
    wait_tx($urandom_range(100, 400));
    pulse_tx_reset(TX_RESET_CYCLES);
    // the first beat after reset is presented at once
    send_queue.delete();
    send(make_tlp(1'b0, 0, 0, 1'b1, 4, 1'b1));
    drain();
    check_status("after tx_rst_n in traffic");
    expect_reg(ADDR_STREAM_CTRL, 32'hffffffff, 32'h0, "STREAM_CTRL[0] after tx_rst_n");
    load_key(slot_of(0, 0, 0), key, 1'b1, 2, accepted);
    setup_streams(2, 2, 3'b000);
    for (int i = 0; i < 20; i++) begin
      send(make_random(1'b1, i % 2, i % 3, 1'b1));
    end
    drain();

    // reg_rst_n alone in mid-traffic, then an access in its first cycle
    for (int i = 0; i < 40; i++) begin
      send(make_random(1'b1, i % 2, i % 3, 1'b1));
    end
    wait_tx($urandom_range(20, 200));
    pulse_reg_reset(REG_RESET_CYCLES, 1'b1);
    drain();

    // both in mid-traffic
    for (int i = 0; i < 40; i++) begin
      send(make_random(1'b1, i % 2, i % 3, 1'b1));
    end
    wait_tx($urandom_range(20, 200));
    fork
      pulse_tx_reset(TX_RESET_CYCLES);
      pulse_reg_reset(REG_RESET_CYCLES, 1'b1);
    join
    send_queue.delete();
    expect_reg(ADDR_ID, 32'hffffffff, 32'h1de70001, "ID right after both resets");
    drain();
    check_status("after resets");
  endtask

  // vectors from the reference model
  logic [31:0] vector_words [65536];

  task automatic run_vectors();
    string names [3];
    int files;
    names = '{"tests/cases/vectors_single.hex", "tests/cases/vectors_windows.hex", "tests/cases/vectors_keys.hex"};
    files = 0;
    foreach (names[f]) begin
      int handle;
      int position;
      int windows;
      handle = $fopen(names[f], "r");
      if (handle == 0) begin
        fail($sformatf("vector file %s is missing", names[f]));
        continue;
      end
      $fclose(handle);
      for (int i = 0; i < 65536; i++) begin
        vector_words[i] = 32'hxxxxxxxx;
      end
      $readmemh(names[f], vector_words);
      files++;
      windows = vector_words[0];
      if ($isunknown(vector_words[1]) || vector_words[1] + 2 > 65536 || $isunknown(vector_words[vector_words[1] + 1])) begin
        fail($sformatf("%s: header says %0d words, file does not hold them", names[f], vector_words[1]));
        continue;
      end
      position = 2;
      for (int w = 0; w < windows; w++) begin
        int stream;
        int substream;
        int key_set;
        int load;
        logic [7:0] stream_id;
        logic [31:0] fixed;
        logic [31:0] fixed_after;
        logic [63:0] count;
        logic [255:0] key;
        logic [31:0] low;
        logic [31:0] high;
        int tlps;
        int slot;
        bit accepted;
        stream = vector_words[position];
        substream = vector_words[position + 1];
        key_set = vector_words[position + 2];
        load = vector_words[position + 3];
        stream_id = vector_words[position + 4][7:0];
        fixed = vector_words[position + 5];
        fixed_after = vector_words[position + 6];
        count = {vector_words[position + 7], vector_words[position + 8]};
        for (int i = 0; i < 8; i++) begin
          key[255 - 32 * i -: 32] = vector_words[position + 9 + i];
        end
        tlps = vector_words[position + 17];
        position += 18;
        slot = slot_of(stream, substream, key_set);
        if (load != 0) begin
          set_fixed(stream, fixed);
          load_key(slot, key, load == 2, 0, accepted);
        end
        set_fixed(stream, fixed_after);
        set_stream(stream, 1'b1, tlps, 3'(key_set << substream), stream_id);
        reg_write(ADDR_COUNT_SEL, 32'(slot));
        reg_read(ADDR_COUNT_LO, low);
        reg_read(ADDR_COUNT_HI, high);
        if ({high, low} != count) begin
          fail($sformatf("%s window %0d: slot %0d counter reads %0d, vector uses %0d", names[f], w, slot,
                         {high, low}, count));
        end
        for (int t = 0; t < tlps; t++) begin
          tlp_item item;
          int size;
          item = new();
          item.id = next_id;
          next_id++;
          item.ide = 1'b1;
          item.stream = 2'(stream);
          item.substream = 2'(substream);
          item.last_presented_cycle = -1;
          size = vector_words[position];
          position++;
          for (int i = 0; i < size; i++) begin
            item.dws.push_back(vector_words[position + i]);
          end
          position += size;
          item.header_dws = item.dws[0][29] ? 4 : 3;
          size = vector_words[position];
          position++;
          for (int i = 0; i < size; i++) begin
            item.expect_egress.push_back(vector_words[position + i]);
          end
          position += size;
          item.has_expect = 1'b1;
          send(item);
        end
        drain();
      end
      if (position != vector_words[1] + 2) begin
        fail($sformatf("%s: parsed %0d words, header says %0d", names[f], position - 2, vector_words[1]));
      end
      note($sformatf("%s: %0d windows checked", names[f], windows));
    end
    if (files == 0) begin
      fail("no vector file found");
    end
    check_status("after vectors");
  endtask

  // main
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace_on = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (reference_selftest() != 0) begin
      fail("reference model fails its known-answer tests");
    end
    start_design();
    case (test_name)
      "workload": run_workload(1'b1, "egress_busy_pct", 1'b0);
      "headers3": begin
        run_workload(1'b0, "egress_busy_pct_3dw", 1'b1, 2);
        run_forwarded_windows();
      end
      "one_stream": run_one_stream();
      "latency": run_latency();
      "bypass_mix": run_bypass_mix();
      "bypass_rate": run_bypass_rate();
      "backpressure": run_backpressure();
      "keys": run_keys();
      "illegal": run_illegal();
      "isolation": run_isolation();
      "power_cycle": run_power_cycle();
      "resets": run_resets();
      "vectors": run_vectors();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    note($sformatf("%0d windows, largest %0d tlps", window_count, window_size_max));
    finish_run();
  end

endmodule
