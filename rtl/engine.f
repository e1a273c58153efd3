rtl/engine/wfa_pkg.sv
rtl/common/icg.sv
rtl/common/test_bypass.sv
rtl/common/revision_tie.sv
rtl/common/reset_sync.sv
rtl/common/sync_2ff.sv
rtl/common/crossing_reset.sv
rtl/common/toggle_handshake.sv
rtl/common/ring_node.sv
rtl/common/rf_64x64.sv
rtl/common/rf_128x64.sv
rtl/engine/ring_stop.sv
rtl/engine/engine_ctrl.sv
rtl/engine/seq_loader.sv
rtl/engine/wf_store.sv
rtl/engine/lane_select.sv
rtl/engine/lane_fetch.sv
rtl/engine/lane_match.sv
rtl/engine/lane_extend.sv
rtl/engine/lane.sv
rtl/engine/origin_pack.sv
rtl/engine/wfa_engine.sv
