{
  "top": "cgjd",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/chip_fifo.sv",
    "rtl/chip_packer.sv",
    "rtl/resp_parser.sv",
    "rtl/field_queue.sv",
    "rtl/ingress.sv",
    "rtl/egress.sv",
    "rtl/lane.sv",
    "rtl/inner_product.sv",
    "rtl/step_size.sv",
    "rtl/vector_update.sv",
    "rtl/sequencer.sv",
    "rtl/cgjd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_chip",
      "period_ns": 24.414,
      "target_ns": 24.414
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_chip_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cgjd_tb",
    "files": [
      "tb/axis_rules.sv",
      "tb/cgjd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 45,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=masks",
      "+test=corners",
      "+test=early",
      "+test=errors",
      "+test=stalls +seed=7",
      "+test=resets",
      "+test=responses",
      "+test=pairing",
      "+test=resync"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/datapath.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cgjd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
