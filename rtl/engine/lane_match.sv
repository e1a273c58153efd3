// Compares the window of one lane and counts its leading matches.
module lane_match
  import wfa_pkg::*;
(
  input  logic                 pipe_clk,
  input  logic                 rst_n,
  input  logic                 s8_first,
  input  logic                 s8_stream,
  input  logic                 s8_current,
  input  logic                 s8_set,

  // STAGE 7
  input  logic                 s7_fetch,
  input  logic                 s7_write,
  input  logic [12:0]          s7_target,
  input  logic [12:0]          s7_query,
  input  logic [12:0]          s7_remain,
  input  logic [PART_BITS-1:0] s7_target_part,
  input  logic [PART_BITS-1:0] s7_query_part,

  // STAGE 9
  output logic                 s9_extend,
  output logic                 s9_write,
  output logic [15:0]          s9_value,
  output logic [12:0]          s9_target,
  output logic [12:0]          s9_query,
  output logic [LEFT_BITS-1:0] s9_left,
  output logic                 stream_stop,
  output logic                 stream1_stop
);

  logic [2*WINDOW_BASES-1:0] target_window;
  logic [2*WINDOW_BASES-1:0] query_window;
  logic [2*WINDOW_BASES-1:0] same_bits;
  logic [WINDOW_BASES-1:0]   match;
  logic [WINDOW_BASES-1:0]   in_range;

  logic                      s8_fetch;
  logic                      s8_write;
  logic                      s8_more;
  logic [12:0]               s8_target;
  logic [12:0]               s8_query;
  logic [12:0]               s8_remain;
  logic [WINDOW_BASES-1:0]   s8_match;
  logic [COUNT_BITS-1:0]     count;
  logic                      full;
  logic [12:0]               reached;
  logic                      extend;
  logic                      alive;
  logic                      chain;
  logic                      chain1;

  // ALIGNMENT AND COMPARE
  // A base matches when both bits of its XNOR are 1, and bases at or past the nearer sequence
  // end never match, so the count stops there.
  assign target_window = s7_target_part[2 * s7_target[3:0] +: 2 * WINDOW_BASES];
  assign query_window = s7_query_part[2 * s7_query[3:0] +: 2 * WINDOW_BASES];
  assign same_bits = ~(target_window ^ query_window);

  always_comb begin
    for (int b = 0; b < WINDOW_BASES; b++) begin
      match[b] = same_bits[2 * b] && same_bits[2 * b + 1];
      in_range[b] = (s7_remain > 13'(b));
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      s8_fetch <= 1'b0;
      s8_write <= 1'b0;
    end else begin
      s8_fetch <= s7_fetch;
      s8_write <= s7_write;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s8_target <= s7_target;
    s8_query  <= s7_query;
    s8_match  <= match & in_range;
    s8_more   <= (s7_remain > 13'(WINDOW_BASES));
    s8_remain <= s7_remain;
  end

  // LEADING MATCH COUNT
  always_comb begin
    count = COUNT_BITS'(WINDOW_BASES);
    for (int b = WINDOW_BASES - 1; b >= 0; b--) begin
      if (!s8_match[b]) begin
        count = COUNT_BITS'(b);
      end
    end
  end

  // STREAM CHAIN
  // A later window of a stream counts only while every earlier window matched in full. Delayed
  // windows of other words can pass between two windows of the stream, so the chain holds for them.
  // The windows of the two stream sets can interleave as well, so each set keeps its own chain.
  assign alive = s8_first ? s8_fetch : (s8_set ? chain1 : chain);
  assign full = &s8_match;
  assign reached = s8_target + 13'(count);
  assign extend = alive && full && s8_more;
  assign stream_stop = s8_current && !s8_set && !extend;
  assign stream1_stop = s8_current && s8_set && !extend;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      chain     <= 1'b0;
      chain1    <= 1'b0;
      s9_extend <= 1'b0;
      s9_write  <= 1'b0;
    end else begin
      if (s8_stream && !s8_set) begin
        chain <= extend;
      end
      if (s8_stream && s8_set) begin
        chain1 <= extend;
      end
      s9_extend <= extend;
      s9_write  <= (s8_first ? s8_write : alive) && !extend;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s9_value  <= s8_fetch ? {3'b000, reached} : NULL_OFFSET;
    s9_target <= reached;
    s9_query  <= s8_query + 13'(WINDOW_BASES);
    s9_left   <= LEFT_BITS'((s8_remain - 13'd1) / 13'(WINDOW_BASES));
  end

endmodule
