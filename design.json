{
  "top": "wrangel_tlc",
  "files": [
    "rtl/tlc_pkg.sv",
    "rtl/mac_schedule.sv",
    "rtl/apb_regs.sv",
    "rtl/canceller.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_receiver.sv",
    "rtl/coef_round.sv",
    "rtl/coef_sender.sv",
    "rtl/const_sums.sv",
    "rtl/downmix.sv",
    "rtl/envelope_line.sv",
    "rtl/est_cfg_port.sv",
    "rtl/est_feed.sv",
    "rtl/est_fifo.sv",
    "rtl/est_sequencer.sv",
    "rtl/estimator.sv",
    "rtl/fll.sv",
    "rtl/fp_convert.sv",
    "rtl/fp_mul_add.sv",
    "rtl/fp_product_slice.sv",
    "rtl/fp_recip.sv",
    "rtl/jammer_filter.sv",
    "rtl/mac_array.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_pair.sv",
    "rtl/nco.sv",
    "rtl/occ.sv",
    "rtl/pclk_mux.sv",
    "rtl/pre_products.sv",
    "rtl/receive_delay.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_status_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_path.sv",
    "rtl/sincos_rom.sv",
    "rtl/slice_product.sv",
    "rtl/smp_cfg_port.sv",
    "rtl/smp_slot_timer.sv",
    "rtl/solver.sv",
    "rtl/split_multiplier.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/subblock_hold.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_history.sv",
    "rtl/window_unit.sv",
    "rtl/wrangel_tlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.017253,
      "target_ns": 1.017253
    },
    {
      "port": "clk_est",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_est_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wrangel_tlc_tb",
    "files": [
      "tb/wrangel_tlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_smp",
      "+test=reset_est",
      "+test=reset_apb",
      "+test=gaps",
      "+test=fll",
      "+test=delay",
      "+test=singular",
      "+test=fifo_full",
      "+test=apb",
      "+test=saturation",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wrangel_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wrangel_tlc_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_smp_cycles_per_sample",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
