// Four-state check that no control output of the cluster is unknown once the resets are applied.
`timescale 1ns/1ps

module xcheck_tb;

  localparam int          SETTLE_CYCLES = 4;     // ring cycles after release before outputs are judged
  localparam int          AFTER_LOCK_NS = 2000;
  localparam realtime     LOCK_TIMEOUT_NS = 100000.0;
  localparam logic [7:0]  PLL_CONTROL = 8'h01;
  localparam logic [7:0]  PLL_STATUS = 8'h04;

  // CLOCKS
  logic ref_clk;
  logic fabric_clk;
  logic ring_clk;

  tb_host_clocks clocks (.*);

  // DUT
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         job_valid = 1'b0;
  logic [255:0] job_data = '0;
  logic         job_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready = 1'b1;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  dungun_cluster dut (.*);

  // OUTPUT CHECK
  // Every one-bit output, each scan_out bit among them, and the data buses while their valid is high.
  bit      judging = 1'b0;
  int      errors = 0;
  longint  samples = 0;

  function automatic void unknown(string name, logic [63:0] value);
    errors++;
    if (errors <= 10)
      $display("xcheck: %s unknown (%h) at %0.1f ns", name, value, $realtime);
  endfunction

  task automatic judge();
    samples++;
    if ($isunknown(job_ready))
      unknown("job_ready", 64'(job_ready));
    if ($isunknown(res_valid))
      unknown("res_valid", 64'(res_valid));
    if ($isunknown(ring_out_valid))
      unknown("ring_out_valid", 64'(ring_out_valid));
    for (int bit_index = 0; bit_index < 40; bit_index++)
      if ($isunknown(scan_out[bit_index]))
        unknown($sformatf("scan_out[%0d]", bit_index), 64'(scan_out[bit_index]));
    if (res_valid === 1'b1 && $isunknown(res_data))
      unknown("res_data", res_data);
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      unknown("ring_out_data", 64'(ring_out_data));
  endtask

  always @(posedge fabric_clk) if (judging) judge();
  always @(posedge ring_clk) if (judging) judge();
  always @(posedge ref_clk) if (judging) judge();

  // RING ACCESS
  // One access at a time
  tb_host_ring sender (.*);

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] reply);
    logic [15:0] head;
    int waited;
    sender.send({1'b1, write, 6'd0, address}, write ? data : 16'h0000);
    waited = 0;
    forever begin
      @(posedge ring_clk);
      waited++;
      if (ring_out_valid === 1'b1 && ring_out_data[15] === 1'b0)
        break;
      if (waited > 256) begin
        $display("xcheck: FAIL no reply to the ring access of address %h", address);
        $fatal(1);
      end
    end
    head = ring_out_data;
    @(posedge ring_clk);
    reply = ring_out_data;
    if (head[13] !== 1'b0) begin
      $display("xcheck: FAIL ring access of address %h answered with error (%h %h)", address, head, reply);
      $fatal(1);
    end
  endtask

  // SEQUENCE
  logic [15:0] status;
  logic [15:0] unused;
  realtime     released_at;
  realtime     locked_at;

  initial begin
    repeat (20) @(posedge ref_clk);
    #1.3;
    ring_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    released_at = $realtime;
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    judging = 1'b1;

    ring_access(1'b1, PLL_CONTROL, 16'h0000, unused);

    // Lock, the core clock on the PLL and the core out of reset, as status bits 0 to 2 show.
    status = '0;
    while (!(status[0] === 1'b1 && status[1] === 1'b1 && status[2] === 1'b0)) begin
      if ($realtime - released_at > LOCK_TIMEOUT_NS) begin
        $display("xcheck: FAIL no lock within %0.0f ns of reset release (status %h)", LOCK_TIMEOUT_NS, status);
        $fatal(1);
      end
      repeat (10) @(posedge ring_clk);
      ring_access(1'b0, PLL_STATUS, 16'h0000, status);
    end
    locked_at = $realtime;

    #(AFTER_LOCK_NS);
    judging = 1'b0;
    if (errors > 0) begin
      $display("xcheck: FAIL %0d unknown output samples of %0d, from %0.0f ns to %0.0f ns", errors, samples,
               released_at, $realtime);
      $fatal(1);
    end
    $display("xcheck: PASS %0d samples with no unknown output, lock at %0.0f ns, checked to %0.0f ns", samples,
             locked_at, $realtime);
    $finish;
  end

endmodule
