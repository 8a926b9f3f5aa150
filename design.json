{
  "top": "cfr",
  "files": [
    "models/*.v",
    "rtl/cfr_reset_sync.v",
    "rtl/cfr_clock_gate.v",
    "rtl/cfr_sram_*.v",
    "rtl/cfr_regfile_*.v",
    "rtl/cfr_secded_*.v",
    "rtl/cfr_fft*.v",
    "rtl/cfr_clip*.v",
    "rtl/cfr_lane*.v",
    "rtl/cfr_coef_rf*.v",
    "rtl/cfr_mac*.v",
    "rtl/cfr_budget*.v",
    "rtl/cfr_coef_load*.v",
    "rtl/cfr_seq_*.v",
    "rtl/cfr_out_*.v",
    "rtl/cfr_grid_seq*.v",
    "rtl/cfr_csr*.v",
    "rtl/cfr_status.v",
    "rtl/cfr.v"
  ],
  "inc": [
    "rtl"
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
      "tb/cfr_tb.sv",
      "tb/cfr_tb_axi.sv",
      "tb/cfr_tb_source.sv",
      "tb/cfr_tb_sink.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=stalls +seed=1",
      "+test=swap",
      "+test=budget",
      "+test=saturation",
      "+test=residual",
      "+test=secded",
      "+test=regs"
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
