{
  "top": "volume_assembler",
  "files": [
    "build/eco/rtl/volume_assembler_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sync_bit.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sram_1024x64.sv",
    "build/eco/rtl/sram_256x16.sv",
    "build/eco/rtl/pass_through.sv",
    "build/eco/rtl/line_writer.sv",
    "build/eco/rtl/bank_select.sv",
    "build/eco/rtl/plane_ring.sv",
    "build/eco/rtl/drift_estimator.sv",
    "build/eco/rtl/coordinate_generator.sv",
    "build/eco/rtl/interpolator.sv",
    "build/eco/rtl/voxel_output.sv",
    "build/eco/rtl/slice_sequencer.sv",
    "build/eco/rtl/register_file.sv",
    "build/eco/rtl/volume_assembler.sv"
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
    "top": "ring_down_tb",
    "files": [
      "tb/ring_down_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=base_output",
      "+test=radius +radius=1",
      "+test=radius +radius=16 +stalls",
      "+test=radius +radius=31",
      "+test=change",
      "+test=registers",
      "+test=core_reset",
      "+test=malformed",
      "+test=flat"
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
