module framer_format (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [76:0]  head,
  input  logic [3:0]   present,
  input  logic [3:0]   end_flags,
  output logic         buffer_pop,
  input  logic         iso_req,
  input  logic         tlp_enter,
  input  logic         successor_ok,
  input  logic         successor_current,
  output logic         decide_valid,
  output logic         decide_m,
  input  logic [31:0]  cfg_stream_id,
  input  logic [1:0]   available,
  input  logic [31:0]  stream_first,
  input  logic [31:0]  stream_second,
  input  logic         starved,
  output logic [1:0]   consume,
  input  logic         gh_afull,
  output logic         gh_valid,
  output logic [63:0]  gh_data,
  output logic [1:0]   gh_dw_en,
  output logic [1:0]   gh_ciph,
  output logic         gh_tlp_end,
  output logic         gh_win_end,
  output logic         gh_spec,
  output logic         gh_resolve,
  output logic         gh_close,
  input  logic         queue_ready,
  input  logic         tag_room,
  output logic         queue_push,
  output logic [63:0]  queue_data,
  output logic [1:0]   queue_dw_en,
  output logic         queue_sop,
  output logic         queue_eop,
  output logic         queue_ide,
  output logic         queue_hdr,
  output logic [1:0]   queue_mac,
  output logic         queue_abort,
  output logic         queue_hold,
  output logic         resolve_valid,
  output logic         resolve_m,
  output logic         queue_tag
);

  localparam logic [1:0] EXTRA_NONE = 2'd0;
  localparam logic [1:0] EXTRA_LAST = 2'd1;
  localparam logic [1:0] EXTRA_PCRC_LOW = 2'd3;

  logic [63:0] head_data;
  logic        head_sop;
  logic        head_eop;
  logic [1:0]  head_dw_en;
  logic        head_ide;
  logic        head_long;
  logic        head_cont;
  logic        head_hdr4;
  logic [1:0]  head_stream;
  logic [1:0]  head_substream;
  logic        head_set;

  assign head_data = head[63:0];
  assign head_sop = present[0] && head[64];
  assign head_eop = head[65];
  assign head_dw_en = head[67:66];
  assign head_ide = head[68];
  assign head_long = head[69];
  assign head_cont = head[70];
  assign head_hdr4 = head[71];
  assign head_stream = head[73:72];
  assign head_substream = head[75:74];
  assign head_set = head[76];

  // state of the packet in progress
  logic        tlp_ide;
  logic        tlp_m;
  logic        tlp_hdr4;
  logic [1:0]  tlp_stream;
  logic [1:0]  tlp_substream;
  logic        tlp_set;
  logic [10:0] tlp_index;
  logic [31:0] carry;
  logic        carry_payload;
  logic [1:0]  extra;
  logic        zero;
  logic [31:0] crc;
  logic        decided;
  logic        decided_m;
  logic        spec_pending;
  logic        afull_seen;

  logic        cur_ide;
  logic        cur_hdr4;
  logic [1:0]  cur_stream;
  logic [1:0]  cur_substream;
  logic        cur_set;
  logic [10:0] cur_index;
  logic [2:0]  header_dw;
  logic [7:0]  stream_id;

  assign cur_ide = head_sop && extra == EXTRA_NONE ? head_ide : tlp_ide;
  assign cur_hdr4 = head_sop && extra == EXTRA_NONE ? head_hdr4 : tlp_hdr4;
  assign cur_stream = head_sop && extra == EXTRA_NONE ? head_stream : tlp_stream;
  assign cur_substream = head_sop && extra == EXTRA_NONE ? head_substream : tlp_substream;
  assign cur_set = head_sop && extra == EXTRA_NONE ? head_set : tlp_set;
  assign cur_index = head_sop && extra == EXTRA_NONE ? 11'd0 : tlp_index;
  assign header_dw = cur_hdr4 ? 3'd4 : 3'd3;
  assign stream_id = cfg_stream_id[8*cur_stream +: 8];

  // encrypted tlps taken before iso_req is seen and not yet ended here are cut.
  // their count is taken while iso_req is high and then only counts down, so
  // they are sent as cut however late their beats come, also once the engine
  // is on again
  logic [3:0] tlp_pending;
  logic [3:0] cut_tlps;
  logic       tlp_end;
  logic       cutting;

  assign cutting = iso_req || cut_tlps != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tlp_pending <= '0;
      cut_tlps <= '0;
    end else begin
      tlp_pending <= tlp_pending + 4'(tlp_enter) - 4'(tlp_end);
      if (iso_req) begin
        cut_tlps <= tlp_pending + 4'(tlp_enter) - 4'(tlp_end);
      end else if (tlp_end && cut_tlps != 4'd0) begin
        cut_tlps <= cut_tlps - 4'd1;
      end
    end
  end

  // closing decision of a short packet waits for its end beat. a packet that
  // can't be decided at its first beat goes on with M clear in the hash
  // copy of its prefix. a full end beat goes on too, and only the beat after
  // it, which holds the PCRC if the packet closes, waits for the decision
  logic short_undecided;
  logic end_seen;
  logic too_long;
  logic can_decide;
  logic m_fresh;
  logic m_now;
  logic spec_now;
  logic m_current;
  logic end_sent;

  assign short_undecided = head_sop && head_ide && !head_long && !decided;
  assign end_seen = |end_flags;
  assign too_long = present[3] && !end_seen;
  assign can_decide = ((end_seen || end_sent) && successor_current) || too_long || cutting;
  assign m_fresh = too_long || cutting || !successor_ok;
  assign decide_valid = (short_undecided || spec_pending) && can_decide;
  assign decide_m = m_fresh;
  assign spec_now = short_undecided && !can_decide && !head_eop;
  assign m_now = head_long ? 1'b1 : (decided ? decided_m : (m_fresh && can_decide));
  assign m_current = spec_pending ? m_fresh : tlp_m;

  // beat assembly
  logic        from_extra;
  logic        from_head;
  logic        zero_mode;
  logic [31:0] lane_value [2];
  logic [1:0]  lane_valid;
  logic [1:0]  lane_header;
  logic [1:0]  lane_payload;
  logic [1:0]  lane_pcrc;
  logic [1:0]  lane_mac;
  logic        beat_sop;
  logic        beat_eop;
  logic        beat_m;
  logic [1:0]  next_extra;
  logic        beat_final;
  logic        beat_pcrc;
  logic        next_carry_payload;
  logic [31:0] prefix;

  assign from_extra = extra != EXTRA_NONE;
  assign from_head = !from_extra && present[0];
  assign beat_m = from_head && head_sop ? m_now : m_current;
  assign prefix = {8'h92, beat_m, cur_set, 1'b0, beat_m, 2'b00, cur_substream, stream_id, 8'h00};

  always_comb begin
    lane_value[0] = '0;
    lane_value[1] = '0;
    lane_valid = 2'b00;
    lane_header = 2'b00;
    lane_payload = 2'b00;
    lane_pcrc = 2'b00;
    lane_mac = 2'b00;
    beat_sop = 1'b0;
    beat_eop = 1'b0;
    next_extra = EXTRA_NONE;
    next_carry_payload = carry_payload;
    beat_final = 1'b0;
    beat_pcrc = 1'b0;
    if (from_extra) begin
      lane_value[0] = carry;
      lane_valid = 2'b01;
      lane_header[0] = !carry_payload;
      lane_payload[0] = carry_payload;
      if (extra == EXTRA_PCRC_LOW) begin
        lane_valid = 2'b11;
        lane_header = 2'b00;
        lane_payload = 2'b00;
        lane_pcrc = 2'b01;
        lane_mac = 2'b10;
        beat_pcrc = 1'b1;
      end else if (m_current) begin
        lane_valid = 2'b11;
        lane_pcrc = 2'b10;
        beat_pcrc = 1'b1;
      end else begin
        beat_eop = 1'b1;
        beat_final = 1'b1;
      end
    end else if (cur_ide) begin
      beat_sop = head_sop;
      lane_value[0] = head_sop ? prefix : carry;
      lane_value[1] = head_data[31:0];
      lane_valid = 2'b11;
      lane_header[0] = head_sop || !carry_payload;
      lane_payload[0] = !head_sop && carry_payload;
      lane_header[1] = cur_index < 11'(header_dw);
      lane_payload[1] = cur_index >= 11'(header_dw);
      next_carry_payload = cur_index + 11'd1 >= 11'(header_dw);
      if (head_eop) begin
        if (head_dw_en[1]) begin
          next_extra = EXTRA_LAST;
        end else if (beat_m) begin
          next_extra = EXTRA_PCRC_LOW;
        end else begin
          beat_eop = 1'b1;
          beat_final = 1'b1;
        end
      end
    end else begin
      beat_sop = head_sop;
      beat_eop = head_eop;
      lane_value[0] = head_data[31:0];
      lane_value[1] = head_data[63:32];
      lane_valid = head_dw_en;
      lane_header[0] = cur_index < 11'(header_dw);
      lane_header[1] = cur_index + 11'd1 < 11'(header_dw);
    end
  end

  // pcrc over the window's plaintext payload
  logic [31:0] crc_base;
  logic [31:0] crc_mid;
  logic [31:0] crc_next;
  logic [31:0] crc_final;
  logic [31:0] pcrc;

  logic        crc_init;

  assign crc_init = from_head && head_sop && head_ide && !head_cont;
  assign crc_base = crc_init ? 32'hFFFF_FFFF : crc;

  framer_crc u_crc (
    .crc_state(crc),
    .crc_init(crc_init),
    .data({lane_value[1], carry}),
    .lane_en(lane_payload),
    .crc_mid(crc_mid),
    .crc_out(crc_next)
  );

  assign crc_final = lane_pcrc[1] ? ~crc_mid : ~crc_base;
  assign pcrc = {crc_final[7:0], crc_final[15:8], crc_final[23:16], crc_final[31:24]};

  // keystream words in lane order
  logic [1:0]  lane_cipher;
  logic [1:0]  need;
  logic        starving;
  logic [31:0] key_word [2];

  assign lane_cipher = (lane_payload | lane_pcrc) & {2{cur_ide}};
  assign need = {1'b0, lane_cipher[0]} + {1'b0, lane_cipher[1]};
  assign starving = need > available && starved;
  assign zero_mode = cur_ide && (cutting || starving || (zero && !(from_head && head_sop)));
  assign key_word[0] = stream_first;
  assign key_word[1] = lane_cipher[0] ? stream_second : stream_first;

  logic [31:0] out_lane [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      out_lane[l] = lane_pcrc[l] ? pcrc : lane_value[l];
      if (lane_cipher[l]) begin
        out_lane[l] = zero_mode ? 32'd0 : out_lane[l] ^ key_word[l];
      end
      if (lane_mac[l]) begin
        out_lane[l] = 32'd0;
      end
    end
  end

  // stalls
  logic hash_lanes;
  logic stall;
  logic go;

  assign hash_lanes = cur_ide && !zero_mode;
  assign stall = !queue_ready
              || (hash_lanes && afull_seen)
              || (cur_ide && !zero_mode && need > available)
              || (beat_pcrc && !zero_mode && !tag_room)
              || (from_head && short_undecided && !can_decide && head_eop)
              || (from_head && !head_sop && head_eop && !head_dw_en[1] && spec_pending && !can_decide)
              || (from_extra && extra == EXTRA_LAST && spec_pending && !can_decide);
  assign go = (from_extra || from_head) && !stall;

  assign buffer_pop = go && from_head;
  assign tlp_end = go && cur_ide && (beat_final || beat_pcrc);
  assign consume = go && !zero_mode ? need : 2'd0;

  // queue entry
  logic abort_now;

  assign abort_now = zero_mode || (zero && !(from_head && head_sop));
  assign queue_push = go;
  assign queue_data = {out_lane[1], out_lane[0]};
  assign queue_dw_en = lane_valid;
  assign queue_sop = beat_sop;
  assign queue_eop = beat_eop;
  assign queue_ide = cur_ide;
  assign queue_hdr = |(lane_header | lane_pcrc | lane_mac);
  assign queue_mac = extra == EXTRA_PCRC_LOW ? 2'd1 : (beat_pcrc ? 2'd2 : 2'd0);
  assign queue_abort = cur_ide && abort_now && (beat_final || beat_pcrc);
  assign queue_tag = beat_pcrc && !abort_now;
  assign queue_hold = from_head && spec_now;
  assign resolve_valid = spec_pending && can_decide;
  assign resolve_m = m_fresh;

  // state update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tlp_ide <= 1'b0;
      tlp_m <= 1'b0;
      tlp_hdr4 <= 1'b0;
      tlp_stream <= '0;
      tlp_substream <= '0;
      tlp_set <= 1'b0;
      tlp_index <= '0;
      carry <= '0;
      carry_payload <= 1'b0;
      extra <= EXTRA_NONE;
      zero <= 1'b0;
      crc <= '0;
      decided <= 1'b0;
      decided_m <= 1'b0;
      spec_pending <= 1'b0;
      end_sent <= 1'b0;
      afull_seen <= 1'b0;
    end else begin
      afull_seen <= gh_afull && !iso_req;
      if (decide_valid && short_undecided) begin
        decided <= 1'b1;
        decided_m <= m_fresh;
      end
      if (spec_pending && can_decide) begin
        spec_pending <= 1'b0;
        end_sent <= 1'b0;
        tlp_m <= m_fresh;
      end else if (go && from_head && head_eop && spec_pending) begin
        end_sent <= 1'b1;
      end
      if (go) begin
        crc <= crc_next;
        if (from_extra) begin
          extra <= EXTRA_NONE;
          zero <= 1'b0;
        end else begin
          if (head_sop) begin
            decided <= 1'b0;
            spec_pending <= spec_now;
            tlp_ide <= head_ide;
            tlp_m <= m_now;
            tlp_hdr4 <= head_hdr4;
            tlp_stream <= head_stream;
            tlp_substream <= head_substream;
            tlp_set <= head_set;
          end
          tlp_index <= cur_index + 11'd2;
          carry <= head_data[63:32];
          carry_payload <= next_carry_payload;
          extra <= next_extra;
          zero <= cur_ide && abort_now && (!head_eop || next_extra != EXTRA_NONE);
        end
      end
    end
  end

  // engine hash port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gh_valid <= 1'b0;
      gh_data <= '0;
      gh_dw_en <= '0;
      gh_ciph <= '0;
      gh_tlp_end <= 1'b0;
      gh_win_end <= 1'b0;
      gh_spec <= 1'b0;
      gh_resolve <= 1'b0;
      gh_close <= 1'b0;
    end else begin
      gh_valid <= go && hash_lanes;
      gh_spec <= go && hash_lanes && from_head && spec_now;
      gh_resolve <= resolve_valid && !cutting;
      gh_close <= resolve_valid && m_fresh && !cutting;
      if (go && hash_lanes) begin
        gh_data <= queue_data;
        gh_dw_en <= lane_valid & ~lane_mac;
        gh_ciph <= lane_cipher;
        gh_tlp_end <= beat_final || beat_pcrc;
        gh_win_end <= beat_pcrc;
      end
    end
  end

endmodule
