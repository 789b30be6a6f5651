module framer_egress #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        iso_req,
  input  logic        eng_on,
  input  logic        queue_push,
  input  logic [63:0] queue_data,
  input  logic [1:0]  queue_dw_en,
  input  logic        queue_sop,
  input  logic        queue_eop,
  input  logic        queue_ide,
  input  logic        queue_hdr,
  input  logic [1:0]  queue_mac,
  input  logic        queue_abort,
  input  logic        queue_tag,
  input  logic        queue_hold,
  input  logic        resolve_valid,
  input  logic        resolve_m,
  output logic        queue_ready,
  output logic        tag_room,
  output logic [4:0]  backlog,
  input  logic        gh_tag_valid,
  input  logic [95:0] gh_tag,
  output logic        tag_held,
  output logic        fo_valid,
  input  logic        fo_ready,
  output logic [63:0] fo_data,
  output logic        fo_sop,
  output logic        fo_eop,
  output logic [1:0]  fo_dw_en,
  output logic        fo_ide,
  output logic        fo_abort,
  output logic        fo_hdr
);

  localparam int PW = $clog2(DEPTH);
  localparam int EW = 64 + 2 + 1 + 1 + 1 + 1 + 2 + 1 + 1 + 1;

  // beats after the hash port, waiting for the link
  logic [EW-1:0] store [DEPTH];
  logic [PW-1:0] read_pointer;
  logic [PW-1:0] write_pointer;
  logic [PW:0]   count;
  logic [EW-1:0] head;
  logic          pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (PW+1)'(queue_push) - (PW+1)'(pop);
    end
  end

  // a prefix sent before its close decision is held here until the decision
  // sets its M and P bits
  logic [PW-1:0] hold_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_pointer <= '0;
    end else if (queue_push && queue_hold) begin
      hold_pointer <= write_pointer;
    end
  end

  // each entry takes its clock through a gate of its own, so that no bit
  // holds through a mux. the hold flag and the prefix's M and P bits are
  // also written by the decision, so they stay in enabled registers
  logic [EW-1:0] entry;
  logic [2:0]    decided [DEPTH];

  assign entry = {queue_hold, queue_tag, queue_abort, queue_mac, queue_hdr, queue_ide, queue_eop,
                  queue_sop, queue_dw_en, queue_data};

  for (genvar e = 0; e < DEPTH; e++) begin : beat
    logic          beat_clk;
    logic [EW-1:0] value;

    clock_gate gate (
      .clk         (clk),
      .enable      (queue_push && write_pointer == PW'(e)),
      .test_enable (test_mode),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      value <= entry;
    end

    assign store[e] = value;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (resolve_valid && hold_pointer == PW'(e)) begin
        decided[e] <= {1'b0, resolve_m, resolve_m};
      end else if (queue_push && write_pointer == PW'(e)) begin
        decided[e] <= {entry[74], entry[23], entry[20]};
      end
    end
  end

  assign queue_ready = count < (PW+1)'(DEPTH);

  // the decision is forwarded to a held prefix at the head
  always_comb begin
    head = store[read_pointer];
    {head[74], head[23], head[20]} = decided[read_pointer];
    if (resolve_valid && read_pointer == hold_pointer) begin
      head[74] = 1'b0;
      head[23] = resolve_m;
      head[20] = resolve_m;
    end
  end

  logic [63:0] head_data;
  logic [1:0]  head_dw_en;
  logic        head_sop;
  logic        head_eop;
  logic        head_ide;
  logic        head_hdr;
  logic [1:0]  head_mac;
  logic        head_abort;
  logic        head_tag;
  logic        head_hold;

  assign head_data = head[63:0];
  assign head_dw_en = head[65:64];
  assign head_sop = head[66];
  assign head_eop = head[67];
  assign head_ide = head[68];
  assign head_hdr = head[69];
  assign head_mac = head[71:70];
  assign head_abort = head[72];
  assign head_tag = head[73];
  assign head_hold = head[74];

  // tags in window order; none is taken once isolation is requested. a tag
  // already held is kept through power-down, since its tlp completes normally
  logic [95:0] tag_store [2];
  logic [1:0]  tag_count;
  logic        tag_push;
  logic        tag_pop;
  logic [1:0]  owed;
  logic        owed_done;

  assign tag_push = gh_tag_valid && !iso_req && eng_on;
  assign tag_held = tag_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_count <= '0;
      tag_store[0] <= '0;
      tag_store[1] <= '0;
    end else begin
      if (tag_pop) begin
        tag_store[0] <= tag_store[1];
      end
      if (tag_push) begin
        if (tag_pop) begin
          tag_store[tag_count == 2'd2 ? 1 : 0] <= gh_tag;
        end else begin
          tag_store[tag_count[0] ? 1 : 0] <= gh_tag;
        end
      end
      tag_count <= tag_count + 2'(tag_push) - 2'(tag_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed + 2'(queue_push && queue_tag) - 2'(owed_done);
    end
  end

  assign tag_room = owed != 2'd2;

  // mac beats follow the beat that carries the pcrc
  logic [1:0]  mac_left;
  logic        mac_expected;
  logic        mac_high;
  logic        mac_abort;
  logic        mac_tag;
  logic        load;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_sop;
  logic        out_eop;
  logic [1:0]  out_dw_en;
  logic        out_ide;
  logic        out_abort;
  logic        out_hdr;
  logic        tag_ready;
  logic        need_tag;
  logic        entry_abort;
  logic        abort_choice;
  logic        blocked;
  logic [95:0] tag;
  logic [1:0]  held_left;
  logic [1:0]  cut_left;
  logic        cut_owed;
  logic        cut_done;

  assign load = !out_valid || fo_ready;
  // a tag is used in the cycle it arrives, to save a cycle of mac latency
  assign tag_ready = tag_count != 2'd0 || tag_push;
  assign tag = tag_count != 2'd0 ? tag_store[0] : gh_tag;

  // the first beat that carries a mac word picks the tag or the abort
  always_comb begin
    need_tag = 1'b0;
    entry_abort = 1'b0;
    if (mac_left == 2'd2) begin
      need_tag = 1'b1;
      entry_abort = mac_abort;
    end else if (mac_left == 2'd0 && count != '0 && head_mac == 2'd1) begin
      need_tag = 1'b1;
      entry_abort = head_abort;
    end
  end

  assign abort_choice = entry_abort || cut_owed || (iso_req && !tag_ready);
  assign blocked = need_tag && !abort_choice && !tag_ready;
  assign pop = load && mac_left == 2'd0 && count != '0 && !blocked && !head_hold;

  logic        final_mac;
  logic        mac_tag_now;
  logic        mac_abort_now;

  assign mac_tag_now = need_tag ? !abort_choice : mac_tag;
  assign mac_abort_now = need_tag ? abort_choice : mac_abort;
  assign final_mac = load && !blocked && (mac_left == 2'd1);

  // windows owed a tag when isolation is requested: those whose tag is held
  // complete, the rest are cut. both counts are taken while iso_req is high and
  // then only count down, so the cut stands however late egress reaches them
  // and whatever tags come once the engine is on again
  assign cut_owed = held_left == 2'd0 && cut_left != 2'd0;
  assign cut_done = final_mac && mac_expected && mac_abort_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_left <= '0;
      cut_left <= '0;
    end else if (iso_req) begin
      held_left <= tag_count - 2'(tag_pop);
      cut_left <= owed - 2'(owed_done) - tag_count + 2'(tag_pop);
    end else begin
      if (tag_pop && held_left != 2'd0) begin
        held_left <= held_left - 2'd1;
      end
      if (cut_done && cut_left != 2'd0) begin
        cut_left <= cut_left - 2'd1;
      end
    end
  end

  // a beat with the first mac word that finds the register empty is shown
  // straight from the tag, and when egress takes it the last mac beat is
  // loaded behind it; this saves a cycle of mac latency
  logic        show;
  logic        fast;
  logic [63:0] show_data;

  assign show = !out_valid && need_tag && !abort_choice && tag_ready && (mac_left == 2'd2 || !head_hold);
  assign fast = show && fo_ready;
  assign show_data = mac_left == 2'd2 ? {tag[63:32], tag[95:64]} : {tag[95:64], head_data[31:0]};

  assign tag_pop = (final_mac && mac_tag_now) || fast;
  assign owed_done = (final_mac && mac_expected) || (fast && (mac_left == 2'd2 ? mac_expected : head_tag));

  assign fo_valid = out_valid || show;
  assign fo_data = show ? show_data : out_data;
  assign fo_sop = show ? (mac_left == 2'd0 && head_sop) : out_sop;
  assign fo_eop = !show && out_eop;
  assign fo_dw_en = show ? (mac_left == 2'd2 ? 2'b11 : head_dw_en) : out_dw_en;
  assign fo_ide = show ? (mac_left == 2'd0 && head_ide && head_sop) : out_ide;
  assign fo_abort = !show && out_abort;
  assign fo_hdr = show ? (mac_left == 2'd2 || head_hdr) : out_hdr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_dw_en <= '0;
      out_ide <= 1'b0;
      out_abort <= 1'b0;
      out_hdr <= 1'b0;
      mac_left <= '0;
      mac_high <= 1'b0;
      mac_abort <= 1'b0;
      mac_tag <= 1'b0;
      mac_expected <= 1'b0;
    end else if (load) begin
      if (fast) begin
        out_valid <= 1'b1;
        out_sop <= 1'b0;
        out_ide <= 1'b0;
        out_hdr <= 1'b1;
        out_eop <= 1'b1;
        out_abort <= 1'b0;
        mac_left <= 2'd0;
        mac_tag <= 1'b1;
        mac_abort <= 1'b0;
        if (mac_left == 2'd2 && mac_high) begin
          out_data <= {32'd0, tag[31:0]};
          out_dw_en <= 2'b01;
        end else begin
          out_data <= {tag[31:0], tag[63:32]};
          out_dw_en <= 2'b11;
        end
        if (mac_left == 2'd0) begin
          mac_expected <= head_tag;
        end
      end else if (mac_left != 2'd0 && !blocked) begin
        out_valid <= 1'b1;
        out_sop <= 1'b0;
        out_ide <= 1'b0;
        out_hdr <= 1'b1;
        mac_left <= mac_left - 2'd1;
        mac_tag <= mac_tag_now;
        mac_abort <= mac_abort_now;
        if (mac_left == 2'd2) begin
          out_data <= mac_tag_now ? {tag[63:32], tag[95:64]} : 64'd0;
          out_dw_en <= 2'b11;
          out_eop <= 1'b0;
          out_abort <= 1'b0;
        end else begin
          if (mac_high) begin
            out_data <= mac_tag_now ? {32'd0, tag[31:0]} : 64'd0;
            out_dw_en <= 2'b01;
          end else begin
            out_data <= mac_tag_now ? {tag[31:0], tag[63:32]} : 64'd0;
            out_dw_en <= 2'b11;
          end
          out_eop <= 1'b1;
          out_abort <= mac_abort_now;
        end
      end else if (pop) begin
        out_valid <= 1'b1;
        out_sop <= head_sop;
        out_eop <= head_eop;
        out_dw_en <= head_dw_en;
        out_ide <= head_ide && head_sop;
        out_hdr <= head_hdr;
        out_abort <= head_eop && head_abort;
        out_data <= head_data;
        if (head_mac == 2'd1) begin
          out_data <= {mac_tag_now ? tag[95:64] : 32'd0, head_data[31:0]};
        end
        mac_left <= head_mac;
        mac_high <= head_mac == 2'd2;
        mac_abort <= head_mac == 2'd1 ? abort_choice : head_abort;
        mac_tag <= head_mac == 2'd1 ? !abort_choice : 1'b0;
        mac_expected <= head_tag;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  assign backlog = 5'(count) + 5'(out_valid) + 5'(mac_left);

endmodule
