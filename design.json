{
  "top": "mvr",
  "files": [
    "rtl/mvr.v",
    "rtl/mvr_addrgen.v",
    "rtl/mvr_arbiter.v",
    "rtl/mvr_axi.v",
    "rtl/mvr_bank_channel.v",
    "rtl/mvr_base_unit.v",
    "rtl/mvr_booth_encode.v",
    "rtl/mvr_booth_rows.v",
    "rtl/mvr_carry_save.v",
    "rtl/mvr_clock_gate.v",
    "rtl/mvr_dispatch.v",
    "rtl/mvr_entry_select.v",
    "rtl/mvr_entry_word.v",
    "rtl/mvr_fill_path.v",
    "rtl/mvr_float_convert.v",
    "rtl/mvr_frontend.v",
    "rtl/mvr_geometry.v",
    "rtl/mvr_intake.v",
    "rtl/mvr_lane.v",
    "rtl/mvr_miss_requests.v",
    "rtl/mvr_normal_unit.v",
    "rtl/mvr_parked_hits.v",
    "rtl/mvr_regs.v",
    "rtl/mvr_reset_sync.v",
    "rtl/mvr_result_buffer.v",
    "rtl/mvr_row_ram.v",
    "rtl/mvr_setup_buffer.v",
    "rtl/mvr_setup_ram.v",
    "rtl/mvr_shading_unit.v",
    "rtl/mvr_slot_encode.v",
    "rtl/mvr_sync.v",
    "rtl/mvr_tag_ram.v",
    "rtl/mvr_tag_sweep.v",
    "rtl/mvr_texture_divide.v",
    "rtl/mvr_vertex_unit.v",
    "rtl/mvr_window_extract.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "axi_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvr_tb",
    "files": [
      "tb/mvr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=seam",
      "+test=gather",
      "+test=miss",
      "+test=backpressure",
      "+test=errors",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=corner",
      "+test=unorm"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mvr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/mvr_func.sdc",
      "constraints/mvr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "resident_cycles_per_hit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
