{
  "top": "wleq_lane",
  "files": [
    "rtl/wleq_pkg.sv",
    "rtl/wleq_clock_gate.sv",
    "rtl/wleq_ram_64x64.sv",
    "rtl/wleq_cmul.sv",
    "rtl/wleq_lane_ctrl.sv",
    "rtl/wleq_tap_update.sv",
    "rtl/wleq_filter.sv",
    "rtl/wleq_lane.sv"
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
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "wleq_cluster_tb",
    "files": [
      "rtl/wleq_reset_sync.sv",
      "rtl/wleq_axi_reset_sync.sv",
      "rtl/wleq_ram_128x64.sv",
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
      "rtl/wleq_cluster.sv",
      "tb/wleq_tb_pkg.sv",
      "tb/wleq_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=fullscale +then=tap_limits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/run.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wleq_lane/config.mk",
    "sdc": [
      "constraints/wleq_lane.func.sdc"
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
