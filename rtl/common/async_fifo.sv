// Asynchronous FIFO with Gray-coded pointers and a flop array written through clock gates.
module async_fifo #(
  parameter int WIDTH      = 64,
  parameter int ADDR_BITS  = 2,
  parameter bit PORT_WRITE = 1'b1   // the write side faces a port, else the read side
) (
  input  logic                 test_mode,
  input  logic                 scan_en,

  input  logic                 wr_clk,
  input  logic                 wr_rst_n,    // synchronized to wr_clk
  input  logic                 wr_push,     // only while wr_count has room
  input  logic [WIDTH-1:0]     wr_data,
  output logic                 wr_up,       // both sides out of reset
  output logic [ADDR_BITS:0]   wr_count,    // entries held, as seen from wr_clk

  input  logic                 rd_clk,
  input  logic                 rd_rst_n,    // synchronized to rd_clk
  input  logic                 rd_pop,
  output logic                 rd_valid,
  output logic [WIDTH-1:0]     rd_data,
  output logic                 rd_up        // both sides out of reset
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic                 wr_clear;
  logic                 wr_take;
  logic                 rd_clear;
  logic [ADDR_BITS:0]   wr_binary;
  logic [ADDR_BITS:0]   wr_binary_next;
  logic [ADDR_BITS:0]   wr_gray;
  logic [ADDR_BITS:0]   wr_gray_sync;
  logic [ADDR_BITS:0]   rd_binary;
  logic [ADDR_BITS:0]   rd_binary_next;
  logic [ADDR_BITS:0]   rd_gray;
  logic [ADDR_BITS:0]   rd_gray_sync;
  logic [ADDR_BITS:0]   rd_binary_sync;
  logic [WIDTH-1:0]     memory [DEPTH];
  logic [DEPTH-1:0]     entry_clk;

  // CROSSING RESETS
  // The port side closes and clears only on its own clock edges. The other side stops at once
  // and clears its pointer only while the port side is down.
  if (PORT_WRITE) begin : g_port_write
    crossing_reset u_reset (
      .test_mode   (test_mode),
      .port_clk    (wr_clk),
      .port_rst_n  (wr_rst_n),
      .port_down   (wr_clear),
      .port_up     (wr_up),
      .inner_clk   (rd_clk),
      .inner_rst_n (rd_rst_n),
      .inner_clear (rd_clear),
      .inner_up    (rd_up)
    );
  end else begin : g_port_read
    crossing_reset u_reset (
      .test_mode   (test_mode),
      .port_clk    (rd_clk),
      .port_rst_n  (rd_rst_n),
      .port_down   (rd_clear),
      .port_up     (rd_up),
      .inner_clk   (wr_clk),
      .inner_rst_n (wr_rst_n),
      .inner_clear (wr_clear),
      .inner_up    (wr_up)
    );
  end

  // WRITE POINTER
  assign wr_take = wr_push && wr_up;
  assign wr_binary_next = wr_binary + {{ADDR_BITS{1'b0}}, wr_take};

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    icg u_gate (
      .clk         (wr_clk),
      .enable      (wr_take && (wr_binary[ADDR_BITS-1:0] == i[ADDR_BITS-1:0])),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= wr_data;
    end

    assign memory[i] = entry;
  end

  // READ POINTER
  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  assign rd_valid = rd_up && (rd_gray != wr_gray_sync);
  assign rd_binary_next = rd_binary + {{ADDR_BITS{1'b0}}, rd_pop && rd_valid};

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  assign rd_data = memory[rd_binary[ADDR_BITS-1:0]];

  // FILL LEVEL
  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  always_comb begin
    rd_binary_sync[ADDR_BITS] = rd_gray_sync[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      rd_binary_sync[i] = rd_binary_sync[i+1] ^ rd_gray_sync[i];
    end
  end

  assign wr_count = wr_binary - rd_binary_sync;

endmodule
