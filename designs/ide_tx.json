{
  "top": "ide_tx",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/iso_clamp.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_512x64.sv",
    "rtl/lib/sram_64x64.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/engine/aes_key_expand.sv",
    "rtl/engine/aes_round.sv",
    "rtl/engine/aes_sbox.sv",
    "rtl/engine/ghash_core.sv",
    "rtl/engine/ghash_fifo.sv",
    "rtl/engine/ghash_len_mul.sv",
    "rtl/engine/ghash_mul_digit.sv",
    "rtl/engine/ghash_square.sv",
    "rtl/engine/ghash_times_power.sv",
    "rtl/engine/ide_engine.sv",
    "rtl/engine/key_loader.sv",
    "rtl/engine/ks_prep_table.sv",
    "rtl/engine/ks_ring.sv",
    "rtl/engine/ks_rotator.sv",
    "rtl/engine/ks_scheduler.sv",
    "rtl/engine/ks_store.sv",
    "rtl/engine/ks_window.sv",
    "rtl/top/egress_queue.sv",
    "rtl/top/framer_admit.sv",
    "rtl/top/framer_crc.sv",
    "rtl/top/framer_drop_counter.sv",
    "rtl/top/framer_egress.sv",
    "rtl/top/framer_format.sv",
    "rtl/top/framer_ingress.sv",
    "rtl/top/framer_isolation.sv",
    "rtl/top/framer_keystream.sv",
    "rtl/top/framer_prep.sv",
    "rtl/top/framer_slots.sv",
    "rtl/top/ide_framer.sv",
    "rtl/top/ide_tx.sv",
    "rtl/top/power_sequencer.sv",
    "rtl/top/register_file.sv",
    "rtl/top/register_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "tx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ide_tx_tb",
    "files": [
      "tb/ide_ref_pkg.sv",
      "tb/ide_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors_keys.hex",
      "tests/cases/vectors_single.hex",
      "tests/cases/vectors_windows.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_stream",
      "+test=headers3",
      "+test=bypass_mix",
      "+test=backpressure",
      "+test=keys",
      "+test=illegal",
      "+test=isolation",
      "+test=power_cycle",
      "+test=resets",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ide_tx.py",
  "macros": [
    {
      "name": "RM_IHPSG13_1P_256x64_c2_bm_bist"
    },
    {
      "name": "RM_IHPSG13_1P_512x64_c2_bm_bist"
    },
    {
      "name": "RM_IHPSG13_1P_64x64_c2_bm_bist"
    },
    {
      "name": "ide_engine"
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/ide_tx/constraints/func_on.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
