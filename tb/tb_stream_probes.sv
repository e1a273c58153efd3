`timescale 1ns/1ps

// Cycles inside engine 0 at which the mid-stream reset runs strike.
module tb_stream_probes (
  output logic core_clock,
  output logic later_wait,        // later-form tail stream before its first fetch
  output logic inject,            // at-once tail start
  output logic tail_fetch,        // tail stream fetches a window
  output logic read_request,      // ring read crossing toward the core
  output logic read_acknowledge   // its acknowledge crossing back
);

  // ENGINE 0
  // Every name inside the design is here, so that a renamed signal is followed in this block alone.
  wire       clock = tb.dut.u_engine0.u_ctrl.clk;
  wire       reset_n = tb.dut.u_engine0.u_ctrl.rst_n;
  wire       launching = tb.dut.u_engine0.u_ctrl.launching;
  wire       stream_tail = tb.dut.u_engine0.u_ctrl.stream_tail;
  wire       stream_inject = tb.dut.u_engine0.u_ctrl.stream_inject;
  wire       stream_issue = tb.dut.u_engine0.u_ctrl.stream_issue;
  wire       stream_other = tb.dut.u_engine0.u_ctrl.stream_start || tb.dut.u_engine0.u_ctrl.stream_move;
  wire [3:0] windows_left = {
    tb.dut.u_engine0.g_lane[3].u_lane.u_fetch.stream_alive && tb.dut.u_engine0.g_lane[3].u_lane.u_fetch.stream_left != 0,
    tb.dut.u_engine0.g_lane[2].u_lane.u_fetch.stream_alive && tb.dut.u_engine0.g_lane[2].u_lane.u_fetch.stream_left != 0,
    tb.dut.u_engine0.g_lane[1].u_lane.u_fetch.stream_alive && tb.dut.u_engine0.g_lane[1].u_lane.u_fetch.stream_left != 0,
    tb.dut.u_engine0.g_lane[0].u_lane.u_fetch.stream_alive && tb.dut.u_engine0.g_lane[0].u_lane.u_fetch.stream_left != 0
  };
  wire       read_waiting = tb.dut.u_engine0.u_ring_stop.u_handshake.waiting;
  wire       request_toggle = tb.dut.u_engine0.u_ring_stop.u_handshake.request_toggle;
  wire       request_seen = tb.dut.u_engine0.u_ring_stop.u_handshake.request_seen;
  wire       ack_toggle = tb.dut.u_engine0.u_ring_stop.u_handshake.ack_toggle;

  // LOAD KIND
  logic later_loaded;
  logic tail_loaded;

  always @(posedge clock) begin
    if (!reset_n) begin
      later_loaded <= 1'b0;
      tail_loaded <= 1'b0;
    end else if (stream_tail) begin
      later_loaded <= !stream_inject;
      tail_loaded <= 1'b1;
    end else if (stream_other) begin
      later_loaded <= 1'b0;
      tail_loaded <= 1'b0;
    end else if (stream_issue) begin
      later_loaded <= 1'b0;
    end
  end

  // TRIGGERS
  assign core_clock = clock;
  assign later_wait = reset_n && later_loaded && windows_left != 0 && !stream_issue && !stream_tail && !launching;
  assign inject = reset_n && stream_inject;
  assign tail_fetch = reset_n && tail_loaded && stream_issue && windows_left != 0;
  assign read_request = read_waiting && request_toggle != request_seen;
  assign read_acknowledge = read_waiting && request_toggle == request_seen && ack_toggle == request_toggle;

endmodule
