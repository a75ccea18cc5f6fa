{
  "top": "uci_demux",
  "files": [
    "rtl/uci_pkg.sv",
    "rtl/accum_sram.sv",
    "rtl/bank_sram.sv",
    "rtl/bank_write_ctrl.sv",
    "rtl/cdc_clear_ctrl.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/corner_turn.sv",
    "rtl/descrambler.sv",
    "rtl/field_addr_gen.sv",
    "rtl/field_data_walker.sv",
    "rtl/field_uci_map.sv",
    "rtl/field_uci_walker.sv",
    "rtl/polar_drain.sv",
    "rtl/polar_lane_fold.sv",
    "rtl/polar_plain_gen.sv",
    "rtl/polar_rate_recovery.sv",
    "rtl/polar_request_gen.sv",
    "rtl/polar_step_gen.sv",
    "rtl/polar_tile_store.sv",
    "rtl/re_scanner.sv",
    "rtl/read_crossbar.sv",
    "rtl/reset_ctrl.sv",
    "rtl/slot_config.sv",
    "rtl/slot_divider.sv",
    "rtl/sync_cell.sv",
    "rtl/uci_demux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "clk_dmp",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "clk_dec",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dmp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uci_demux_tb",
    "files": [
      "tb/uci_model_pkg.sv",
      "tb/uci_tb_pkg.sv",
      "tb/uci_demux_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=smoke",
      "+test=modulation",
      "+test=small_ack",
      "+test=fields",
      "+test=backpressure",
      "+test=illegal",
      "+test=reset_dmp",
      "+test=reset_dec",
      "+test=reset_core",
      "+test=back_to_back",
      "+test=workload",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cycle_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/uci_demux.func.sdc",
      "constraints/uci_demux.scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
