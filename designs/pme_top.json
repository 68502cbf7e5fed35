{
  "top": "pme_top",
  "files": [
    "rtl/common/pme_clock_gate.v",
    "rtl/common/pme_reset_sync.v",
    "rtl/common/pme_sram_256x128.v",
    "rtl/common/pme_sram_256x32.v",
    "rtl/common/pme_sram_256x64.v",
    "rtl/common/pme_sram_64x256.v",
    "rtl/common/pme_sync.v",
    "rtl/lane/pme_lane.v",
    "rtl/lane/pme_lane_compare.v",
    "rtl/lane/pme_lane_fetch.v",
    "rtl/lane/pme_lane_loader.v",
    "rtl/lane/pme_lane_queue.v",
    "rtl/lane/pme_lane_results.v",
    "rtl/lane/pme_lane_segments.v",
    "rtl/lane/pme_lane_sequencer.v",
    "rtl/lane/pme_lane_window.v",
    "rtl/manager/pme_batch_cutter.v",
    "rtl/manager/pme_collector.v",
    "rtl/manager/pme_cutter_rows.v",
    "rtl/manager/pme_manager.v",
    "rtl/manager/pme_manager_adder.v",
    "rtl/manager/pme_manager_decrement.v",
    "rtl/manager/pme_manager_prefix.v",
    "rtl/manager/pme_offsets_fifo.v",
    "rtl/manager/pme_offsets_in.v",
    "rtl/manager/pme_pattern_store.v",
    "rtl/manager/pme_values_staging.v",
    "rtl/top/pme_apb_regs.v",
    "rtl/top/pme_cfg_sync.v",
    "rtl/top/pme_counters.v",
    "rtl/top/pme_dist_pipe.v",
    "rtl/top/pme_out_stage.v",
    "rtl/top/pme_result_pipe.v",
    "rtl/top/pme_top.v",
    "rtl/top/pme_top_counter.v",
    "rtl/top/pme_top_skid.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pme_tb",
    "files": [
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=patterns",
      "+test=long",
      "+test=sparse",
      "+test=random",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_cdc",
      "+test=workload",
      "+test=workload +case=rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pme_model.py",
  "macros": [
    "pme_lane",
    "pme_manager",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pme_top.tcl",
    "sdc": [
      "constraints/pme_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_values_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
