{
  "top": "lobelia_mcs",
  "files": [
    "rtl/lobelia_mcs.v",
    "rtl/mcs_clock_gate.v",
    "rtl/mcs_lane.v",
    "rtl/mcs_lane_blend.v",
    "rtl/mcs_lane_context.v",
    "rtl/mcs_lane_dot.v",
    "rtl/mcs_lane_fifo.v",
    "rtl/mcs_lane_request.v",
    "rtl/mcs_lane_result.v",
    "rtl/mcs_lane_sequencer.v",
    "rtl/mcs_lane_step_buffer.v",
    "rtl/mcs_lane_update.v",
    "rtl/mcs_sram_128x64.v",
    "rtl/mcs_sram_256x128.v",
    "rtl/mcs_sram_256x64.v",
    "rtl/mcs_surface.v",
    "rtl/mcs_surface_arbiter.v",
    "rtl/mcs_surface_config.v",
    "rtl/mcs_surface_crossbar.v",
    "rtl/mcs_surface_fraction.v",
    "rtl/mcs_surface_priority.v",
    "rtl/mcs_surface_queue.v",
    "rtl/mcs_surface_search.v",
    "rtl/mcs_sync.v",
    "rtl/mcs_top_host_port.v",
    "rtl/mcs_top_register_file.v",
    "rtl/mcs_top_reset.v",
    "rtl/mcs_top_result_collector.v",
    "rtl/mcs_top_step_server.v",
    "rtl/mcs_top_variate_distributor.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "host_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lobelia_mcs_tb",
    "files": [
      "tb/lobelia_mcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=tworuns +seed=3",
      "+test=core_reset +seed=4",
      "+test=host_reset +seed=5",
      "+test=min_resets +seed=6 +power_up=core_first_host_late",
      "+test=reset_transfer +seed=7",
      "+test=reset_phase +seed=8 +power_up=core_first_host_late",
      "+test=edges +seed=9",
      "+test=backpressure +seed=10",
      "+test=conflicts +seed=11",
      "+test=long_run +seed=12 +timeout_us=1000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram_256x64",
    "mcs_lane",
    "mcs_surface"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lobelia_mcs/config.mk",
    "sdc": [
      "flow/sdc/lobelia_mcs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
