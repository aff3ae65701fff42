{
  "top": "kvc_quadrant",
  "files": [
    "build/eco/src/rtl/kvc_pkg.sv",
    "build/eco/src/rtl/kvc_sync.sv",
    "build/eco/src/rtl/kvc_clock_mux.sv",
    "build/eco/src/rtl/kvc_clock_gate.sv",
    "build/eco/src/rtl/kvc_sram_sp_256x128.sv",
    "build/eco/src/rtl/kvc_buffer_bank.sv",
    "build/eco/src/rtl/kvc_flit_queue.sv",
    "build/eco/src/rtl/kvc_fifo_handshake.sv",
    "build/eco/src/rtl/kvc_async_fifo.sv",
    "build/eco/src/rtl/kvc_clock_reset.sv",
    "build/eco/src/rtl/kvc_link_rx.sv",
    "build/eco/src/rtl/kvc_link_tx.sv",
    "build/eco/src/rtl/kvc_ingress_buffer.sv",
    "build/eco/src/rtl/kvc_switch.sv",
    "build/eco/src/rtl/kvc_egress_arbiter.sv",
    "build/eco/src/rtl/kvc_egress_buffer.sv",
    "build/eco/src/rtl/kvc_cfg.sv",
    "build/eco/src/rtl/vault_rf_64x64.sv",
    "build/eco/src/rtl/vault_rf_128x64.sv",
    "build/eco/src/rtl/vault_fifo.sv",
    "build/eco/src/rtl/vault_secded_encode.sv",
    "build/eco/src/rtl/vault_secded_decode.sv",
    "build/eco/src/rtl/vault_clock.sv",
    "build/eco/src/rtl/vault_intake.sv",
    "build/eco/src/rtl/vault_window.sv",
    "build/eco/src/rtl/vault_bank_state.sv",
    "build/eco/src/rtl/vault_scheduler.sv",
    "build/eco/src/rtl/vault_write_path.sv",
    "build/eco/src/rtl/vault_read_path.sv",
    "build/eco/src/rtl/vault_atomic.sv",
    "build/eco/src/rtl/vault_completion_queue.sv",
    "build/eco/src/rtl/vault_response.sv",
    "build/eco/src/rtl/vault_regs.sv",
    "build/eco/src/rtl/kvc_vault.sv",
    "build/eco/src/rtl/kvc_quadrant.sv"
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
      "build/eco/src/tb/kvc_dram_model.sv",
      "build/eco/src/tb/kvc_ref_model.sv",
      "build/eco/src/tb/kvc_quadrant_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=linkrate",
      "+test=random +seed=1",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_both",
      "+test=restart",
      "+test=cfg",
      "+test=forward",
      "+test=ecc",
      "+test=shift",
      "+test=refresh"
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
