// Request and acknowledge toggle pair between two clock domains, for reads of held data.
module toggle_handshake #(
  parameter int SELECT_BITS = 1,
  parameter int DATA_BITS   = 16,
  parameter bit TEST_BYPASS = 1'b1
) (
  input  logic                                    test_mode,

  input  logic                                    src_clk,
  input  logic                                    src_rst_n,    // synchronized to src_clk
  input  logic                                    src_request,  // one cycle, a read
  input  logic [SELECT_BITS-1:0]                  src_select,   // with src_request
  output logic                                    src_start,    // src_request taken
  output logic                                    src_done,     // one cycle, held_value valid
  output logic                                    src_failed,   // one cycle, the read was dropped
  output logic [DATA_BITS-1:0]                    held_value,   // dst_clk domain, stable on src_done

  input  logic                                    dst_clk,
  input  logic                                    dst_rst_n,    // synchronized to dst_clk
  input  logic [2**SELECT_BITS-1:0][DATA_BITS-1:0] dst_values
);

  logic                   src_clear;
  logic                   src_up;
  logic                   dst_clear;
  logic                   dst_up;
  logic                   waiting;
  logic [SELECT_BITS-1:0] held_select;
  logic                   request_toggle;
  logic                   request_sync;
  logic                   request_seen;
  logic                   dst_start;
  logic                   ack_toggle;
  logic                   ack_sync;
  logic                   ack_seen;
  logic                   ack_changed;

  // CROSSING RESETS
  // The source side faces the ring port, so it learns of a destination reset only through its
  // own flops. A read in flight fails when either side is reset before the acknowledge.
  crossing_reset #(.TEST_BYPASS(TEST_BYPASS)) u_reset (
    .test_mode   (test_mode),
    .port_clk    (src_clk),
    .port_rst_n  (src_rst_n),
    .port_down   (src_clear),
    .port_up     (src_up),
    .inner_clk   (dst_clk),
    .inner_rst_n (dst_rst_n),
    .inner_clear (dst_clear),
    .inner_up    (dst_up)
  );

  // SOURCE SIDE
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (src_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  assign src_start = src_request && src_up;

  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      request_toggle <= 1'b0;
      ack_seen       <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      if (src_start) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  assign ack_changed = src_up && (ack_sync != ack_seen);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      waiting     <= 1'b0;
      held_select <= '0;
    end else begin
      if (src_start) begin
        waiting     <= 1'b1;
        held_select <= src_select;
      end
      if (src_done || src_failed) begin
        waiting <= 1'b0;
      end
    end
  end

  assign src_done   = waiting && ack_changed;
  assign src_failed = waiting && !ack_changed && !src_up;

  // DESTINATION SIDE
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (dst_clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // The acknowledge flips one edge after held_value loads. A core reset that stops the side on
  // the loading edge then drops the acknowledge, and the read fails, rather than acknowledging
  // a value that was not loaded.
  always_ff @(posedge dst_clk) begin
    if (dst_clear) begin
      request_seen <= 1'b0;
      ack_toggle   <= 1'b0;
    end else if (dst_up) begin
      request_seen <= request_sync;
      ack_toggle   <= request_seen;
    end
  end

  assign dst_start = dst_up && (request_sync != request_seen);

  // HELD VALUE
  // Loaded one edge before the acknowledge toggle flips, and held until the next read. A
  // destination reset alone leaves it, because the source may still be taking it.
  always_ff @(posedge dst_clk) begin
    if (dst_clear) begin
      held_value <= '0;
    end else if (dst_start) begin
      held_value <= dst_values[held_select];
    end
  end

endmodule
