`timescale 1ns/1ps

// CLOCKS
// Offsets keep the three clocks' edges apart.
module tb_host_clocks (
  output logic ref_clk = 1'b0,
  output logic fabric_clk = 1'b0,
  output logic ring_clk = 1'b0
);
  import tb_pkg::*;

  real fabric_stretch_ns = 0.0;            // added once to the next low phase of fabric_clk

  initial forever #(REF_PERIOD_NS / 2.0) ref_clk = ~ref_clk;

  // A stretch moves every later fabric_clk edge against ref_clk and ring_clk, which otherwise
  // keep one phase to it for the whole run.
  initial begin
    #0.3;
    forever begin
      #0.5;
      if (!fabric_clk && fabric_stretch_ns > 0.0) begin
        #(fabric_stretch_ns);
        fabric_stretch_ns = 0.0;
      end
      fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    #2.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

endmodule

// RING REQUESTS
module tb_host_ring (
  input  logic        ring_clk,
  output logic        ring_in_valid = 1'b0,
  output logic [15:0] ring_in_data = '0
);

  // Flits change 1 ns after the edge, clear of the DUT's sampling.
  task automatic send(input logic [15:0] head, input logic [15:0] data);
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b1;
    ring_in_data = head;
    @(posedge ring_clk);
    #1.0;
    ring_in_data = data;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

endmodule
