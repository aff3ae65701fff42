{
  "top": "kvc_vault",
  "files": [
    "rtl/kvc_pkg.sv",
    "rtl/kvc_clock_mux.sv",
    "rtl/kvc_clock_gate.sv",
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
    "rtl/kvc_vault.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kvc_vault_tb",
    "files": [
      "tb/kvc_dram_model.sv",
      "tb/kvc_ref_model.sv",
      "tb/kvc_vault_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=forward,atomic",
      "+test=ecc,errors",
      "+test=reset",
      "+test=reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=refresh",
      "+test=starve",
      "+test=regs",
      "+test=stream_refresh,stream_refi",
      "+test=refresh_deadline +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kvc_ref_model.sv",
  "macros": [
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
    "config": "flow/kvc_vault/config.mk",
    "sdc": [
      "constraints/kvc_vault_func.sdc"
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
