`timescale 1ns/1ps

module ghash_core_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         win_load = 1'b0;
  logic [127:0] win_h = '0;
  logic         win_ekj0_load;
  logic [127:0] win_ekj0 = '0;
  logic         in_valid = 1'b0;
  logic [63:0]  in_data = '0;
  logic [1:0]   in_dw_en = '0;
  logic [1:0]   in_ciph = '0;
  logic         in_tlp_end = 1'b0;
  logic         in_win_end = 1'b0;
  logic         in_spec = 1'b0;
  logic         in_afull;
  logic         resolve_valid = 1'b0;
  logic         resolve_close = 1'b0;
  logic         tag_valid;
  logic [95:0]  tag;
  logic         idle;

  assign win_ekj0_load = win_load;

  ghash_core dut (.*);

  always #4 clk = !clk;

  // case file
  logic [31:0] words [0:8191];
  string       case_file;
  int          window_count;
  int          case_start [0:63];
  int          case_steps [0:63];
  logic [95:0] case_mac [0:63];
  int          case_tlps [0:63];
  logic        case_spec_last [0:63];
  logic        case_has_spec [0:63];
  logic        case_header_agrees [0:63];
  int          budget_skipped = 0;

  // checks and figures
  int          errors = 0;
  longint      cycle = 0;
  int          sent = 0;
  int          received = 0;
  int          expected_case [0:255];
  int          expected_steps [0:255];
  int          steps_now = 0;
  int          popped = 0;
  int          step_count [0:255];
  longint      last_step_cycle [0:255];
  longint      last_in_cycle [0:255];
  longint      tag_cycle [0:255];
  int          last_in_seen = 0;

  // speculative TLPs and their resolutions, counted in order
  int          spec_sent = 0;
  int          resolves_sent = 0;
  int          spec_reached = 0;
  int          resolves_seen = 0;
  int          resolves_taken = 0;
  longint      reach_cycle [0:1023];
  longint      resolve_cycle [0:1023];
  int          stall_cycles [0:1023];
  int          stalls_total = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    // early digits that are stepped again, because the case's header fields
    // disagree with its DWs, are not counted
    if (rst_n && dut.leave && dut.mismatch) begin
      steps_now = steps_now - int'(dut.block_hi_done) - int'(dut.block_lo_done);
    end
    if (rst_n && dut.step) begin
      if (dut.queue_pop) begin
        step_count[popped] = steps_now + 1;
        last_step_cycle[popped] = cycle + 1;
        popped = popped + 1;
        steps_now = 0;
      end else begin
        steps_now = steps_now + 1;
      end
    end
    if (rst_n && dut.first_step && dut.current_start && dut.current_spec) begin
      reach_cycle[spec_reached] = cycle;
      spec_reached = spec_reached + 1;
    end
    if (rst_n && resolve_valid) begin
      resolve_cycle[resolves_seen] = cycle;
      resolves_seen = resolves_seen + 1;
    end
    if (rst_n && dut.spec_hold && dut.queue_valid) begin
      stall_cycles[resolves_taken] = stall_cycles[resolves_taken] + 1;
      stalls_total = stalls_total + 1;
    end
    if (rst_n && dut.resolve_take) begin
      resolves_taken = resolves_taken + 1;
    end
    if (rst_n && in_valid && in_win_end) begin
      last_in_cycle[last_in_seen] = cycle;
      last_in_seen = last_in_seen + 1;
    end
    if (rst_n && tag_valid) begin
      tag_cycle[received] = cycle;
      if (tag !== case_mac[expected_case[received]]) begin
        $display("BENCH FAIL window %0d (case %0d): tag %h, expected %h",
                 received, expected_case[received], tag, case_mac[expected_case[received]]);
        errors = errors + 1;
      end
      if (!case_header_agrees[expected_case[received]]) begin
        budget_skipped = budget_skipped + 1;
      end else if (step_count[received] != expected_steps[received]) begin
        $display("BENCH FAIL window %0d (case %0d): %0d digit steps, expected %0d",
                 received, expected_case[received], step_count[received], expected_steps[received]);
        errors = errors + 1;
      end
      if (cycle - last_step_cycle[received] > 4) begin
        $display("BENCH FAIL window %0d: tag %0d cycles after its last digit step",
                 received, cycle - last_step_cycle[received]);
        errors = errors + 1;
      end
      received = received + 1;
    end
  end

  function automatic int parse_window(input int at, input int index);
    int tlps;
    int a_dws;
    int c_dws;
    case_start[index] = at;
    tlps = words[at];
    case_tlps[index] = tlps;
    case_mac[index] = {words[at+10], words[at+11], words[at+12]};
    case_has_spec[index] = 1'b0;
    case_header_agrees[index] = 1'b1;
    at = at + 13;
    // two steps per padded block of each segment, less one for every TLP
    // whose header has 4 DWs: its first block is taken under H squared and
    // its last header DW as a one-digit block. the core decides this from
    // header DW0, so a header that disagrees with its TLP is not counted
    case_steps[index] = 0;
    for (int t = 0; t < tlps; t++) begin
      a_dws = words[at];
      c_dws = words[at+1];
      case_steps[index] = case_steps[index] + 2 * ((a_dws + 3) / 4) + 2 * ((c_dws + 3) / 4);
      if ((a_dws == 5) != words[at+4][29]) begin
        case_header_agrees[index] = 1'b0;
      end else if (a_dws == 5) begin
        case_steps[index] = case_steps[index] - 1;
      end
      if (words[at+2][0]) begin
        case_has_spec[index] = 1'b1;
      end
      case_spec_last[index] = words[at+2][0];
      at = at + 3 + a_dws + c_dws;
    end
    return at;
  endfunction

  function automatic string last_tlp_size(input int index);
    int at;
    at = case_start[index] + 13;
    for (int t = 0; t < case_tlps[index] - 1; t++) begin
      at = at + 3 + words[at] + words[at+1];
    end
    return $sformatf("A%0d/C%0d", words[at], words[at+1]);
  endfunction

  // the decision of a speculative TLP, some cycles after its first beat
  task automatic pulse_resolution(input int wait_cycles, input logic closes);
    repeat (wait_cycles) @(negedge clk);
    resolve_valid <= 1'b1;
    resolve_close <= closes;
    @(negedge clk);
    resolve_valid <= 1'b0;
    resolve_close <= 1'b0;
    resolves_sent = resolves_sent + 1;
  endtask

  // one window, packed as on egress; split_beats sends some beats one DW at a time;
  // resolve_delay 0 draws each resolution's delay at random
  task automatic send_window(input int index, input int gaps, input int split_beats,
                             input int resolve_delay);
    int at;
    int tlps;
    int a_dws;
    int c_dws;
    int total;
    logic [31:0] flags;
    logic [31:0] dws [0:2047];
    logic        ciph [0:2047];
    logic        lane_one_alone;
    at = case_start[index];
    tlps = words[at];
    while (sent - received > 1) begin
      @(negedge clk);
    end
    win_load <= 1'b1;
    win_h    <= {words[at+2], words[at+3], words[at+4], words[at+5]};
    win_ekj0 <= {words[at+6], words[at+7], words[at+8], words[at+9]};
    @(negedge clk);
    win_load <= 1'b0;
    expected_case[sent] = index;
    expected_steps[sent] = case_steps[index];
    sent = sent + 1;
    at = at + 13;
    for (int t = 0; t < tlps; t++) begin
      a_dws = words[at];
      c_dws = words[at+1];
      flags = words[at+2];
      total = a_dws + c_dws;
      for (int d = 0; d < total; d++) begin
        dws[d] = words[at+3+d];
        ciph[d] = (d >= a_dws);
      end
      at = at + 3 + total;

      // no beat of a TLP before the resolution of the one ahead of it
      while (resolves_sent != spec_sent) begin
        @(negedge clk);
      end

      for (int d = 0; d < total; d = d + 2) begin
        lane_one_alone = 1'b0;
        while (in_afull || (gaps != 0 && $urandom_range(99) < gaps)) begin
          in_valid <= 1'b0;
          @(negedge clk);
        end
        in_valid   <= 1'b1;
        in_data    <= {d + 1 < total ? dws[d+1] : 32'h0, dws[d]};
        in_ciph    <= {d + 1 < total ? ciph[d+1] : 1'b0, ciph[d]};
        in_dw_en   <= (d + 1 < total) ? 2'b11 : 2'b01;
        in_tlp_end <= (d + 2 >= total);
        in_win_end <= (d + 2 >= total) && (t == tlps - 1);
        in_spec    <= (d == 0) && flags[0];
        if (split_beats != 0 && d + 1 < total && $urandom_range(99) < split_beats) begin
          in_dw_en   <= 2'b01;
          in_tlp_end <= 1'b0;
          in_win_end <= 1'b0;
          lane_one_alone = 1'b1;
        end
        if (d == 0 && flags[0]) begin
          automatic int wait_cycles = (resolve_delay != 0) ? resolve_delay : $urandom_range(14, 1);
          automatic logic closes = flags[1];
          spec_sent = spec_sent + 1;
          fork
            pulse_resolution(wait_cycles, closes);
          join_none
        end
        @(negedge clk);
        in_spec <= 1'b0;
        if (lane_one_alone) begin
          while (in_afull) begin
            in_valid <= 1'b0;
            @(negedge clk);
          end
          in_valid   <= 1'b1;
          in_dw_en   <= 2'b10;
          in_tlp_end <= (d + 2 >= total);
          in_win_end <= (d + 2 >= total) && (t == tlps - 1);
          @(negedge clk);
        end
        in_valid   <= 1'b0;
        in_tlp_end <= 1'b0;
        in_win_end <= 1'b0;
      end
    end
  endtask

  task automatic wait_tags;
    int timeout;
    timeout = 0;
    while ((received < sent || resolves_sent < spec_sent) && timeout < 2000) begin
      @(negedge clk);
      timeout = timeout + 1;
    end
    if (received < sent) begin
      $display("BENCH FAIL %0d tags missing", sent - received);
      errors = errors + 1;
    end
  endtask

  int     at;
  int     full_window;
  int     short_window;
  longint first_tag;
  int     stalls_before;
  int     delays [4] = '{1, 3, 6, 12};
  string  latencies;
  int     ahead;
  int     early;
  int     late;

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "tests/cases/ghash_cases.hex";
    end
    $readmemh(case_file, words);
    for (int k = 0; k < 1024; k++) begin
      stall_cycles[k] = 0;
    end
    window_count = words[0];
    at = 1;
    for (int w = 0; w < window_count; w++) begin
      at = parse_window(at, w);
    end
    full_window = 7;
    short_window = 3;

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // every window at full rate
    for (int w = 0; w < window_count; w++) begin
      send_window(w, 0, 0, 3);
    end
    wait_tags();
    $display("FIGURE ghash_steps_256B_hdr4 %0d (budget 37)", step_count[full_window]);
    $display("FIGURE ghash_steps_256B_hdr3 %0d (budget 36)", step_count[short_window]);
    if (step_count[full_window] > 37 || step_count[short_window] > 36) begin
      $display("BENCH FAIL digit steps over budget");
      errors = errors + 1;
    end
    $display("FIGURE ghash_last_in_to_tag %0d cycles, last step to tag %0d cycles",
             tag_cycle[full_window] - last_in_cycle[full_window],
             tag_cycle[full_window] - last_step_cycle[full_window]);

    // 256-byte windows back to back
    stalls_before = stalls_total;
    first_tag = 0;
    for (int n = 0; n < 6; n++) begin
      send_window(full_window, 0, 0, 3);
      if (n == 0) begin
        first_tag = received;
      end
    end
    wait_tags();
    $display("FIGURE ghash_cycles_per_256B_window %0d",
             (tag_cycle[received-1] - tag_cycle[received-5]) / 4);
    if (stalls_total != stalls_before) begin
      $display("BENCH FAIL %0d stall cycles without a speculative TLP", stalls_total - stalls_before);
      errors = errors + 1;
    end

    // short windows alone, plain and speculative, latency from the last beat in to the tag
    for (int w = 0; w < window_count; w++) begin
      if (!case_has_spec[w] && case_tlps[w] == 1 && case_steps[w] <= 6) begin
        send_window(w, 0, 0, 3);
        wait_tags();
        $display("FIGURE ghash_plain_last_in_to_tag %s %0d cycles", last_tlp_size(w),
                 tag_cycle[received-1] - last_in_cycle[received-1]);
      end
    end
    for (int w = 0; w < window_count; w++) begin
      if (case_has_spec[w]) begin
        latencies = "";
        for (int k = 0; k < 4; k++) begin
          send_window(w, 0, 0, delays[k]);
          wait_tags();
          latencies = {latencies, $sformatf(" %0d", tag_cycle[received-1] - last_in_cycle[received-1])};
        end
        if (case_spec_last[w]) begin
          $display("FIGURE ghash_spec_last_in_to_tag case %0d %s:%s cycles (resolved 1, 3, 6, 12 cycles after the first beat)",
                   w, last_tlp_size(w), latencies);
        end
      end
    end

    // gaps, beats cut into single DWs and resolutions at random
    for (int round = 0; round < 3; round++) begin
      for (int w = 0; w < window_count; w++) begin
        send_window(w, 30, 40, 0);
      end
    end
    wait_tags();
    repeat (4) @(negedge clk);
    if (!idle) begin
      $display("BENCH FAIL not idle after the last tag");
      errors = errors + 1;
    end

    // each resolution before the core reached its TLP, in time, or late with a stall
    ahead = 0;
    early = 0;
    late = 0;
    for (int k = 0; k < resolves_seen; k++) begin
      if (resolve_cycle[k] < reach_cycle[k]) begin
        ahead = ahead + 1;
      end else if (stall_cycles[k] == 0) begin
        early = early + 1;
      end else begin
        late = late + 1;
      end
    end
    $display("FIGURE ghash_resolutions ahead %0d, early %0d, late %0d, stall cycles %0d",
             ahead, early, late, stalls_total);
    if (ahead == 0 || early == 0 || late == 0) begin
      $display("BENCH FAIL a kind of resolution was never seen");
      errors = errors + 1;
    end
    if (spec_reached != spec_sent || resolves_taken != spec_sent || resolves_seen != spec_sent) begin
      $display("BENCH FAIL %0d speculative TLPs, %0d reached, %0d resolutions sent, %0d taken",
               spec_sent, spec_reached, resolves_seen, resolves_taken);
      errors = errors + 1;
    end

    $display("windows %0d, tags %0d, errors %0d, step counts not checked for %0d windows whose header disagrees with its length",
             sent, received, errors, budget_skipped);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
