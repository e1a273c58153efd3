// Fabric job port and its crossing into the core domain.
module job_ingress (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,   // synchronized to fabric_clk
  input  logic         core_clk,
  input  logic         core_rst_n,     // synchronized to core_clk
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         job_valid,
  input  logic [255:0] job_data,
  output logic         job_ready,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         beat_pop,
  output logic         fabric_up       // FIFO out of reset on both sides
);

  localparam int ADDR_BITS = 2;
  localparam int DEPTH = 1 << ADDR_BITS;

  logic                 taken;
  logic [255:0]         input_data;
  logic                 accept;
  logic                 push;
  logic                 wr_up;
  logic [ADDR_BITS:0]   wr_count;
  logic [ADDR_BITS+1:0] committed;
  logic                 ready_q;

  // INPUT REGISTER
  // The data register loads every cycle, so job_valid never fans out to 256 enables.
  assign accept = job_valid && job_ready;

  always_ff @(posedge fabric_clk) begin
    input_data <= job_data;
  end

  always_ff @(posedge fabric_clk) begin
    if (!wr_up) begin
      taken <= 1'b0;
    end else begin
      taken <= accept;
    end
  end

  assign push = taken && wr_up;

  // READY
  // A beat is pushed the cycle after it is taken, so ready counts it and the one in the register.
  // A beat taken at the edge on which wr_up falls is dropped with the rest of its job.
  assign committed = {1'b0, wr_count} + {{(ADDR_BITS+1){1'b0}}, taken} + {{(ADDR_BITS+1){1'b0}}, accept};

  always_ff @(posedge fabric_clk) begin
    if (!wr_up) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= committed < (ADDR_BITS+2)'(DEPTH);
    end
  end

  assign job_ready = ready_q && wr_up;

  // FIFO
  async_fifo #(
    .WIDTH      (256),
    .ADDR_BITS  (ADDR_BITS),
    .PORT_WRITE (1'b1)
  ) u_fifo (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_clk    (fabric_clk),
    .wr_rst_n  (fabric_rst_n),
    .wr_push   (push),
    .wr_data   (input_data),
    .wr_up     (wr_up),
    .wr_count  (wr_count),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_pop    (beat_pop),
    .rd_valid  (beat_valid),
    .rd_data   (beat_data),
    .rd_up     (fabric_up)
  );

endmodule
