module ide_framer #(
  parameter int BACKLOG_BAND = 6,
  parameter int START_LEAD = 0,
  parameter int TAKE_DELAY = 1
) (
  input  logic         tx_clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         tl_valid,
  output logic         tl_ready,
  input  logic [63:0]  tl_data,
  input  logic         tl_sop,
  input  logic         tl_eop,
  input  logic [1:0]   tl_dw_en,
  input  logic [1:0]   tl_stream,
  input  logic [1:0]   tl_substream,
  input  logic         tl_ide,

  output logic         key_load,
  output logic [4:0]   key_slot,
  input  logic         key_busy,
  output logic         ks_prep,
  output logic         ks_start,
  output logic [3:0]   ks_sub,
  output logic [4:0]   ks_slot,
  output logic [95:0]  ks_iv,
  output logic [1:0]   ks_take,
  output logic         ks_end,
  input  logic [63:0]  ks_data,
  input  logic [3:0]   ks_avail,
  input  logic [11:0]  ks_open_ready,
  output logic         gh_valid,
  output logic [63:0]  gh_data,
  output logic [1:0]   gh_dw_en,
  output logic [1:0]   gh_ciph,
  output logic         gh_tlp_end,
  output logic         gh_win_end,
  output logic         gh_spec,
  output logic         gh_resolve,
  output logic         gh_close,
  input  logic         gh_afull,
  input  logic         gh_tag_valid,
  input  logic [95:0]  gh_tag,
  input  logic         eng_idle,

  input  logic [3:0]   cfg_stream_en,
  input  logic [11:0]  cfg_window_n,
  input  logic [31:0]  cfg_stream_id,
  input  logic [11:0]  cfg_active_set,
  input  logic [127:0] cfg_fixed,
  input  logic         kc_valid,
  input  logic [4:0]   kc_slot,
  input  logic         kc_continue,
  output logic         kc_done,
  output logic         kc_refused,
  output logic [3:0]   kc_cause,
  output logic [23:0]  st_key_valid,
  output logic [23:0]  st_count_valid,
  output logic         st_key_busy,
  output logic [15:0]  st_drop_tag,
  output logic [15:0]  st_drop_state,
  output logic [15:0]  st_drop_power,
  output logic         st_cut_event,
  input  logic [4:0]   cnt_sel,
  output logic [63:0]  cnt_value,

  input  logic         iso_req,
  input  logic         eng_on,
  output logic         iso_ack,

  output logic         fo_valid,
  input  logic         fo_ready,
  output logic [63:0]  fo_data,
  output logic         fo_sop,
  output logic         fo_eop,
  output logic [1:0]   fo_dw_en,
  output logic         fo_ide,
  output logic         fo_abort,
  output logic         fo_hdr,
  input  logic [9:0]   eg_backlog
);

  localparam int BUFFER_DEPTH = 8;

  // slot table and key command
  logic [23:0] key_valid;
  logic [23:0] count_valid;
  logic [23:0] exhausted;
  logic        load_done;
  logic        window_open;
  logic [4:0]  window_slot;
  logic        start_request;
  logic [3:0]  start_sub;
  logic [4:0]  start_slot;
  logic [13:0] start_need;
  logic        start_close;
  logic [23:0] cut_mask;
  logic        rollback_valid;
  logic [4:0]  prep_slot;
  logic [23:0] prep_select;
  logic        prep_candidate;
  logic [95:0] slot_iv;
  logic        count_busy;
  logic        command_pending;
  logic [4:0]  command_target;

  framer_slots u_slots (
    .clk(tx_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .cfg_fixed(cfg_fixed),
    .kc_valid(kc_valid),
    .kc_slot(kc_slot),
    .kc_continue(kc_continue),
    .kc_done(kc_done),
    .kc_refused(kc_refused),
    .kc_cause(kc_cause),
    .key_load(key_load),
    .key_slot(key_slot),
    .key_busy(key_busy),
    .eng_on(eng_on),
    .iso_req(iso_req),
    .window_open(window_open),
    .window_slot(window_slot),
    .start_valid(start_request),
    .start_slot(start_slot),
    .cut_mask(cut_mask),
    .rollback_valid(rollback_valid),
    .prep_select(prep_select),
    .prep_valid(prep_candidate),
    .slot_iv(slot_iv),
    .key_valid(key_valid),
    .count_valid(count_valid),
    .exhausted(exhausted),
    .load_active(st_key_busy),
    .count_busy(count_busy),
    .command_pending(command_pending),
    .command_target(command_target),
    .load_done(load_done),
    .cnt_sel(cnt_sel),
    .cnt_value(cnt_value)
  );

  assign st_key_valid = key_valid;
  assign st_count_valid = count_valid;

  // openings and window starts
  logic [11:0] open_ready;

  framer_prep u_prep (
    .clk(tx_clk),
    .rst_n(rst_n),
    .cfg_active_set(cfg_active_set),
    .key_valid(key_valid),
    .count_valid(count_valid),
    .exhausted(exhausted),
    .eng_on(eng_on),
    .iso_req(iso_req),
    .load_done(load_done),
    .load_slot(key_slot),
    .start_request(start_request),
    .start_sub(start_sub),
    .start_slot(start_slot),
    .count_busy(count_busy),
    .prep_slot(prep_slot),
    .prep_select(prep_select),
    .prep_candidate(prep_candidate),
    .slot_iv(slot_iv),
    .ks_open_ready(ks_open_ready),
    .open_ready(open_ready),
    .ks_prep(ks_prep),
    .ks_start(ks_start),
    .ks_sub(ks_sub),
    .ks_slot(ks_slot),
    .ks_iv(ks_iv)
  );

  // ingress admission and window control
  logic [3:0]   buffer_count;
  logic [3:0]   buffer_present;
  logic [76:0]  buffer_head;
  logic [3:0]   buffer_ends;
  logic         buffer_push;
  logic [76:0]  buffer_entry;
  logic         buffer_pop;
  logic [4:0]   backlog;
  logic         decide_valid;
  logic         decide_m;
  logic         add_valid;
  logic [13:0]  add_need;
  logic         add_close;
  logic         abandon;
  logic         withdraw;
  logic         successor_ok;
  logic         successor_current;
  logic         drop_tag;
  logic         drop_state;
  logic         drop_power;
  logic         admit_cut;

  framer_admit #(
    .BACKLOG_BAND(BACKLOG_BAND),
    .START_LEAD(START_LEAD),
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_admit (
    .clk(tx_clk),
    .rst_n(rst_n),
    .tl_valid(tl_valid),
    .tl_ready(tl_ready),
    .tl_data(tl_data),
    .tl_sop(tl_sop),
    .tl_eop(tl_eop),
    .tl_dw_en(tl_dw_en),
    .tl_stream(tl_stream),
    .tl_substream(tl_substream),
    .tl_ide(tl_ide),
    .cfg_stream_en(cfg_stream_en),
    .cfg_window_n(cfg_window_n),
    .cfg_active_set(cfg_active_set),
    .key_valid(key_valid),
    .count_valid(count_valid),
    .exhausted(exhausted),
    .eng_on(eng_on),
    .iso_req(iso_req),
    .open_ready(open_ready),
    .command_pending(command_pending),
    .command_target(command_target),
    .key_load(key_load),
    .key_slot(key_slot),
    .window_open(window_open),
    .buffer_count(buffer_count),
    .backlog(backlog),
    .eg_backlog(eg_backlog),
    .decide_valid(decide_valid),
    .decide_m(decide_m),
    .ks_take(ks_take),
    .buffer_push(buffer_push),
    .buffer_entry(buffer_entry),
    .start_request(start_request),
    .start_sub(start_sub),
    .start_slot(start_slot),
    .start_need(start_need),
    .start_close(start_close),
    .add_valid(add_valid),
    .add_need(add_need),
    .add_close(add_close),
    .abandon(abandon),
    .withdraw(withdraw),
    .successor_ok(successor_ok),
    .successor_current(successor_current),
    .drop_tag(drop_tag),
    .drop_state(drop_state),
    .drop_power(drop_power),
    .cut_valid(admit_cut),
    .window_slot(window_slot)
  );

  framer_drop_counter u_drop_tag (
    .clk(tx_clk),
    .rst_n(rst_n),
    .increment(drop_tag),
    .count(st_drop_tag)
  );

  framer_drop_counter u_drop_state (
    .clk(tx_clk),
    .rst_n(rst_n),
    .increment(drop_state),
    .count(st_drop_state)
  );

  framer_drop_counter u_drop_power (
    .clk(tx_clk),
    .rst_n(rst_n),
    .increment(drop_power),
    .count(st_drop_power)
  );

  framer_ingress #(
    .DEPTH(BUFFER_DEPTH),
    .WIDTH(77)
  ) u_ingress (
    .clk(tx_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(buffer_push),
    .push_entry(buffer_entry),
    .pop(buffer_pop),
    .count(buffer_count),
    .present(buffer_present),
    .head(buffer_head),
    .end_flags(buffer_ends)
  );

  // keystream takes and buffer
  logic [1:0]  available;
  logic [31:0] stream_first;
  logic [31:0] stream_second;
  logic [1:0]  consume;
  logic        starved;
  logic        keystream_idle;

  framer_keystream #(
    .DEPTH(8),
    .TAKE_DELAY(TAKE_DELAY)
  ) u_keystream (
    .clk(tx_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .iso_req(iso_req),
    .eng_on(eng_on),
    .start_request(start_request),
    .start_need(start_need),
    .start_close(start_close),
    .add_valid(add_valid),
    .add_need(add_need),
    .add_close(add_close),
    .close(decide_valid && decide_m),
    .abandon(abandon),
    .window_open(window_open),
    .ks_take(ks_take),
    .ks_end(ks_end),
    .ks_data(ks_data),
    .ks_avail(ks_avail),
    .available(available),
    .stream_first(stream_first),
    .stream_second(stream_second),
    .consume(consume),
    .starved(starved),
    .idle(keystream_idle)
  );

  // prefix, lane shift, encryption and hash feed
  logic        queue_ready;
  logic        tag_room;
  logic        queue_push;
  logic [63:0] queue_data;
  logic [1:0]  queue_dw_en;
  logic        queue_sop;
  logic        queue_eop;
  logic        queue_ide;
  logic        queue_hdr;
  logic [1:0]  queue_mac;
  logic        queue_abort;
  logic        queue_tag;
  logic        queue_hold;
  logic        resolve_valid;
  logic        resolve_m;

  framer_format u_format (
    .clk(tx_clk),
    .rst_n(rst_n),
    .head(buffer_head),
    .present(buffer_present),
    .end_flags(buffer_ends),
    .buffer_pop(buffer_pop),
    .iso_req(iso_req),
    .tlp_enter(buffer_push && buffer_entry[64] && buffer_entry[68]),
    .successor_ok(successor_ok),
    .successor_current(successor_current),
    .decide_valid(decide_valid),
    .decide_m(decide_m),
    .cfg_stream_id(cfg_stream_id),
    .available(available),
    .stream_first(stream_first),
    .stream_second(stream_second),
    .starved(starved),
    .consume(consume),
    .gh_afull(gh_afull),
    .gh_valid(gh_valid),
    .gh_data(gh_data),
    .gh_dw_en(gh_dw_en),
    .gh_ciph(gh_ciph),
    .gh_tlp_end(gh_tlp_end),
    .gh_win_end(gh_win_end),
    .gh_spec(gh_spec),
    .gh_resolve(gh_resolve),
    .gh_close(gh_close),
    .queue_ready(queue_ready),
    .tag_room(tag_room),
    .queue_push(queue_push),
    .queue_data(queue_data),
    .queue_dw_en(queue_dw_en),
    .queue_sop(queue_sop),
    .queue_eop(queue_eop),
    .queue_ide(queue_ide),
    .queue_hdr(queue_hdr),
    .queue_mac(queue_mac),
    .queue_abort(queue_abort),
    .queue_tag(queue_tag),
    .queue_hold(queue_hold),
    .resolve_valid(resolve_valid),
    .resolve_m(resolve_m)
  );

  // backlog queue, mac insertion and egress stream
  logic tag_held;

  framer_egress u_egress (
    .clk(tx_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .iso_req(iso_req),
    .eng_on(eng_on),
    .queue_push(queue_push),
    .queue_data(queue_data),
    .queue_dw_en(queue_dw_en),
    .queue_sop(queue_sop),
    .queue_eop(queue_eop),
    .queue_ide(queue_ide),
    .queue_hdr(queue_hdr),
    .queue_mac(queue_mac),
    .queue_abort(queue_abort),
    .queue_tag(queue_tag),
    .queue_hold(queue_hold),
    .resolve_valid(resolve_valid),
    .resolve_m(resolve_m),
    .queue_ready(queue_ready),
    .tag_room(tag_room),
    .backlog(backlog),
    .gh_tag_valid(gh_tag_valid),
    .gh_tag(gh_tag),
    .tag_held(tag_held),
    .fo_valid(fo_valid),
    .fo_ready(fo_ready),
    .fo_data(fo_data),
    .fo_sop(fo_sop),
    .fo_eop(fo_eop),
    .fo_dw_en(fo_dw_en),
    .fo_ide(fo_ide),
    .fo_abort(fo_abort),
    .fo_hdr(fo_hdr)
  );

  // windows in flight, in order, from their opening tlp's first beat to their
  // tag. isolation cuts each of them, so all are recorded as cut when iso_req is
  // seen, before iso_ack, and none is recorded later, when a load after the cut
  // may already have made its slot good again
  localparam int FLIGHT_DEPTH = 8;
  localparam int FLIGHT_BITS = $clog2(FLIGHT_DEPTH);

  logic [4:0]              flight_slot [FLIGHT_DEPTH];
  logic [FLIGHT_DEPTH-1:0] flight_valid;
  logic [FLIGHT_BITS-1:0]  flight_read;
  logic [FLIGHT_BITS-1:0]  flight_write;
  logic                    flight_push;
  logic                    flight_drop;
  logic [3:0]              entry_sub;
  logic [4:0]              entry_slot;
  logic [23:0]             flight_mask;
  logic                    power_off;

  assign power_off = iso_req || !eng_on;
  assign entry_sub = {1'b0, buffer_entry[73:72], 1'b0} + {2'b0, buffer_entry[73:72]} + {2'b0, buffer_entry[75:74]};
  assign entry_slot = {entry_sub, buffer_entry[76]};
  assign flight_push = buffer_push && buffer_entry[64] && buffer_entry[68] && !buffer_entry[70];
  // a window left open whose successor vanished is cut at once, and it is the newest
  assign flight_drop = admit_cut && !power_off;

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_read <= '0;
      flight_write <= '0;
    end else if (power_off) begin
      flight_valid <= '0;
      flight_read <= '0;
      flight_write <= '0;
    end else begin
      if (tag_held) begin
        flight_valid[flight_read] <= 1'b0;
        flight_read <= flight_read + 1'b1;
      end
      if (flight_push) begin
        flight_valid[flight_write] <= 1'b1;
        flight_write <= flight_write + 1'b1;
      end
      if (flight_drop) begin
        flight_valid[flight_write - 1'b1] <= 1'b0;
        flight_write <= flight_write - 1'b1;
      end
    end
  end

  for (genvar e = 0; e < FLIGHT_DEPTH; e++) begin : flight
    logic       entry_clk;
    logic [4:0] value;

    clock_gate gate (
      .clk         (tx_clk),
      .enable      (flight_push && flight_write == FLIGHT_BITS'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= entry_slot;
    end

    assign flight_slot[e] = value;
  end

  always_comb begin
    flight_mask = '0;
    for (int e = 0; e < FLIGHT_DEPTH; e++) begin
      if (flight_valid[e]) begin
        flight_mask[flight_slot[e]] = 1'b1;
      end
    end
    if (flight_push) begin
      flight_mask[entry_slot] = 1'b1;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (rst_n) begin
      assert (!(flight_push && flight_valid[flight_write] && !(tag_held && flight_read == flight_write)));
      assert (!(tag_held && !flight_valid[flight_read]));
    end
  end

  // cuts reach the slot table in the cycle they are made, so that count-valid
  // and POWER bit 2 change before the sequencer can drop eng_on
  always_comb begin
    cut_mask = iso_req ? flight_mask : '0;
    if (admit_cut) begin
      cut_mask[window_slot] = 1'b1;
    end
  end

  assign st_cut_event = admit_cut || (iso_req && flight_mask != '0);

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      rollback_valid <= 1'b0;
    end else begin
      rollback_valid <= withdraw;
    end
  end

  framer_isolation u_isolation (
    .clk(tx_clk),
    .rst_n(rst_n),
    .iso_req(iso_req),
    .keystream_idle(keystream_idle),
    .ks_prep(ks_prep),
    .ks_start(ks_start),
    .key_load(key_load),
    .gh_valid(gh_valid || gh_resolve),
    .iso_ack(iso_ack)
  );

endmodule
