{
  "top": "wfa_engine",
  "files": [
    "rtl/engine/wfa_pkg.sv",
    "rtl/common/icg.sv",
    "rtl/common/test_bypass.sv",
    "rtl/common/revision_tie.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/crossing_reset.sv",
    "rtl/common/toggle_handshake.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/rf_64x64.sv",
    "rtl/common/rf_128x64.sv",
    "rtl/engine/ring_stop.sv",
    "rtl/engine/engine_ctrl.sv",
    "rtl/engine/seq_loader.sv",
    "rtl/engine/wf_store.sv",
    "rtl/engine/lane_select.sv",
    "rtl/engine/lane_fetch.sv",
    "rtl/engine/lane_match.sv",
    "rtl/engine/lane_extend.sv",
    "rtl/engine/lane.sv",
    "rtl/engine/origin_pack.sv",
    "rtl/engine/wfa_engine.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "rtl/common/sync_2ff_clear.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/async_fifo.sv",
      "rtl/common/ram_256x256.sv",
      "rtl/top/clock_ctrl.sv",
      "rtl/top/ring_top.sv",
      "rtl/top/job_ingress.sv",
      "rtl/top/dispatcher.sv",
      "rtl/top/bt_writer.sv",
      "rtl/top/walker.sv",
      "rtl/top/result_path.sv",
      "rtl/top/dungun_cluster.sv",
      "tb/models/pll_model_pkg.sv",
      "tb/models/pll_model.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/tb_pkg.sv",
      "tb/tb_host.sv",
      "tb/tb_ring.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=long_match",
      "+test=review",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=pll",
      "+test=workload"
    ],
    "instance": "dut.u_engine0"
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/wfa.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": [
      "Architecture Exploration of FPGA Based Accelerators for BioInformatics Applications"
    ]
  }
}
