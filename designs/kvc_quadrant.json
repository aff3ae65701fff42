{
  "top": "kvc_quadrant",
  "files": [
    "rtl/kvc_pkg.sv",
    "rtl/kvc_sync.sv",
    "rtl/kvc_clock_mux.sv",
    "rtl/kvc_clock_gate.sv",
    "rtl/kvc_sram_sp_256x128.sv",
    "rtl/kvc_buffer_bank.sv",
    "rtl/kvc_flit_queue.sv",
    "rtl/kvc_fifo_handshake.sv",
    "rtl/kvc_async_fifo.sv",
    "rtl/kvc_clock_reset.sv",
    "rtl/kvc_link_rx.sv",
    "rtl/kvc_link_tx.sv",
    "rtl/kvc_ingress_buffer.sv",
    "rtl/kvc_switch.sv",
    "rtl/kvc_egress_arbiter.sv",
    "rtl/kvc_egress_buffer.sv",
    "rtl/kvc_cfg.sv",
    "rtl/vault_rf_64x64.sv",
    "rtl/vault_rf_128x64.sv",
    "rtl/vault_fifo.sv",
    "rtl/vault_secded_encode.sv",
    "rtl/vault_secded_decode.sv",
    "rtl/vault_clock.sv",
    "rtl/vault_intake.sv",
    "rtl/vault_window.sv",
    "rtl/vault_bank_state.sv",
    "rtl/vault_scheduler.sv",
    "rtl/vault_write_path.sv",
    "rtl/vault_read_path.sv",
    "rtl/vault_atomic.sv",
    "rtl/vault_completion_queue.sv",
    "rtl/vault_response.sv",
    "rtl/vault_regs.sv",
    "rtl/kvc_vault.sv",
    "rtl/kvc_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ck_link",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvc_quadrant_tb",
    "files": [
      "tb/kvc_dram_model.sv",
      "tb/kvc_ref_model.sv",
      "tb/kvc_quadrant_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=linkrate",
      "+test=stream_sizes",
      "+test=random +seed=1",
      "+test=reset_core",
      "+test=reset_link,reset_both",
      "+test=restart",
      "+test=cfg",
      "+test=cfg_reset",
      "+test=forward",
      "+test=shift",
      "+test=refresh,ecc,refresh_write"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kvc_ref_model.sv",
  "macros": [
    {
      "name": "kvc_vault",
      "model": []
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/models/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "rtl/models/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvc_quadrant/config.mk",
    "sdc": [
      "constraints/kvc_quadrant_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
