// Delay line that returns an extending diagonal to the sequence read in its launch bubble.
module lane_extend
  import wfa_pkg::*;
(
  input  logic        pipe_clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_index,

  input  logic        delay_enter,
  input  logic        s9_extend,
  input  logic [12:0] s9_target,
  input  logic [4:0]  returning_word,

  output logic        recirc_active,
  output logic [12:0] recirc_target,
  output logic [12:0] recirc_query,
  output logic [23:0] recirc_address
);

  logic        active [1:RECIRC_DELAY];
  logic [12:0] target [1:RECIRC_DELAY];
  logic [7:0]  diagonal;
  logic [12:0] query_next;
  logic [12:0] query;
  logic [23:0] address;

  // DELAY LINE
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= RECIRC_DELAY; i++) begin
        active[i] <= 1'b0;
      end
    end else begin
      active[1] <= s9_extend && delay_enter;
      for (int i = 2; i <= RECIRC_DELAY; i++) begin
        active[i] <= active[i - 1];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    target[1] <= s9_target;
    for (int i = 2; i <= RECIRC_DELAY; i++) begin
      target[i] <= target[i - 1];
    end
  end

  // QUERY OFFSET AND ADDRESSES
  // Only the target offset is delayed. An extending lane matched its window in full, so its
  // query offset still lies on the word's diagonal and is formed in the last delay stage, where
  // the next window's addresses are formed too. The offsets of a lane that does not extend are
  // never read.
  assign diagonal = {1'b0, returning_word, lane_index} - 8'd64;
  assign query_next = target[RECIRC_DELAY - 1] - {{5{diagonal[7]}}, diagonal};

  always_ff @(posedge pipe_clk) begin
    query   <= query_next;
    address <= window_address(target[RECIRC_DELAY - 1], query_next);
  end

  assign recirc_active = active[RECIRC_DELAY];
  assign recirc_address = address;
  assign recirc_target = target[RECIRC_DELAY];
  assign recirc_query = query;

endmodule
