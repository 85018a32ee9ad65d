{
  "top": "volume_assembler",
  "files": [
    "rtl/volume_assembler_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/pass_through.sv",
    "rtl/line_writer.sv",
    "rtl/bank_select.sv",
    "rtl/plane_ring.sv",
    "rtl/drift_estimator.sv",
    "rtl/coordinate_generator.sv",
    "rtl/interpolator.sv",
    "rtl/voxel_output.sv",
    "rtl/slice_sequencer.sv",
    "rtl/register_file.sv",
    "rtl/volume_assembler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 15.15,
      "target_ns": 15.15
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "volume_assembler_tb",
    "files": [
      "tb/volume_assembler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=malformed",
      "+test=registers",
      "+test=sequence",
      "+test=wrap",
      "+test=restart",
      "+test=flat",
      "+test=power_up",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/volume_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
