{
  "top": "qrd_engine",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/qrd_engine_adder.sv",
    "rtl/qrd_engine_csa_tree.sv",
    "rtl/qrd_engine_product.sv",
    "rtl/qrd_recip.sv",
    "rtl/qrd_boundary_cell.sv",
    "rtl/qrd_clock_gate.sv",
    "rtl/qrd_engine_shadow.sv",
    "rtl/qrd_engine_slot.sv",
    "rtl/qrd_internal_cell.sv",
    "rtl/qrd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.12,
      "target_ns": 12.12
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "grinnell_qrd_tb",
    "files": [
      "rtl/qrd_backsub_sequence.sv",
      "rtl/qrd_backsub_compress.sv",
      "rtl/qrd_backsub_sum.sv",
      "rtl/qrd_backsub_tree.sv",
      "rtl/qrd_backsub.sv",
      "rtl/qrd_ingest.sv",
      "rtl/qrd_reset_sync.sv",
      "rtl/qrd_scheduler_arbiter.sv",
      "rtl/qrd_scheduler.sv",
      "rtl/qrd_sram_512x32.sv",
      "rtl/qrd_xbar.sv",
      "rtl/grinnell_qrd.sv",
      "tb/grinnell_qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 11,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=reset_beats",
      "+test=reset_random",
      "+test=malformed",
      "+test=ordering",
      "+test=short_frames",
      "+test=solve_storm",
      "+test=backpressure",
      "+test=corners",
      "+test=test_mode",
      "+test=frame_ready"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model.py",
  "macros": [
    {
      "name": "sky130_sram_2kbyte_1rw1r_32x512_8",
      "model": "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    }
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/qrd_engine/config.mk",
    "sdc": [
      "constraints/qrd_engine.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
