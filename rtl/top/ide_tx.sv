module ide_tx (
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        tl_valid,
  output logic        tl_ready,
  input  logic [63:0] tl_data,
  input  logic        tl_sop,
  input  logic        tl_eop,
  input  logic [1:0]  tl_dw_en,
  input  logic [1:0]  tl_stream,
  input  logic [1:0]  tl_substream,
  input  logic        tl_ide,

  output logic        ll_valid,
  input  logic        ll_ready,
  output logic [63:0] ll_data,
  output logic        ll_sop,
  output logic        ll_eop,
  output logic [1:0]  ll_dw_en,
  output logic        ll_ide,
  output logic        ll_abort,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        pwr_iso_en,
  input  logic        pwr_good,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out
);

  // resets
  logic tx_reset_n;
  logic reg_reset_n;
  logic engine_reset_request_n;
  logic eng_rst_n;

  reset_sync tx_reset_sync (
    .clk         (tx_clk),
    .reset_in_n  (tx_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (tx_reset_n)
  );

  reset_sync reg_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_n)
  );

  // register port
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  register_port port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_reset_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .tx_clk       (tx_clk),
    .tx_rst_n     (tx_reset_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // register file
  logic [3:0]   cfg_stream_en;
  logic [11:0]  cfg_window_n;
  logic [31:0]  cfg_stream_id;
  logic [11:0]  cfg_active_set;
  logic [127:0] cfg_fixed;
  logic         kc_valid;
  logic [4:0]   kc_slot;
  logic         kc_continue;
  logic         kc_done;
  logic         kc_refused;
  logic [3:0]   kc_cause;
  logic [255:0] kc_key;
  logic [23:0]  st_key_valid;
  logic [23:0]  st_count_valid;
  logic         st_key_busy;
  logic [15:0]  st_drop_tag;
  logic [15:0]  st_drop_state;
  logic [15:0]  st_drop_power;
  logic         st_cut_event;
  logic [4:0]   cnt_sel;
  logic [63:0]  cnt_value;
  logic         iso_req;
  logic         iso_ack;
  logic         eng_on;

  register_file registers (
    .clk            (tx_clk),
    .rst_n          (tx_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .cfg_stream_en  (cfg_stream_en),
    .cfg_window_n   (cfg_window_n),
    .cfg_stream_id  (cfg_stream_id),
    .cfg_active_set (cfg_active_set),
    .cfg_fixed      (cfg_fixed),
    .kc_valid       (kc_valid),
    .kc_slot        (kc_slot),
    .kc_continue    (kc_continue),
    .kc_done        (kc_done),
    .kc_refused     (kc_refused),
    .kc_cause       (kc_cause),
    .kc_key         (kc_key),
    .st_key_valid   (st_key_valid),
    .st_count_valid (st_count_valid),
    .st_key_busy    (st_key_busy),
    .st_drop_tag    (st_drop_tag),
    .st_drop_state  (st_drop_state),
    .st_drop_power  (st_drop_power),
    .st_cut_event   (st_cut_event),
    .cnt_sel        (cnt_sel),
    .cnt_value      (cnt_value),
    .eng_on         (eng_on),
    .iso_req        (iso_req)
  );

  // power sequencer
  logic clamp_pass;
  logic clock_run;
  logic engine_run;
  logic clamp_enable;

  power_sequencer sequencer (
    .clk        (tx_clk),
    .rst_n      (tx_reset_n),
    .pwr_iso_en (pwr_iso_en),
    .pwr_good   (pwr_good),
    .iso_ack    (iso_ack),
    .iso_req    (iso_req),
    .eng_on     (eng_on),
    .clamp_pass (clamp_pass),
    .clock_run  (clock_run),
    .engine_run (engine_run)
  );

  // Test mode holds the clamps open and takes the engine reset from
  // tx_rst_n, so that scan shift through the sequencer cannot pulse either.
  // No pin reaches the clamps, so pwr_iso_en enters only by its synchronizer.
  assign clamp_enable = test_mode || clamp_pass;
  assign engine_reset_request_n = tx_rst_n && (engine_run || test_mode);

  reset_sync engine_reset_sync (
    .clk         (tx_clk),
    .reset_in_n  (engine_reset_request_n),
    .test_mode   (test_mode),
    .reset_out_n (eng_rst_n)
  );

  // engine clock gate
  logic engine_clk;

  clock_gate engine_clock_gate (
    .clk         (tx_clk),
    .enable      (clock_run),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  // engine
  logic         key_load;
  logic [4:0]   key_slot;
  logic         ks_prep;
  logic         ks_start;
  logic [3:0]   ks_sub;
  logic [4:0]   ks_slot;
  logic [95:0]  ks_iv;
  logic [1:0]   ks_take;
  logic         ks_end;
  logic         gh_valid;
  logic [63:0]  gh_data;
  logic [1:0]   gh_dw_en;
  logic [1:0]   gh_ciph;
  logic         gh_tlp_end;
  logic         gh_win_end;
  logic         gh_spec;
  logic         gh_resolve;
  logic         gh_close;

  logic [63:0]  engine_ks_data;
  logic [3:0]   engine_ks_avail;
  logic [11:0]  engine_ks_open_ready;
  logic         engine_gh_afull;
  logic         engine_gh_tag_valid;
  logic [95:0]  engine_gh_tag;
  logic         engine_key_busy;
  logic         engine_eng_idle;
  logic [3:0]   engine_scan_out;

  ide_engine engine (
    .tx_clk        (engine_clk),
    .eng_rst_n     (eng_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[6:3]),
    .scan_out      (engine_scan_out),
    .key_load      (key_load),
    .key_slot      (key_slot),
    .key_value     (kc_key),
    .key_busy      (engine_key_busy),
    .ks_prep       (ks_prep),
    .ks_start      (ks_start),
    .ks_sub        (ks_sub),
    .ks_slot       (ks_slot),
    .ks_iv         (ks_iv),
    .ks_take       (ks_take),
    .ks_end        (ks_end),
    .ks_data       (engine_ks_data),
    .ks_avail      (engine_ks_avail),
    .ks_open_ready (engine_ks_open_ready),
    .gh_valid      (gh_valid),
    .gh_data       (gh_data),
    .gh_dw_en      (gh_dw_en),
    .gh_ciph       (gh_ciph),
    .gh_tlp_end    (gh_tlp_end),
    .gh_win_end    (gh_win_end),
    .gh_spec       (gh_spec),
    .gh_resolve    (gh_resolve),
    .gh_close      (gh_close),
    .gh_afull      (engine_gh_afull),
    .gh_tag_valid  (engine_gh_tag_valid),
    .gh_tag        (engine_gh_tag),
    .eng_idle      (engine_eng_idle)
  );

  // clamps on every engine output
  logic [63:0]  ks_data;
  logic [3:0]   ks_avail;
  logic [11:0]  ks_open_ready;
  logic         gh_afull;
  logic         gh_tag_valid;
  logic [95:0]  gh_tag;
  logic         key_busy;
  logic         eng_idle;
  logic [3:0]   engine_scan_clamped;

  iso_clamp #(
    .WIDTH (184)
  ) engine_clamp (
    .enable   (clamp_enable),
    .data_in  ({engine_ks_data, engine_ks_avail, engine_ks_open_ready, engine_gh_afull,
                engine_gh_tag_valid, engine_gh_tag, engine_key_busy, engine_eng_idle,
                engine_scan_out}),
    .data_out ({ks_data, ks_avail, ks_open_ready, gh_afull,
                gh_tag_valid, gh_tag, key_busy, eng_idle,
                engine_scan_clamped})
  );

  // scan chains 0 to 2 are stitched after synthesis
  assign scan_out = {engine_scan_clamped, 3'b000};

  // framer
  logic        fo_valid;
  logic        fo_ready;
  logic [63:0] fo_data;
  logic        fo_sop;
  logic        fo_eop;
  logic [1:0]  fo_dw_en;
  logic        fo_ide;
  logic        fo_abort;
  logic        fo_hdr;
  logic [9:0]  eg_backlog;

  ide_framer framer (
    .tx_clk         (tx_clk),
    .rst_n          (tx_reset_n),
    .test_mode      (test_mode),
    .tl_valid       (tl_valid),
    .tl_ready       (tl_ready),
    .tl_data        (tl_data),
    .tl_sop         (tl_sop),
    .tl_eop         (tl_eop),
    .tl_dw_en       (tl_dw_en),
    .tl_stream      (tl_stream),
    .tl_substream   (tl_substream),
    .tl_ide         (tl_ide),
    .key_load       (key_load),
    .key_slot       (key_slot),
    .key_busy       (key_busy),
    .ks_prep        (ks_prep),
    .ks_start       (ks_start),
    .ks_sub         (ks_sub),
    .ks_slot        (ks_slot),
    .ks_iv          (ks_iv),
    .ks_take        (ks_take),
    .ks_end         (ks_end),
    .ks_data        (ks_data),
    .ks_avail       (ks_avail),
    .ks_open_ready  (ks_open_ready),
    .gh_valid       (gh_valid),
    .gh_data        (gh_data),
    .gh_dw_en       (gh_dw_en),
    .gh_ciph        (gh_ciph),
    .gh_tlp_end     (gh_tlp_end),
    .gh_win_end     (gh_win_end),
    .gh_spec        (gh_spec),
    .gh_resolve     (gh_resolve),
    .gh_close       (gh_close),
    .gh_afull       (gh_afull),
    .gh_tag_valid   (gh_tag_valid),
    .gh_tag         (gh_tag),
    .eng_idle       (eng_idle),
    .cfg_stream_en  (cfg_stream_en),
    .cfg_window_n   (cfg_window_n),
    .cfg_stream_id  (cfg_stream_id),
    .cfg_active_set (cfg_active_set),
    .cfg_fixed      (cfg_fixed),
    .kc_valid       (kc_valid),
    .kc_slot        (kc_slot),
    .kc_continue    (kc_continue),
    .kc_done        (kc_done),
    .kc_refused     (kc_refused),
    .kc_cause       (kc_cause),
    .st_key_valid   (st_key_valid),
    .st_count_valid (st_count_valid),
    .st_key_busy    (st_key_busy),
    .st_drop_tag    (st_drop_tag),
    .st_drop_state  (st_drop_state),
    .st_drop_power  (st_drop_power),
    .st_cut_event   (st_cut_event),
    .cnt_sel        (cnt_sel),
    .cnt_value      (cnt_value),
    .iso_req        (iso_req),
    .eng_on         (eng_on),
    .iso_ack        (iso_ack),
    .fo_valid       (fo_valid),
    .fo_ready       (fo_ready),
    .fo_data        (fo_data),
    .fo_sop         (fo_sop),
    .fo_eop         (fo_eop),
    .fo_dw_en       (fo_dw_en),
    .fo_ide         (fo_ide),
    .fo_abort       (fo_abort),
    .fo_hdr         (fo_hdr),
    .eg_backlog     (eg_backlog)
  );

  // egress queues
  egress_queue egress (
    .clk        (tx_clk),
    .rst_n      (tx_reset_n),
    .test_mode  (test_mode),
    .fo_valid   (fo_valid),
    .fo_ready   (fo_ready),
    .fo_data    (fo_data),
    .fo_sop     (fo_sop),
    .fo_eop     (fo_eop),
    .fo_dw_en   (fo_dw_en),
    .fo_ide     (fo_ide),
    .fo_abort   (fo_abort),
    .fo_hdr     (fo_hdr),
    .eg_backlog (eg_backlog),
    .ll_valid   (ll_valid),
    .ll_ready   (ll_ready),
    .ll_data    (ll_data),
    .ll_sop     (ll_sop),
    .ll_eop     (ll_eop),
    .ll_dw_en   (ll_dw_en),
    .ll_ide     (ll_ide),
    .ll_abort   (ll_abort)
  );

endmodule
