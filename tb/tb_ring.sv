`timescale 1ns/1ps

module tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);
  import tb_pkg::*;

  tb_host_ring sender (
    .ring_clk      (ring_clk),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data)
  );

  int errors = 0;
  string first_error = "";
  int accesses = 0;
  bit silent = 1'b0;
  bit trace = 1'b0;

  // OUTSTANDING ACCESS
  bit outstanding = 1'b0;
  bit expect_reply = 1'b0;
  bit expect_forward = 1'b0;
  bit want_write;
  int want_address;
  int reply_count = 0;
  int forward_count = 0;
  logic [15:0] reply_head;
  logic [15:0] reply_data;
  logic [15:0] forward_head;
  logic [15:0] forward_data;

  // OUTPUT MONITOR
  bit have_head = 1'b0;
  logic [15:0] head;
  int reset_cycles = 0;

  function automatic void fail(string message);
    if (silent)
      return;
    errors++;
    if (first_error == "")
      first_error = message;
    $display("%t ERROR ring: %s", $realtime, message);
  endfunction

  always @(posedge ring_clk) begin
    if (trace && (ring_out_valid !== 1'b0 || ring_in_valid))
      $display("%t ring in %b %h out %b %h", $realtime, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    if (!ring_rst_n) begin
      reset_cycles++;
      have_head = 1'b0;
      if (reset_cycles > 2 && ring_out_valid === 1'b1)
        fail($sformatf("ring_out_valid high during ring reset, flit %h", ring_out_data));
    end else begin
      reset_cycles = 0;
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end else if (have_head) begin
        if (ring_out_valid !== 1'b1 || $isunknown(ring_out_data)) begin
          fail($sformatf("flit %h not followed by its second flit", head));
        end else if (head[15]) begin
          forward_head = head;
          forward_data = ring_out_data;
          forward_count++;
          if (!expect_forward)
            fail($sformatf("request %h %h left the cluster unasked", head, ring_out_data));
          expect_forward = 1'b0;
        end else begin
          reply_head = head;
          reply_data = ring_out_data;
          reply_count++;
          if (!expect_reply)
            fail($sformatf("reply %h %h with no access outstanding", head, ring_out_data));
          else if (head[14] != want_write || int'(head[7:0]) != want_address || head[12:8] != 5'd0)
            fail($sformatf("reply %h does not match the %0s of address %02h",
                           head, want_write ? "write" : "read", want_address));
          expect_reply = 1'b0;
        end
        have_head = 1'b0;
      end else if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data))
          fail("ring_out_data unknown with ring_out_valid");
        head = ring_out_data;
        have_head = 1'b1;
      end
    end
  end

  // ACCESS
  // The host waits for each reply, so one access at most is ever on the ring. A ring reset
  // during the wait drops the access, and a reply to it after the reset counts as stray.
  task automatic access(input int hop, input bit write, input int address, input logic [15:0] data,
                        output logic [15:0] read_data, output bit error, output bit timed_out);
    int count_before;
    int waited;
    if (outstanding)
      fail("second access started while one is outstanding");
    outstanding = 1'b1;
    accesses++;
    want_write = write;
    want_address = address;
    timed_out = 1'b0;
    error = 1'b0;
    read_data = '0;
    count_before = reply_count;
    if (hop >= HOPS)
      expect_forward = 1'b1;
    else
      expect_reply = 1'b1;

    sender.send(request_flit(hop, write, address), write ? data : 16'h0000);

    waited = 0;
    while (reply_count == count_before && waited < RING_TIMEOUT && ring_rst_n) begin
      @(posedge ring_clk);
      waited++;
    end

    if (reply_count != count_before) begin
      read_data = reply_data;
      error = reply_head[13];
      if (write && reply_data !== data)
        fail($sformatf("write reply to %02h carries %h, not %h", address, reply_data, data));
      else if (!write && error && reply_data !== 16'h0000)
        fail($sformatf("failed read of %02h carries %h, not 0", address, reply_data));
    end else begin
      timed_out = 1'b1;
      expect_reply = 1'b0;
    end
    outstanding = 1'b0;
  endtask

  // Sends a request past the last engine and checks that it leaves east with its hop count
  // reduced by one for each node.
  task automatic pass_through(input int hop, input int address);
    logic [15:0] data;
    bit error;
    bit timed_out;
    int count_before = forward_count;
    access(hop, 1'b0, address, 16'h0000, data, error, timed_out);
    if (!timed_out)
      fail($sformatf("hop %0d request answered by the cluster", hop));
    if (forward_count != count_before + 1)
      fail($sformatf("hop %0d request did not leave east", hop));
    else if (forward_head != request_flit(hop - HOPS, 1'b0, address) || forward_data != 16'h0000)
      fail($sformatf("hop %0d request left east as %h %h", hop, forward_head, forward_data));
    expect_forward = 1'b0;
  endtask

endmodule
