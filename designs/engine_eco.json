{
  "top": "wfa_engine",
  "files": [
    "build/eco/src/rtl/engine/wfa_pkg.sv",
    "build/eco/src/rtl/common/icg.sv",
    "build/eco/src/rtl/common/test_bypass.sv",
    "build/eco/src/rtl/common/revision_tie.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/common/crossing_reset.sv",
    "build/eco/src/rtl/common/toggle_handshake.sv",
    "build/eco/src/rtl/common/ring_node.sv",
    "build/eco/src/rtl/common/rf_64x64.sv",
    "build/eco/src/rtl/common/rf_128x64.sv",
    "build/eco/src/rtl/engine/ring_stop.sv",
    "build/eco/src/rtl/engine/engine_ctrl.sv",
    "build/eco/src/rtl/engine/seq_loader.sv",
    "build/eco/src/rtl/engine/wf_store.sv",
    "build/eco/src/rtl/engine/lane_select.sv",
    "build/eco/src/rtl/engine/lane_fetch.sv",
    "build/eco/src/rtl/engine/lane_match.sv",
    "build/eco/src/rtl/engine/lane_extend.sv",
    "build/eco/src/rtl/engine/lane.sv",
    "build/eco/src/rtl/engine/origin_pack.sv",
    "build/eco/src/rtl/engine/wfa_engine.sv"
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
      "build/eco/src/rtl/common/sync_2ff_clear.sv",
      "build/eco/src/rtl/common/clock_mux.sv",
      "build/eco/src/rtl/common/async_fifo.sv",
      "build/eco/src/rtl/common/ram_256x256.sv",
      "build/eco/src/rtl/top/clock_ctrl.sv",
      "build/eco/src/rtl/top/ring_top.sv",
      "build/eco/src/rtl/top/job_ingress.sv",
      "build/eco/src/rtl/top/dispatcher.sv",
      "build/eco/src/rtl/top/bt_writer.sv",
      "build/eco/src/rtl/top/walker.sv",
      "build/eco/src/rtl/top/result_path.sv",
      "build/eco/src/rtl/top/dungun_cluster.sv",
      "build/eco/src/tb/models/pll_model_pkg.sv",
      "build/eco/src/tb/models/pll_model.sv",
      "build/eco/src/tb/models/fakeram7_256x256.sv",
      "build/eco/src/tb/tb_pkg.sv",
      "build/eco/src/tb/tb_host.sv",
      "build/eco/src/tb/tb_ring.sv",
      "build/eco/src/tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed +cases=build/eco/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=long_match +cases=build/eco/src/tests/cases",
      "+test=review +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=fabric_reset +cases=build/eco/src/tests/cases",
      "+test=ring_reset +cases=build/eco/src/tests/cases",
      "+test=ring +cases=build/eco/src/tests/cases",
      "+test=pll +cases=build/eco/src/tests/cases",
      "+test=workload +cases=build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/wfa.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": [
      "Architecture Exploration of FPGA Based Accelerators for BioInformatics Applications"
    ]
  }
}
