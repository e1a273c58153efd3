{
  "top": "dungun_cluster",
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
    "build/eco/src/rtl/engine/wfa_engine.sv",
    "build/eco/src/rtl/common/sync_2ff_clear.sv",
    "build/eco/src/rtl/common/clock_mux.sv",
    "build/eco/src/rtl/common/async_fifo.sv",
    "build/eco/src/rtl/common/ram_256x256.sv",
    "build/eco/src/rtl/pll/pll.sv",
    "build/eco/src/rtl/top/clock_ctrl.sv",
    "build/eco/src/rtl/top/ring_top.sv",
    "build/eco/src/rtl/top/job_ingress.sv",
    "build/eco/src/rtl/top/dispatcher.sv",
    "build/eco/src/rtl/top/bt_writer.sv",
    "build/eco/src/rtl/top/walker.sv",
    "build/eco/src/rtl/top/result_path.sv",
    "build/eco/src/rtl/top/dungun_cluster.sv"
  ],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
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
    ]
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "pll",
    "wfa_engine"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_diagonals_per_cycle",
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
