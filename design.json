{
  "top": "dbf",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf.sv",
    "rtl/dbf_axi_slave.sv",
    "rtl/dbf_clock_div.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_col_hist.sv",
    "rtl/dbf_core_settings.sv",
    "rtl/dbf_deblock.sv",
    "rtl/dbf_deblock_boundary.sv",
    "rtl/dbf_dering.sv",
    "rtl/dbf_detector.sv",
    "rtl/dbf_event_hold.sv",
    "rtl/dbf_filter.sv",
    "rtl/dbf_fold_buckets.sv",
    "rtl/dbf_grid.sv",
    "rtl/dbf_grid_lock.sv",
    "rtl/dbf_grid_phase.sv",
    "rtl/dbf_grid_search.sv",
    "rtl/dbf_input.sv",
    "rtl/dbf_line_buffer.sv",
    "rtl/dbf_line_fifo.sv",
    "rtl/dbf_line_reader.sv",
    "rtl/dbf_line_writer.sv",
    "rtl/dbf_output.sv",
    "rtl/dbf_peak_scan.sv",
    "rtl/dbf_regs.sv",
    "rtl/dbf_row_hist.sv",
    "rtl/dbf_sram_256x128.sv",
    "rtl/dbf_sram_256x64.sv",
    "rtl/dbf_status_hold.sv",
    "rtl/dbf_step_score.sv",
    "rtl/dbf_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dbf_tb",
    "files": [
      "tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=7",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=geometry",
      "+test=abort",
      "+test=small_search",
      "+test=manual",
      "+test=bypass",
      "+test=hysteresis",
      "+test=lock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
