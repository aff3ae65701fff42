{
  "top": "kvc_vault",
  "files": [
    "build/eco/src/rtl/kvc_pkg.sv",
    "build/eco/src/rtl/kvc_clock_mux.sv",
    "build/eco/src/rtl/kvc_clock_gate.sv",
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
    "build/eco/src/rtl/kvc_vault.sv"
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
      "build/eco/src/tb/kvc_dram_model.sv",
      "build/eco/src/tb/kvc_ref_model.sv",
      "build/eco/src/tb/kvc_vault_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=forward",
      "+test=atomic",
      "+test=ecc",
      "+test=reset",
      "+test=reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=refresh",
      "+test=starve",
      "+test=regs",
      "+test=errors"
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
