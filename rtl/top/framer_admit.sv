module framer_admit #(
  parameter int BACKLOG_BAND = 6,
  parameter int START_LEAD = 0,
  parameter int UNCACHED_LEAD = 5,
  parameter int PAST_LEAD = 5,
  parameter int BUFFER_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tl_valid,
  output logic        tl_ready,
  input  logic [63:0] tl_data,
  input  logic        tl_sop,
  input  logic        tl_eop,
  input  logic [1:0]  tl_dw_en,
  input  logic [1:0]  tl_stream,
  input  logic [1:0]  tl_substream,
  input  logic        tl_ide,
  input  logic [3:0]  cfg_stream_en,
  input  logic [11:0] cfg_window_n,
  input  logic [11:0] cfg_active_set,
  input  logic [23:0] key_valid,
  input  logic [23:0] count_valid,
  input  logic [23:0] exhausted,
  input  logic        eng_on,
  input  logic        iso_req,
  input  logic [11:0] open_ready,
  input  logic        command_pending,
  input  logic [4:0]  command_target,
  input  logic        key_load,
  input  logic [4:0]  key_slot,
  input  logic        window_open,
  input  logic [3:0]  buffer_count,
  input  logic [4:0]  backlog,
  input  logic [9:0]  eg_backlog,
  input  logic        decide_valid,
  input  logic        decide_m,
  input  logic [1:0]  ks_take,
  output logic        buffer_push,
  output logic [76:0] buffer_entry,
  output logic        start_request,
  output logic [3:0]  start_sub,
  output logic [4:0]  start_slot,
  output logic [13:0] start_need,
  output logic        start_close,
  output logic        add_valid,
  output logic [13:0] add_need,
  output logic        add_close,
  output logic        abandon,
  output logic        withdraw,
  output logic        successor_ok,
  output logic        successor_current,
  output logic        drop_tag,
  output logic        drop_state,
  output logic        drop_power,
  output logic        cut_valid,
  output logic [4:0]  window_slot
);

  typedef enum logic [2:0] {
    KIND_BYPASS,
    KIND_OPEN,
    KIND_CONT,
    KIND_DROP_TAG,
    KIND_DROP_POWER,
    KIND_DROP_STATE
  } kind_t;

  kind_t       kind;
  kind_t       accept_kind;
  logic        accept_set;
  logic        accept_long;
  logic        in_packet;
  logic        dropping;
  logic        started;
  logic [2:0]  started_age;
  logic        cont_pending;
  logic        pending_decision;
  logic [1:0]  window_stream;
  logic [1:0]  window_substream;
  logic        window_set;
  logic [2:0]  window_limit;
  logic [3:0]  window_count;

  logic        accepted;
  logic        presented;
  logic [3:0]  sub;
  logic        substream_ok;
  logic        set_now;
  logic [4:0]  slot_now;
  logic        hdr4;
  logic [10:0] payload;
  logic        long_tlp;
  logic        power_off;
  logic        state_bad;
  logic        match;
  logic        cut_now;
  logic        withdraw_now;
  logic        throttle_ok;
  logic        buffer_room;
  logic        admit;
  logic        accepting_drop;
  logic        next_in_packet;
  logic        next_dropping;
  logic [11:0] backlog_total;

  assign accepted = tl_valid && tl_ready;
  assign power_off = iso_req || !eng_on;

  // first-beat decode, registered while the beat is held at the port
  logic        view_valid;
  logic        view_current;
  logic        view_ide;
  logic [1:0]  view_stream;
  logic [1:0]  view_substream;
  logic        view_hdr4;
  logic [10:0] view_payload;
  logic [3:0]  view_sub;
  logic        view_set;
  logic [10:0] port_payload;
  logic [3:0]  port_sub;

  assign port_payload = !tl_data[30] ? 11'd0 : (tl_data[9:0] == 10'd0 ? 11'd1024 : {1'b0, tl_data[9:0]});
  assign port_sub = {1'b0, tl_stream, 1'b0} + {2'b0, tl_stream} + {2'b0, tl_substream};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_valid <= 1'b0;
      view_current <= 1'b0;
      view_ide <= 1'b0;
      view_stream <= '0;
      view_substream <= '0;
      view_hdr4 <= 1'b0;
      view_payload <= '0;
      view_sub <= '0;
      view_set <= 1'b0;
    end else begin
      view_valid <= tl_valid && !in_packet && !accepted;
      view_current <= !in_packet && !accepted;
      view_ide <= tl_ide;
      view_stream <= tl_stream;
      view_substream <= tl_substream;
      view_hdr4 <= tl_data[29];
      view_payload <= port_payload;
      view_sub <= port_sub;
      view_set <= tl_substream != 2'd3 && cfg_active_set[port_sub];
    end
  end

  // a beat that is presented stays on the port until it is accepted
  assign presented = view_valid && !tl_ready;
  assign substream_ok = view_substream != 2'd3;
  assign sub = view_sub;
  assign set_now = view_set;
  assign slot_now = {sub, set_now};
  assign hdr4 = view_hdr4;
  assign payload = view_payload;
  assign long_tlp = payload > (hdr4 ? 11'd4 : 11'd5);
  // once its window has started, a held first beat is committed to that window
  // as a joined successor is, since the engine already holds the window's
  // keystream and GHASH entry. a register write can then no longer drop it
  assign state_bad = !started && (!substream_ok || !cfg_stream_en[view_stream] || !key_valid[slot_now]
                  || !count_valid[slot_now] || exhausted[slot_now]);
  assign match = view_ide && view_stream == window_stream && view_substream == window_substream;

  always_comb begin
    if (!view_ide) begin
      kind = KIND_BYPASS;
    end else if (!substream_ok) begin
      kind = KIND_DROP_TAG;
    end else if (power_off) begin
      kind = KIND_DROP_POWER;
    end else if (cont_pending && match) begin
      kind = KIND_CONT;
    end else if (state_bad) begin
      kind = KIND_DROP_STATE;
    end else begin
      kind = KIND_OPEN;
    end
  end

  // a window that isolation finds open, or whose successor vanished, is cut
  assign cut_now = cont_pending && (power_off || (presented && !match));
  assign cut_valid = cut_now;

  // isolation before a started window admits its first beat drops that TLP,
  // so the window is withdrawn instead of cut and its counter value is returned
  assign withdraw_now = started && power_off;
  assign withdraw = withdraw_now;
  assign abandon = cut_now || withdraw_now;

  assign backlog_total = {8'b0, buffer_count} + {7'b0, backlog} + {2'b0, eg_backlog};
  assign throttle_ok = backlog_total <= 12'(BACKLOG_BAND);
  // counted as if a beat arrived this cycle, to keep the port off this path
  assign buffer_room = buffer_count <= 4'(BUFFER_DEPTH - 2);

  // window start for an opening first beat, ahead of its admission
  assign start_request = presented && !pending_decision && !abandon && kind == KIND_OPEN
                      && !started && open_ready[sub] && !window_open
                      && !(command_pending && command_target == slot_now);
  assign start_sub = sub;
  assign start_slot = slot_now;
  assign start_need = 14'(payload) + 14'd1;
  assign start_close = long_tlp;

  // the engine keeps H of the last two slots started and reads any other
  // slot's H and E_K(J0) from banks that round-key reloads can hold for
  // several cycles, so such a window starts UNCACHED_LEAD cycles ahead of its
  // first beat, and its first takes get ahead as well. this copy of the
  // engine's choice only moves the first beat and never affects the output
  logic [4:0] recent_slot [2];
  logic [1:0] recent_valid;
  logic       recent_newer;
  logic       recent_hit;
  logic       recent_way;
  logic       started_uncached;
  logic       uncached;

  always_comb begin
    recent_hit = 1'b0;
    recent_way = 1'b0;
    for (int way = 0; way < 2; way++) begin
      if (recent_valid[way] && recent_slot[way] == slot_now) begin
        recent_hit = 1'b1;
        recent_way = 1'(way);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_slot[0] <= '0;
      recent_slot[1] <= '0;
      recent_valid <= '0;
      recent_newer <= 1'b0;
      started_uncached <= 1'b0;
    end else begin
      if (start_request) begin
        started_uncached <= !recent_hit;
        if (recent_hit) begin
          recent_newer <= recent_way;
        end else begin
          recent_slot[!recent_newer] <= slot_now;
          recent_valid[!recent_newer] <= 1'b1;
          recent_newer <= !recent_newer;
        end
      end
      for (int way = 0; way < 2; way++) begin
        if ((key_load && recent_slot[way] == key_slot) || !eng_on) begin
          recent_valid[way] <= 1'b0;
        end
      end
    end
  end

  // an opening beat may be admitted in the cycle of its start request
  logic [2:0] open_age;
  logic [2:0] open_lead;
  logic       past_opening;

  assign open_age = start_request ? 3'd0 : started_age;
  assign uncached = start_request ? !recent_hit : started_uncached;

  // a long TLP whose PCRC falls in the first three blocks past the opening
  // ends soon after its opening words run out. blocks granted before the
  // start can hold all four ring entries and delay those blocks by up to 9
  // cycles, so its first beat is admitted PAST_LEAD cycles after the start
  assign past_opening = payload >= 11'd32 && payload <= 11'd43;

  always_comb begin
    open_lead = uncached ? 3'(UNCACHED_LEAD) : 3'(START_LEAD);
    if (past_opening && open_lead < 3'(PAST_LEAD)) begin
      open_lead = 3'(PAST_LEAD);
    end
  end

  always_comb begin
    admit = 1'b0;
    if (presented && !pending_decision && !abandon) begin
      case (kind)
        KIND_BYPASS: admit = throttle_ok && buffer_room;
        KIND_CONT: admit = throttle_ok && buffer_room;
        KIND_OPEN: admit = (started || start_request) && open_age >= open_lead
                        && throttle_ok && buffer_room;
        default: admit = 1'b1;
      endcase
    end
  end

  assign add_valid = admit && kind == KIND_CONT;
  assign add_need = 14'(payload);
  assign add_close = long_tlp;

  // the successor test of a short window member, valid once the view shows
  // the beat after its end beat
  assign successor_current = view_current;
  assign successor_ok = presented && view_ide && substream_ok
                     && view_stream == window_stream && view_substream == window_substream
                     && cfg_active_set[sub] == window_set && cfg_stream_en[view_stream]
                     && !power_off && window_count <= {1'b0, window_limit};

  // keystream credit. a later beat of an encrypted TLP is accepted only
  // when the keystream DWs of its payload have been taken from the engine,
  // so that an accepted beat is encrypted without waiting. the end beat of a
  // long TLP, which always closes its window, also needs the PCRC's DW. a
  // short TLP's PCRC follows its close decision, which the format unit waits
  // for in any case, so its end beat needs only its payload DWs. the credit
  // counts the DWs taken in the window less those of the beats accepted; a
  // short TLP that closes leaves its PCRC's DW over, which the next window's
  // start clears
  logic [5:0]  ks_credit;
  logic [10:0] tlp_next_dw;
  logic [10:0] tlp_dws;
  logic [2:0]  tlp_header;
  logic        tlp_encrypted;
  logic        tlp_long;
  logic [5:0]  beat_need;
  logic [5:0]  beat_used;
  logic [5:0]  next_need;
  logic [5:0]  credit_next;
  logic [10:0] index_next;
  logic        keystream_ok;

  function automatic logic [1:0] payload_dws(input logic [10:0] index, input logic [2:0] header,
                                             input logic [10:0] dws);
    payload_dws = 2'(index >= 11'(header) && index < dws) + 2'(index + 11'd1 >= 11'(header) && index + 11'd1 < dws);
  endfunction

  // a first beat holds header DWs only, so only later beats are counted
  assign beat_used = (accepted && !tl_sop && tlp_encrypted)
                   ? 6'(payload_dws(tlp_next_dw, tlp_header, tlp_dws)) + 6'(tlp_long && tlp_next_dw + 11'd2 >= tlp_dws)
                   : 6'd0;
  assign credit_next = (start_request || abandon || power_off) ? 6'd0 : ks_credit + 6'(ks_take[0]) + 6'(ks_take[1]) - beat_used;
  assign index_next  = accepted ? (tl_sop ? 11'd2 : tlp_next_dw + 11'd2) : tlp_next_dw;
  assign next_need   = 6'(payload_dws(index_next, accepted && tl_sop ? (hdr4 ? 3'd4 : 3'd3) : tlp_header,
                                      accepted && tl_sop ? 11'(payload) + (hdr4 ? 11'd4 : 11'd3) : tlp_dws))
                     + 6'((accepted && tl_sop ? accept_long : tlp_long)
                          && index_next + 11'd2 >= (accepted && tl_sop ? 11'(payload) + (hdr4 ? 11'd4 : 11'd3) : tlp_dws));
  // no more takes come once the keystream window has closed or the engine
  // is isolated, and the format unit then ends the TLP on its own
  assign keystream_ok = power_off || !window_open
                     || !(accepted && tl_sop ? (accept_kind == KIND_OPEN || accept_kind == KIND_CONT) : tlp_encrypted)
                     || credit_next >= next_need;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ks_credit     <= '0;
      tlp_next_dw   <= '0;
      tlp_dws       <= '0;
      tlp_header    <= '0;
      tlp_encrypted <= 1'b0;
      tlp_long      <= 1'b0;
    end else begin
      ks_credit   <= credit_next;
      tlp_next_dw <= index_next;
      if (accepted && tl_sop) begin
        tlp_dws       <= 11'(payload) + (hdr4 ? 11'd4 : 11'd3);
        tlp_header    <= hdr4 ? 3'd4 : 3'd3;
        tlp_encrypted <= accept_kind == KIND_OPEN || accept_kind == KIND_CONT;
        tlp_long      <= accept_long;
      end
    end
  end

  // ingress framing
  assign accepting_drop = tl_sop ? accept_kind >= KIND_DROP_TAG : dropping;
  assign next_in_packet = accepted ? !tl_eop : in_packet;
  assign next_dropping = accepted ? accepting_drop : dropping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tl_ready <= 1'b0;
      in_packet <= 1'b0;
      dropping <= 1'b0;
      accept_kind <= KIND_BYPASS;
      accept_set <= 1'b0;
      accept_long <= 1'b0;
    end else begin
      in_packet <= next_in_packet;
      dropping <= next_dropping;
      if (next_in_packet) begin
        tl_ready <= next_dropping || (buffer_room && keystream_ok);
      end else begin
        tl_ready <= admit;
      end
      if (admit) begin
        accept_kind <= kind;
        accept_set <= kind == KIND_CONT || started ? window_set : set_now;
        accept_long <= long_tlp;
      end
    end
  end

  assign buffer_push = accepted && !accepting_drop;
  assign buffer_entry = {accept_set,
                         tl_substream,
                         tl_stream,
                         tl_data[29],
                         accept_kind == KIND_CONT,
                         accept_long,
                         accept_kind == KIND_OPEN || accept_kind == KIND_CONT,
                         tl_dw_en,
                         tl_eop,
                         tl_sop,
                         tl_data};

  assign drop_tag = accepted && tl_sop && accept_kind == KIND_DROP_TAG;
  assign drop_power = accepted && tl_sop && accept_kind == KIND_DROP_POWER;
  assign drop_state = accepted && tl_sop && accept_kind == KIND_DROP_STATE;

  // window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      started_age <= '0;
      cont_pending <= 1'b0;
      pending_decision <= 1'b0;
      window_stream <= '0;
      window_substream <= '0;
      window_set <= 1'b0;
      window_slot <= '0;
      window_limit <= '0;
      window_count <= '0;
    end else begin
      if (started_age != 3'd7) begin
        started_age <= started_age + 3'd1;
      end
      if (start_request) begin
        started <= 1'b1;
        started_age <= 3'd1;
        window_stream <= view_stream;
        window_substream <= view_substream;
        window_set <= set_now;
        window_slot <= slot_now;
        window_limit <= cfg_window_n[3*view_stream +: 3];
        window_count <= 4'd1;
      end
      if (abandon) begin
        started <= 1'b0;
        cont_pending <= 1'b0;
      end else if (admit && kind == KIND_OPEN) begin
        started <= 1'b0;
      end else if (admit && kind == KIND_CONT) begin
        cont_pending <= 1'b0;
        window_count <= window_count + 4'd1;
      end
      if (admit && (kind == KIND_OPEN || kind == KIND_CONT) && !long_tlp) begin
        pending_decision <= 1'b1;
      end else if (decide_valid) begin
        pending_decision <= 1'b0;
        if (!decide_m && !power_off) begin
          cont_pending <= 1'b1;
        end
      end
    end
  end

endmodule
