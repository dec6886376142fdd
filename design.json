{
  "top": "wleq_cluster",
  "files": [
    "rtl/wleq_pkg.sv",
    "rtl/wleq_clock_gate.sv",
    "rtl/wleq_reset_sync.sv",
    "rtl/wleq_axi_reset_sync.sv",
    "rtl/wleq_ram_128x64.sv",
    "rtl/wleq_ram_64x64.sv",
    "rtl/wleq_cmul.sv",
    "rtl/wleq_lane_ctrl.sv",
    "rtl/wleq_tap_update.sv",
    "rtl/wleq_filter.sv",
    "rtl/wleq_lane.sv",
    "rtl/wleq_err_park.sv",
    "rtl/wleq_capture.sv",
    "rtl/wleq_power.sv",
    "rtl/wleq_gradient.sv",
    "rtl/wleq_update_req.sv",
    "rtl/wleq_update.sv",
    "rtl/wleq_bin_input.sv",
    "rtl/wleq_park.sv",
    "rtl/wleq_dispatch.sv",
    "rtl/wleq_pair_bus.sv",
    "rtl/wleq_merge.sv",
    "rtl/wleq_axi_regs.sv",
    "rtl/wleq_clocks.sv",
    "rtl/wleq_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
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
    "top": "wleq_cluster_tb",
    "files": [
      "tb/wleq_tb_pkg.sv",
      "tb/wleq_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=adapt",
      "+test=core_reset +then=reset_stale_errors",
      "+test=axi_reset +then=axi_reset_in_flight",
      "+test=first_access +then=reset_timing",
      "+test=config_in_reset +then=core_reset_read",
      "+test=errors +then=tag_repeat",
      "+test=fullscale +then=tap_limits",
      "+test=update_then_filter +then=lane3_block_start",
      "+test=malformed",
      "+test=schedule"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/run.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "wleq_lane",
    "wleq_update"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wleq_cluster/config.mk",
    "sdc": [
      "constraints/wleq_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
