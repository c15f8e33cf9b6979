{
  "top": "urson_bru",
  "files": [
    "rtl/bru_clock_gate.sv",
    "rtl/bru_sync.sv",
    "rtl/bru_reset_sync.sv",
    "rtl/bru_sram_64x256.sv",
    "rtl/bru_cdc_handshake.sv",
    "rtl/bru_regs.sv",
    "rtl/bru_leaf_bounds.sv",
    "rtl/bru_sequencer.sv",
    "rtl/bru_arbiter.sv",
    "rtl/bru_box_store.sv",
    "rtl/bru_crossbar.sv",
    "rtl/bru_merge.sv",
    "rtl/bru_quant_lane.sv",
    "rtl/bru_quantize.sv",
    "rtl/bru_packer.sv",
    "rtl/urson_bru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "urson_bru_tb",
    "files": [
      "tests/tb/urson_bru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=random +case=random1 +seed=1",
      "+test=random +case=random2 +seed=2",
      "+test=conflicts +case=conflicts",
      "+test=backpressure +case=backpressure",
      "+test=numeric +case=numeric",
      "+test=numeric +case=rounding",
      "+test=core_reset +case=reset",
      "+test=register_reset +case=random2",
      "+test=start_reset",
      "+test=protocol +case=random1",
      "+test=clock_ratios +case=reset +watchdog_us=1000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bru_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/urson_bru_func.sdc"
    ]
  },
  "goal": {
    "figure": "level_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
