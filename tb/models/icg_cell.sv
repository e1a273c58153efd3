// Behavioural model of the kit's low-Vt clock gate, which the kit's Verilog leaves out.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;

endmodule
