// Port trace of every engine instance, bound in only by the gate enable check.
`timescale 1ns/1ps

module engine_port_trace (
  input logic         core_clk,
  input logic         ring_clk,
  input logic         core_rst_n,
  input logic         ring_rst_n,
  input logic         load_valid,
  input logic [127:0] load_data,
  input logic         load_ready,
  input logic         org_valid,
  input logic [15:0]  org_data,
  input logic         done_valid,
  input logic [63:0]  done_word,
  input logic         done_ready,
  input logic         bt_free,
  input logic         ring_in_valid,
  input logic [15:0]  ring_in_data,
  input logic         ring_out_valid,
  input logic [15:0]  ring_out_data,
  input logic         scan_en,
  input logic         test_mode,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out
);

  function automatic longint stamp_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // CLOCK EDGES
  // Clocks are counted rather than traced, because every edge would be a line.
  longint core_edges = 0;
  longint ring_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  final $display("PORT %0d %m core_clk edges %0d ring_clk edges %0d", stamp_ps(), core_edges, ring_edges);

  // INPUTS
  always @(core_rst_n)    $display("PORT %0d %m core_rst_n %h", stamp_ps(), core_rst_n);
  always @(ring_rst_n)    $display("PORT %0d %m ring_rst_n %h", stamp_ps(), ring_rst_n);
  always @(load_valid)    $display("PORT %0d %m load_valid %h", stamp_ps(), load_valid);
  always @(load_data)     $display("PORT %0d %m load_data %h", stamp_ps(), load_data);
  always @(done_ready)    $display("PORT %0d %m done_ready %h", stamp_ps(), done_ready);
  always @(bt_free)       $display("PORT %0d %m bt_free %h", stamp_ps(), bt_free);
  always @(ring_in_valid) $display("PORT %0d %m ring_in_valid %h", stamp_ps(), ring_in_valid);
  always @(ring_in_data)  $display("PORT %0d %m ring_in_data %h", stamp_ps(), ring_in_data);
  always @(scan_en)       $display("PORT %0d %m scan_en %h", stamp_ps(), scan_en);
  always @(test_mode)     $display("PORT %0d %m test_mode %h", stamp_ps(), test_mode);
  always @(scan_in)       $display("PORT %0d %m scan_in %h", stamp_ps(), scan_in);

  // OUTPUTS
  always @(load_ready)     $display("PORT %0d %m load_ready %h", stamp_ps(), load_ready);
  always @(org_valid)      $display("PORT %0d %m org_valid %h", stamp_ps(), org_valid);
  always @(org_data)       $display("PORT %0d %m org_data %h", stamp_ps(), org_data);
  always @(done_valid)     $display("PORT %0d %m done_valid %h", stamp_ps(), done_valid);
  always @(done_word)      $display("PORT %0d %m done_word %h", stamp_ps(), done_word);
  always @(ring_out_valid) $display("PORT %0d %m ring_out_valid %h", stamp_ps(), ring_out_valid);
  always @(ring_out_data)  $display("PORT %0d %m ring_out_data %h", stamp_ps(), ring_out_data);
  always @(scan_out)       $display("PORT %0d %m scan_out %h", stamp_ps(), scan_out);

endmodule

bind wfa_engine engine_port_trace u_port_trace (.*);
