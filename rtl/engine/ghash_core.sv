module ghash_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         win_load,
  input  logic [127:0] win_h,
  input  logic         win_ekj0_load,
  input  logic [127:0] win_ekj0,
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic [1:0]   in_dw_en,
  input  logic [1:0]   in_ciph,
  input  logic         in_tlp_end,
  input  logic         in_win_end,
  input  logic         in_spec,
  output logic         in_afull,
  input  logic         resolve_valid,
  input  logic         resolve_close,
  output logic         tag_valid,
  output logic [95:0]  tag,
  output logic         idle
);

  // window queue
  logic [127:0] queue_h [2];
  logic [95:0]  queue_ekj0 [2];
  logic         queue_write;
  logic         queue_read;
  logic [1:0]   queue_count;
  logic         queue_pop;
  logic         queue_valid;
  logic [127:0] head_h;
  logic [95:0]  head_ekj0;

  assign queue_valid = (queue_count != 2'd0);
  assign head_h      = queue_h[queue_read];
  assign head_ekj0   = queue_ekj0[queue_read];

  // a third window is not queued, since the engine loads at most one ahead.
  // E_K(J0) may follow its H, into the newest entry, and only the last step
  // of the window waits for it
  logic [1:0] queue_ekj0_valid;
  logic       head_ekj0_valid;
  logic       ekj0_write;

  assign head_ekj0_valid = queue_ekj0_valid[queue_read];
  assign ekj0_write      = win_load ? queue_write : !queue_write;

  always_ff @(posedge clk) begin
    if (win_load && queue_count != 2'd2) begin
      queue_h[queue_write] <= win_h;
    end
    if (win_ekj0_load && (!win_load || queue_count != 2'd2)) begin
      queue_ekj0[ekj0_write] <= win_ekj0[127:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_ekj0_valid <= '0;
    end else begin
      if (queue_pop) begin
        queue_ekj0_valid[queue_read] <= 1'b0;
      end
      if (win_ekj0_load && (!win_load || queue_count != 2'd2)) begin
        queue_ekj0_valid[ekj0_write] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (win_load && queue_count != 2'd2) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {1'b0, win_load && queue_count != 2'd2} - {1'b0, queue_pop};
    end
  end

  // input queue, a lone lane 1 DW is moved to lane 0
  logic        push;
  logic [69:0] push_entry;
  logic        head_valid;
  logic [69:0] head_entry;
  logic        pop;

  assign push       = in_valid && (in_dw_en != 2'b00);
  assign push_entry = {in_spec,
                       in_win_end,
                       in_tlp_end || in_win_end,
                       in_dw_en == 2'b11,
                       in_ciph[1],
                       in_dw_en[0] ? in_ciph[0] : in_ciph[1],
                       in_data[63:32],
                       in_dw_en[0] ? in_data[31:0] : in_data[63:32]};

  ghash_fifo #(.WIDTH(70), .DEPTH(16), .AFULL_FREE(8)) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (push_entry),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_entry),
    .afull      (in_afull)
  );

  // DWs left in the head beat
  logic        lane_skip;
  logic [1:0]  left;
  logic [31:0] dw0;
  logic [31:0] dw1;
  logic        ciph0;
  logic        ciph1;
  logic        tlp_end0;
  logic        tlp_end1;
  logic        window_end0;
  logic        window_end1;

  logic        head_spec;
  logic        head_window_end;
  logic        head_tlp_end;
  logic        head_pair;
  logic        head_ciph_high;
  logic        head_ciph_low;
  logic [31:0] head_dw_high;
  logic [31:0] head_dw_low;

  assign {head_spec, head_window_end, head_tlp_end, head_pair, head_ciph_high, head_ciph_low,
          head_dw_high, head_dw_low} = head_entry;

  assign left        = !head_valid ? 2'd0 : (head_pair && !lane_skip) ? 2'd2 : 2'd1;
  assign dw0         = lane_skip ? head_dw_high : head_dw_low;
  assign dw1         = head_dw_high;
  assign ciph0       = lane_skip ? head_ciph_high : head_ciph_low;
  assign ciph1       = head_ciph_high;
  assign tlp_end0    = head_tlp_end && (left == 2'd1);
  assign tlp_end1    = head_tlp_end;
  assign window_end0 = head_window_end && (left == 2'd1);
  assign window_end1 = head_window_end;

  // block assembly
  logic [127:0] block_data;
  logic [2:0]   block_count;
  logic         block_tlp_end;
  logic         block_window_end;
  logic         block_start;
  logic         block_spec;
  logic         segment_open;
  logic         segment_ciph;
  logic         window_fresh;
  logic         second_due;
  logic [18:0]  a_count;
  logic [18:0]  c_count;
  logic [18:0]  a_length;
  logic [18:0]  c_length;

  logic         new0;
  logic         new1;
  logic         join0;
  logic         join1;
  logic [127:0] merged_data;
  logic [2:0]   merged_count;
  logic         merged_tlp_end;
  logic         merged_window_end;
  logic         merged_start;
  logic         merged_spec;
  logic         look_valid;
  logic         look_new;
  logic         look_window_end;
  logic         closed;
  logic         take_block;
  logic         leave;
  logic         fill0;
  logic         fill1;
  logic [31:0]  fill_dw;
  logic         fill_tlp_end;
  logic         fill_window_end;
  logic         fill_start;
  logic [1:0]   consumed;
  logic         last_ciph;
  logic         last_tlp_end;
  logic [18:0]  a_added;
  logic [18:0]  c_added;
  logic         two_blocks;
  logic         pass_ready;
  logic         pass;
  logic         pass_next;

  assign new0 = !segment_open || (ciph0 != segment_ciph);
  assign new1 = (ciph1 != ciph0);

  assign join0 = (left != 2'd0) && !block_tlp_end && (block_count != 3'd4) &&
                 ((block_count == 3'd0) || !new0);
  assign join1 = join0 && (left == 2'd2) && !new1 && (block_count != 3'd3);

  always_comb begin
    merged_data = block_data;
    for (int slot = 0; slot < 4; slot++) begin
      if (join0 && block_count == 3'(slot)) begin
        merged_data[127-32*slot -: 32] = dw0;
      end
      if (join1 && block_count == 3'(slot - 1)) begin
        merged_data[127-32*slot -: 32] = dw1;
      end
    end
  end

  assign merged_count = block_count + {2'b00, join0} + {2'b00, join1};
  assign merged_tlp_end   = block_tlp_end || (join1 ? tlp_end1 : (join0 && tlp_end0));
  assign merged_window_end   = block_window_end || (join1 ? window_end1 : (join0 && window_end0));

  // a TLP opens a block with its first DW, whose beat carries the spec flag
  assign merged_start = block_start || (join0 && !segment_open);
  assign merged_spec  = block_spec || (join0 && !segment_open && head_spec);

  // the same from registers alone, for the block forms that header DW0
  // decides; it differs from merged_start only while the block is empty
  logic tlp_first;

  assign tlp_first = block_start || (block_count == 3'd0 && !segment_open);

  // the DW after the merged block decides a full or cut block
  assign look_valid = join0 ? ((left == 2'd2) && !join1) : (left != 2'd0);
  assign look_new   = join0 ? new1 : new0;
  assign look_window_end   = join0 ? window_end1 : window_end0;

  assign leave  = closed && take_block;

  // DWs that start the next block in the same cycle
  assign fill0    = leave && look_valid;
  assign fill1    = fill0 && !join0 && (left == 2'd2) && !new1;
  assign fill_dw  = join0 ? dw1 : dw0;
  assign fill_tlp_end = fill1 ? tlp_end1 : (join0 ? tlp_end1 : tlp_end0);
  assign fill_window_end = fill1 ? window_end1 : (join0 ? window_end1 : window_end0);
  assign fill_start = fill0 && !join0 && !segment_open;

  assign consumed = {1'b0, join0} + {1'b0, join1} + {1'b0, fill0} + {1'b0, fill1} + {1'b0, pass_next};
  assign pop      = head_valid && (consumed == left);

  assign last_ciph = (consumed == 2'd2) ? ciph1 : ciph0;
  assign last_tlp_end  = (consumed == 2'd2) ? tlp_end1 : tlp_end0;
  assign a_added   = a_count + {18'd0, (consumed != 2'd0) && !ciph0} +
                     {18'd0, (consumed == 2'd2) && !ciph1};
  assign c_added   = c_count + {18'd0, (consumed != 2'd0) && ciph0} +
                     {18'd0, (consumed == 2'd2) && ciph1};

  // a first block of four A DWs that its segment continues is taken with
  // H squared, and the next one with H; a second block that would also close
  // the window is not allowed for, since every window ends in ciphertext
  assign two_blocks = tlp_first && (merged_count == 3'd4) && !merged_tlp_end &&
                      look_valid && !look_new && !look_window_end;

  // C DWs still to come in this TLP, from the prefix M bit and the Length
  // of header DW0; a speculative prefix shows M clear, which only undercounts
  logic [1:0]  parse_index;
  logic        parse_m;
  logic [10:0] c_left;
  logic [1:0]  parse_index_next;
  logic        parse_m_next;
  logic [10:0] c_left_next;
  logic [31:0] taken_dw [2];
  logic        taken_ciph [2];
  logic        taken_end [2];

  assign taken_dw[0]   = dw0;
  assign taken_dw[1]   = dw1;
  assign taken_ciph[0] = ciph0;
  assign taken_ciph[1] = ciph1;
  assign taken_end[0]  = tlp_end0;
  assign taken_end[1]  = tlp_end1;

  always_comb begin
    parse_index_next = parse_index;
    parse_m_next     = parse_m;
    c_left_next      = c_left;
    for (int lane = 0; lane < 2; lane++) begin
      if (consumed > 2'(lane)) begin
        if (taken_ciph[lane]) begin
          c_left_next = c_left_next - 11'd1;
        end else if (parse_index_next == 2'd0) begin
          parse_m_next = taken_dw[lane][23];
        end else if (parse_index_next == 2'd1) begin
          c_left_next = (taken_dw[lane][30] ? ((taken_dw[lane][9:0] == 10'd0) ? 11'd1024 : 11'(taken_dw[lane][9:0]))
                                            : 11'd0) + 11'(parse_m_next);
        end
        if (!taken_ciph[lane] && parse_index_next != 2'd2) begin
          parse_index_next = parse_index_next + 2'd1;
        end
        if (taken_end[lane]) begin
          parse_index_next = 2'd0;
        end
      end
    end
  end

  // a block is stepped digit by digit while it is still being assembled, when
  // the issue stage is empty and the block's flags are already certain: an A
  // block is never a window's last, and a window's first block takes H squared
  // when its header has 4 DWs; a C block needs its TLP to carry a further C DW
  // after it. only A blocks take their low digit early, since a C block that
  // turns out to end the window must still find Y unchanged
  logic block_hi_done;
  logic block_lo_done;
  logic block_two;
  logic block_ciph;
  logic issue_valid;
  logic ready_valid;
  logic step;
  logic spec_open;
  logic assembling;
  logic assembly_ready;
  logic assembly_ciph;
  logic assembly_two;

  // a block under assembly only joins DWs of its own segment, so C DWs left
  // after it are counted from the register, off the leave and fill logic
  logic [10:0] c_left_joined;

  assign c_left_joined = c_left - {10'd0, join0} - {10'd0, join1};

  assign assembling    = !issue_valid && !ready_valid && !leave;
  assign assembly_ciph = (block_count == 3'd0) ? ciph0 : block_ciph;
  assign assembly_two  = tlp_first && merged_data[93];
  assign assembly_ready = assembling && !second_due && !block_lo_done &&
                          (assembly_ciph ? (!block_hi_done && (merged_count >= 3'd2) && !spec_open &&
                                            (c_left_joined >= 11'(5 - merged_count)))
                                         : (block_hi_done ? (merged_count == 3'd4)
                                                          : (merged_count >= 3'd2)));

  // a full block leaves without waiting to see the DW after it, except a
  // window's first block under a 4-DW header, which waits to learn that it
  // takes H squared
  assign closed = (merged_count != 3'd0) &&
                  (merged_tlp_end || (look_valid && ((merged_count == 3'd4) || look_new)) ||
                   ((merged_count == 3'd4) && (!tlp_first || (!assembly_ciph && !merged_data[93]))));

  // early digits are stepped again if the block turns out to end the window
  // or to differ from its first-block guess; only a header that disagrees with
  // its TLP can cause that
  logic mismatch;
  logic hi_kept;
  logic lo_kept;

  assign mismatch = merged_window_end || (tlp_first && block_hi_done && block_two != two_blocks);
  assign hi_kept  = block_hi_done && !mismatch;
  assign lo_kept  = block_lo_done && !mismatch;

  always_ff @(posedge clk) begin
    if (pass) begin
      block_data <= {pass_next ? dw1 : 32'h0, 96'h0};
    end else if (leave) begin
      block_data <= {fill0 ? fill_dw : 32'h0, fill1 ? dw1 : 32'h0, 64'h0};
    end else begin
      block_data <= merged_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count  <= 3'd0;
      block_tlp_end    <= 1'b0;
      block_window_end    <= 1'b0;
      block_start  <= 1'b0;
      block_spec   <= 1'b0;
      lane_skip    <= 1'b0;
      segment_open <= 1'b0;
      segment_ciph <= 1'b0;
      window_fresh <= 1'b1;
      second_due   <= 1'b0;
      parse_index  <= '0;
      parse_m      <= 1'b0;
      c_left       <= '0;
      block_hi_done <= 1'b0;
      block_lo_done <= 1'b0;
      block_two    <= 1'b0;
      block_ciph   <= 1'b0;
      a_count      <= '0;
      c_count      <= '0;
      a_length     <= '0;
      c_length     <= '0;
    end else begin
      parse_index <= parse_index_next;
      parse_m     <= parse_m_next;
      c_left      <= c_left_next;

      if (leave) begin
        block_hi_done <= 1'b0;
        block_lo_done <= 1'b0;
      end else if (assembly_ready && step) begin
        block_hi_done <= 1'b1;
        block_lo_done <= block_hi_done;
        block_two     <= assembly_two;
      end
      if (leave) begin
        block_ciph <= (join0 || pass) ? ciph1 : ciph0;
      end else if (block_count == 3'd0) begin
        block_ciph <= ciph0;
      end

      if (pass) begin
        block_count  <= {2'b00, pass_next};
        block_tlp_end    <= pass_next && tlp_end1;
        block_window_end    <= pass_next && window_end1;
        block_start  <= 1'b0;
        block_spec   <= 1'b0;
        window_fresh <= merged_window_end;
        second_due   <= 1'b0;
      end else if (leave) begin
        block_count  <= {1'b0, fill1, fill0 && !fill1};
        block_tlp_end    <= fill0 && fill_tlp_end;
        block_window_end    <= fill0 && fill_window_end;
        block_start  <= fill_start;
        block_spec   <= fill_start && head_spec;
        window_fresh <= merged_window_end;
        second_due   <= two_blocks;
      end else begin
        block_count <= merged_count;
        block_tlp_end   <= merged_tlp_end;
        block_window_end   <= merged_window_end;
        block_start <= merged_start;
        block_spec  <= merged_spec;
      end

      if (pop) begin
        lane_skip <= 1'b0;
      end else if (consumed != 2'd0) begin
        lane_skip <= 1'b1;
      end

      if (consumed != 2'd0) begin
        segment_ciph <= last_ciph;
        segment_open <= !last_tlp_end;
      end

      // a window's last DW is the last DW of its beat
      if (pop && head_window_end) begin
        a_length <= a_added;
        c_length <= c_added;
        a_count  <= '0;
        c_count  <= '0;
      end else begin
        a_count <= a_added;
        c_count <= c_added;
      end
    end
  end

  // blocks wait in the ready register while the issue stage is busy
  logic         leaving_short;
  logic [18:0]  leaving_a_length;
  logic [18:0]  leaving_c_length;
  logic [127:0] ready_data;
  logic         ready_first;
  logic         ready_two;
  logic         ready_second;
  logic         ready_last;
  logic         ready_short;
  logic         ready_start;
  logic         ready_spec;
  logic         ready_tlp_end;
  logic         ready_hi_done;
  logic [18:0]  ready_a_length;
  logic [18:0]  ready_c_length;
  logic         issue_take;
  logic         issue_load;

  assign leaving_short    = (merged_count <= 3'd2);
  assign leaving_a_length = (pop && head_window_end) ? a_added : a_length;
  assign leaving_c_length = (pop && head_window_end) ? c_added : c_length;

  assign take_block = !ready_valid || issue_take;
  assign issue_load = issue_take && (ready_valid || leave);

  always_ff @(posedge clk) begin
    if (leave && (ready_valid || !issue_take)) begin
      ready_data     <= merged_data;
      ready_first    <= window_fresh;
      ready_two      <= two_blocks;
      ready_second   <= second_due;
      ready_last     <= merged_window_end;
      ready_short    <= leaving_short;
      ready_start    <= merged_start;
      ready_spec     <= merged_spec;
      ready_tlp_end  <= merged_tlp_end;
      ready_hi_done  <= hi_kept;
      ready_a_length <= leaving_a_length;
      ready_c_length <= leaving_c_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
    end else if (ready_valid) begin
      ready_valid <= !issue_take || leave;
    end else begin
      ready_valid <= leave && !issue_take;
    end
  end

  // digit issue, one digit a cycle
  logic [127:0] issue_data;
  logic         issue_low;
  logic         issue_first;
  logic         issue_two;
  logic         issue_second;
  logic         issue_last;
  logic         issue_short;
  logic         issue_start;
  logic         issue_spec;
  logic         issue_tlp_end;
  logic [18:0]  issue_a_length;
  logic [18:0]  issue_c_length;
  logic         skip;
  logic         block_done;
  logic [127:0] h_squared;
  logic [127:0] base;
  logic [127:0] base_shifted;
  logic         spec_hold;

  // a block that leaves into an empty issue stage is stepped in the same cycle
  logic         direct;
  logic         current_valid;
  logic [127:0] current_data;
  logic         current_low;
  logic         current_first;
  logic         current_two;
  logic         current_second;
  logic         current_last;
  logic         current_short;
  logic         current_start;
  logic         current_spec;
  logic         current_tlp_end;
  logic [18:0]  current_a_length;

  assign direct           = !issue_valid && !ready_valid && leave;

  // a first block whose digits were all stepped early leaves without a step,
  // so the one-DW second block behind it (the last header DW) takes that step
  // in the same cycle and never enters the block register; a DW after it in
  // the beat opens the next block. the condition is written out from
  // registers and the head beat: the full first block holds both digits
  // stepped under H squared, the issue stage is empty, and the head's next DW
  // is the fifth header DW with ciphertext or nothing behind it in the beat
  assign pass_ready = !issue_valid && !ready_valid && (block_count == 3'd4) && block_lo_done && block_two &&
                      block_start && !block_tlp_end && !block_window_end &&
                      (left != 2'd0) && !new0 && !window_end0 && !((left == 2'd2) && !new1);
  assign current_valid    = issue_valid || (direct && !lo_kept) || assembly_ready || pass_ready;
  assign current_data     = issue_valid ? issue_data : pass_ready ? {dw0, 96'h0} : merged_data;
  assign current_low      = issue_valid ? issue_low : pass_ready ? 1'b0 : direct ? hi_kept : block_hi_done;
  assign current_first    = issue_valid ? issue_first : !pass_ready && window_fresh;
  assign current_two      = issue_valid ? issue_two : pass_ready ? 1'b0 : direct ? two_blocks : assembly_two;
  assign current_second   = issue_valid ? issue_second : pass_ready || second_due;
  assign current_last     = issue_valid ? issue_last : direct && !pass_ready && merged_window_end;
  assign current_short    = issue_valid ? issue_short : pass_ready || leaving_short;
  assign current_start    = issue_valid ? issue_start : !pass_ready && merged_start;
  assign current_spec     = issue_valid ? issue_spec : !pass_ready && merged_spec;
  assign current_tlp_end  = issue_valid ? issue_tlp_end : pass_ready ? tlp_end0 : merged_tlp_end;
  assign current_a_length = issue_valid ? issue_a_length : leaving_a_length;

  assign step       = current_valid && queue_valid && !spec_hold &&
                      !(current_last && current_low && !head_ekj0_valid);
  assign skip       = current_second && current_short;
  assign block_done = step && (current_low || skip);
  assign queue_pop  = block_done && current_last;

  ghash_square u_square (
    .value  (head_h),
    .result (h_squared)
  );

  assign base = (current_two || current_last) ? h_squared : head_h;

  ghash_times_power #(.POWER(64)) u_beta (
    .value  (base),
    .result (base_shifted)
  );

  // resolutions of speculative TLPs, in order
  logic [3:0] resolve_bits;
  logic [1:0] resolve_write;
  logic [1:0] resolve_read;
  logic [2:0] resolve_count;
  logic       resolve_push;
  logic       resolve_take;
  logic       resolve_ready;
  logic       resolve_head;

  // a pulse into a full queue is lost, so the framer must never owe more than four
  assign resolve_push  = resolve_valid && (resolve_count != 3'd4);
  assign resolve_ready = (resolve_count != 3'd0);
  assign resolve_head  = resolve_bits[resolve_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_bits  <= '0;
      resolve_write <= '0;
      resolve_read  <= '0;
      resolve_count <= '0;
    end else begin
      if (resolve_push) begin
        resolve_bits[resolve_write] <= resolve_close;
        resolve_write <= resolve_write + 2'd1;
      end
      if (resolve_take) begin
        resolve_read <= resolve_read + 2'd1;
      end
      resolve_count <= resolve_count + {2'b00, resolve_push} - {2'b00, resolve_take};
    end
  end

  // speculative TLP at issue
  logic [1:0] spec_index;
  logic       spec_ended;
  logic       spec_waiting;
  logic       spec_own;
  logic [1:0] spec_power;
  logic       spec_settle;
  logic       first_step;
  logic       fold_high;
  logic       issue_fold;
  logic [1:0] issue_fold_power;

  // a close decision is folded into the input of the TLP's next block as
  // D*H^power, power being the blocks of the TLP already stepped. only powers
  // up to 2 are built, so a third block and a window's last block wait for the
  // decision. the short block after the H-squared block skips its low digit,
  // so it never takes the fold and the block after it takes D*H^2 instead.
  assign spec_waiting = spec_open && spec_ended;

  // the step's conditions for the passed block, repeated from registers to
  // keep the block's consumption off the step logic
  logic pass_ok;

  assign pass_ok   = queue_valid && !spec_waiting && !(spec_open && !resolve_ready && spec_index == 2'd2);
  assign pass      = pass_ready && pass_ok;
  assign pass_next = pass && (left == 2'd2);
  assign spec_own     = current_start ? current_spec : spec_open;
  assign spec_power   = current_start ? 2'd0 : spec_index;
  assign spec_settle  = spec_own && !spec_waiting && !skip && resolve_ready;
  assign spec_hold    = current_valid && !current_low &&
                        (spec_waiting ||
                         (spec_own && !resolve_ready && (spec_power == 2'd2 || current_last)));
  // a block whose early digits are stepped again keeps the speculation
  // bookkeeping and the fold of its first, early step
  logic       redo;
  logic       block_fold;
  logic [1:0] block_fold_power;

  assign redo         = direct && block_hi_done && mismatch;
  assign first_step   = step && !current_low && !redo;

  // the issue register's own completion, kept apart from the block under
  // assembly so that a block's leave never depends on its own early step
  logic issue_own;
  logic issue_power_two;
  logic issue_hold;
  logic issue_done;

  assign issue_own       = issue_start ? issue_spec : spec_open;
  assign issue_power_two = !issue_start && spec_index == 2'd2;
  assign issue_hold      = !issue_low &&
                           (spec_waiting || (issue_own && !resolve_ready && (issue_power_two || issue_last)));
  assign issue_done      = issue_valid && queue_valid && !issue_hold &&
                           !(issue_last && issue_low && !head_ekj0_valid) &&
                           (issue_low || (issue_second && issue_short));
  assign issue_take      = !issue_valid || issue_done;
  assign fold_high    = spec_settle && resolve_head;
  assign resolve_take = (first_step && spec_settle) || (spec_waiting && resolve_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_open        <= 1'b0;
      spec_index       <= '0;
      spec_ended       <= 1'b0;
      issue_fold       <= 1'b0;
      issue_fold_power <= '0;
      block_fold       <= 1'b0;
      block_fold_power <= '0;
    end else begin
      if (spec_waiting && resolve_ready) begin
        spec_open  <= 1'b0;
        spec_ended <= 1'b0;
      end else if (first_step && spec_own) begin
        spec_open  <= !spec_settle;
        spec_index <= spec_power + 2'd1;
        spec_ended <= !spec_settle && current_tlp_end;
      end else if (leave && block_hi_done && merged_tlp_end && spec_open) begin
        // a TLP whose last block was stepped before its end was seen
        spec_ended <= 1'b1;
      end
      if (first_step) begin
        issue_fold       <= fold_high;
        issue_fold_power <= spec_power;
      end
      if (first_step && assembly_ready) begin
        block_fold       <= fold_high;
        block_fold_power <= spec_power;
      end
    end
  end

  // prefix change D (bits M and P) times H^power
  localparam logic [127:0] PREFIX_FLIP = {32'h0090_0000, 96'h0};

  logic [127:0] h_times_8;
  logic [127:0] h_times_11;
  logic [127:0] h_squared_times_8;
  logic [127:0] h_squared_times_11;
  logic [1:0]   fold_power;
  logic         fold_enable;
  logic [127:0] fold_value;
  logic [63:0]  fold_digit;

  ghash_times_power #(.POWER(8)) u_fold_h8 (
    .value  (head_h),
    .result (h_times_8)
  );

  ghash_times_power #(.POWER(11)) u_fold_h11 (
    .value  (head_h),
    .result (h_times_11)
  );

  ghash_times_power #(.POWER(8)) u_fold_hh8 (
    .value  (h_squared),
    .result (h_squared_times_8)
  );

  ghash_times_power #(.POWER(11)) u_fold_hh11 (
    .value  (h_squared),
    .result (h_squared_times_11)
  );

  assign fold_power  = current_low ? issue_fold_power : redo ? block_fold_power : spec_power;
  assign fold_enable = current_low ? issue_fold : redo ? block_fold : fold_high;

  always_comb begin
    case (fold_power)
      2'd0:    fold_value = PREFIX_FLIP;
      2'd1:    fold_value = h_times_8 ^ h_times_11;
      default: fold_value = h_squared_times_8 ^ h_squared_times_11;
    endcase
  end

  assign fold_digit = !fold_enable ? 64'h0 : current_low ? fold_value[63:0] : fold_value[127:64];

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_data     <= ready_valid ? ready_data : merged_data;
      issue_a_length <= ready_valid ? ready_a_length : leaving_a_length;
      issue_c_length <= ready_valid ? ready_c_length : leaving_c_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_low    <= 1'b0;
      issue_first  <= 1'b0;
      issue_two    <= 1'b0;
      issue_second <= 1'b0;
      issue_last   <= 1'b0;
      issue_short  <= 1'b0;
      issue_start  <= 1'b0;
      issue_spec   <= 1'b0;
      issue_tlp_end <= 1'b0;
    end else if (issue_load) begin
      issue_valid  <= !(direct && (block_done || lo_kept));
      issue_low    <= ready_valid ? ready_hi_done : (hi_kept || (direct && step));
      issue_first  <= ready_valid ? ready_first : window_fresh;
      issue_two    <= ready_valid ? ready_two : two_blocks;
      issue_second <= ready_valid ? ready_second : second_due;
      issue_last   <= ready_valid ? ready_last : merged_window_end;
      issue_short  <= ready_valid ? ready_short : leaving_short;
      issue_start  <= ready_valid ? ready_start : merged_start;
      issue_spec   <= ready_valid ? ready_spec : merged_spec;
      issue_tlp_end <= ready_valid ? ready_tlp_end : merged_tlp_end;
    end else if (block_done) begin
      issue_valid <= 1'b0;
    end else if (step && issue_valid) begin
      issue_low <= 1'b1;
    end
  end

  // lengths block product, during the issue of the window's last block
  logic [95:0] mask;

  // the low step never waits for a resolution, so c_step, which steers the
  // narrow multiplier, is kept off the hold logic
  ghash_len_mul u_lengths (
    .clk        (clk),
    .a_step     (step && current_last && !current_low),
    .c_step     (issue_valid && queue_valid && issue_last && issue_low && head_ekj0_valid),
    .a_dw_count (current_a_length),
    .c_dw_count (issue_c_length),
    .hash_key   (head_h),
    .ekj0_top   (head_ekj0),
    .mask       (mask)
  );

  // multiply, reduce and accumulate
  logic [63:0]  multiply_digit;
  logic [127:0] multiply_operand;
  logic         multiply_valid;
  logic         multiply_use_y;
  logic         multiply_high;
  logic         multiply_use_partial;
  logic         multiply_write_y;
  logic         multiply_last;
  logic [127:0] y_value;
  logic [127:0] partial;
  logic [63:0]  y_half;
  logic [63:0]  digit;
  logic [127:0] product;

  // loaded in every cycle, to keep the step decision off these 192 enables;
  // a product that multiply_valid does not mark is never used
  always_ff @(posedge clk) begin
    multiply_digit   <= (current_low ? current_data[63:0] : current_data[127:64]) ^ fold_digit;
    multiply_operand <= current_low ? base_shifted : base;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid       <= 1'b0;
      multiply_use_y       <= 1'b0;
      multiply_high        <= 1'b0;
      multiply_use_partial <= 1'b0;
      multiply_write_y     <= 1'b0;
      multiply_last        <= 1'b0;
    end else begin
      multiply_valid       <= step;
      multiply_use_y       <= !(current_first || current_second);
      multiply_high        <= !current_low;
      multiply_use_partial <= current_low || current_second;
      multiply_write_y     <= current_low ? !current_two : skip;
      multiply_last        <= step && current_low && current_last;
    end
  end

  assign y_half = multiply_high ? y_value[127:64] : y_value[63:0];
  assign digit  = multiply_digit ^ (y_half & {64{multiply_use_y}});

  ghash_mul_digit #(.WIDTH(64)) u_multiply (
    .digit      (digit),
    .operand    (multiply_operand),
    .accumulate (partial & {128{multiply_use_partial}}),
    .result     (product)
  );

  always_ff @(posedge clk) begin
    if (multiply_valid && multiply_write_y) begin
      y_value <= product;
    end
    if (multiply_valid && !multiply_write_y) begin
      partial <= product;
    end
  end

  // the tag is taken from the product of the last step, so the engine's
  // output register is its only register
  assign tag_valid = multiply_last;
  assign tag       = product[127:32] ^ mask;

  assign idle = !head_valid && (block_count == 3'd0) && !ready_valid && !issue_valid &&
                !multiply_valid && (queue_count == 2'd0) &&
                !resolve_ready && !spec_open;

endmodule
