{
  "top": "imc",
  "files": [
    "rtl/imc_axi.sv",
    "rtl/imc_clock_gate.sv",
    "rtl/imc_clock_mux.sv",
    "rtl/imc_clocking.sv",
    "rtl/imc_frontend.sv",
    "rtl/imc_lane.sv",
    "rtl/imc_lane_slice.sv",
    "rtl/imc_output.sv",
    "rtl/imc_regfile_copy.sv",
    "rtl/imc_regfile_pending.sv",
    "rtl/imc_sram_history.sv",
    "rtl/imc_sram_master.sv",
    "rtl/imc_sync.sv",
    "rtl/imc_tap_bus.sv",
    "rtl/imc_tap_delay.sv",
    "rtl/imc_train_control.sv",
    "rtl/imc_train_observe.sv",
    "rtl/imc_train_pending.sv",
    "rtl/imc_training.sv",
    "rtl/imc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pll",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "aclk",
      "period_ns": 1.356336,
      "target_ns": 1.356336
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imc_tb",
    "files": [
      "tb/imc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_min",
      "+test=reset_phase",
      "+test=reset_update",
      "+test=strobe",
      "+test=axi",
      "+test=delays",
      "+test=limits",
      "+test=power_up",
      "+test=observe",
      "+test=commit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/imc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_32x46",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/imc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
