{
  "top": "cfr",
  "files": [
    "models/*.v",
    "build/eco/src/rtl/cfr_reset_sync.v",
    "build/eco/src/rtl/cfr_clock_gate.v",
    "build/eco/src/rtl/cfr_sram_*.v",
    "build/eco/src/rtl/cfr_regfile_*.v",
    "build/eco/src/rtl/cfr_secded_*.v",
    "build/eco/src/rtl/cfr_fft*.v",
    "build/eco/src/rtl/cfr_clip*.v",
    "build/eco/src/rtl/cfr_lane*.v",
    "build/eco/src/rtl/cfr_coef_rf*.v",
    "build/eco/src/rtl/cfr_mac*.v",
    "build/eco/src/rtl/cfr_budget*.v",
    "build/eco/src/rtl/cfr_coef_load*.v",
    "build/eco/src/rtl/cfr_seq_*.v",
    "build/eco/src/rtl/cfr_out_*.v",
    "build/eco/src/rtl/cfr_grid_seq*.v",
    "build/eco/src/rtl/cfr_csr*.v",
    "build/eco/src/rtl/cfr_status.v",
    "build/eco/src/rtl/cfr.v"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.356336,
      "target_ns": 1.356336
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfr_tb",
    "files": [
      "build/eco/src/tb/cfr_tb.sv",
      "build/eco/src/tb/cfr_tb_axi.sv",
      "build/eco/src/tb/cfr_tb_source.sv",
      "build/eco/src/tb/cfr_tb_sink.sv",
      "build/eco/src/tb/cfr_tb_repair.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=backtoback,stray_clear",
      "+test=idle,limited_hold",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=stalls +seed=1",
      "+test=swap",
      "+test=budget",
      "+test=saturation,residual",
      "+test=secded,slot_framing",
      "+test=regs",
      "+test=limited"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cfr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
