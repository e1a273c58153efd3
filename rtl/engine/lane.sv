// One lane, which carries one diagonal a cycle from its candidate offsets to its extended offset.
module lane
  import wfa_pkg::*;
(
  input  logic         clk,
  input  logic         pipe_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   lane_index,
  input  logic [12:0]  tlen,
  input  logic [12:0]  qlen,
  input  logic [6:0]   end_index,

  // SEQUENCE LOAD
  input  logic         seq_wen_target,
  input  logic         seq_wen_query,
  input  logic [5:0]   seq_waddr,
  input  logic [127:0] seq_wdata,

  // CANDIDATE STAGES
  input  logic [4:0]   s2_word,
  input  logic [4:0]   s3_word,
  input  logic         s3_step_zero,
  input  logic         s3_null_x,
  input  logic         s3_null_oe,
  input  logic         s3_null_e,
  input  logic [15:0]  source_x,
  input  logic [15:0]  source_m_low,
  input  logic [15:0]  source_m_high,
  input  logic [15:0]  source_i,
  input  logic [15:0]  source_d,
  input  logic         s4_valid,
  input  logic [4:0]   s4_word,
  output logic [15:0]  i_wdata,
  output logic [15:0]  d_wdata,
  output logic [3:0]   origin,

  // EXTENSION STAGES
  input  logic         recirculate,
  input  logic         delay_enter,
  input  logic [4:0]   returning_word,
  input  logic         stream_start,
  input  logic         stream_hold,
  input  logic         stream_move,
  input  logic         stream_issue,
  input  logic         stream_issue1,
  input  logic         stream_tail,
  input  logic         stream_tail1,
  input  logic         stream_inject,
  input  logic         s8_first,
  input  logic         s8_stream,
  input  logic         s8_current,
  input  logic         s8_set,
  input  logic [4:0]   s5_word,
  output logic         s9_extend,
  output logic         s9_write,
  output logic [15:0]  s9_value,
  output logic         stream_busy,
  output logic         stream_alive,
  output logic         stream_live,
  output logic [4:0]   stream_more,
  output logic [4:0]   hold_more,
  output logic         stream1_busy,
  output logic         stream1_alive,
  output logic         stream1_live,
  output logic         stream1_more,
  output logic         s5_live
);

  logic                 m_valid;
  logic [12:0]          m_target;
  logic [12:0]          m_query;
  logic [23:0]          m_address;
  logic [23:0]          recirc_address;
  logic                 recirc_active;
  logic [12:0]          recirc_target;
  logic [12:0]          recirc_query;
  logic                 s7_fetch;
  logic                 s7_write;
  logic [12:0]          s7_target;
  logic [12:0]          s7_query;
  logic [12:0]          s7_remain;
  logic [PART_BITS-1:0] s7_target_part;
  logic [PART_BITS-1:0] s7_query_part;
  logic [12:0]          s9_target;
  logic [12:0]          s9_query;
  logic [LEFT_BITS-1:0] s9_left;
  logic                 stream_stop;
  logic                 stream1_stop;

  lane_select u_select (
    .clk           (pipe_clk),
    .lane_index    (lane_index),
    .tlen          (tlen),
    .qlen          (qlen),
    .s2_word       (s2_word),
    .s3_word       (s3_word),
    .s3_step_zero  (s3_step_zero),
    .s3_null_x     (s3_null_x),
    .s3_null_oe    (s3_null_oe),
    .s3_null_e     (s3_null_e),
    .source_x      (source_x),
    .source_m_low  (source_m_low),
    .source_m_high (source_m_high),
    .source_i      (source_i),
    .source_d      (source_d),
    .s4_word       (s4_word),
    .i_wdata       (i_wdata),
    .d_wdata       (d_wdata),
    .origin        (origin),
    .m_valid       (m_valid),
    .m_target      (m_target),
    .m_query       (m_query),
    .m_address     (m_address)
  );

  lane_fetch u_fetch (
    .clk            (clk),
    .pipe_clk       (pipe_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .tlen           (tlen),
    .qlen           (qlen),
    .lane_index     (lane_index),
    .end_index      (end_index),
    .seq_wen_target (seq_wen_target),
    .seq_wen_query  (seq_wen_query),
    .seq_waddr      (seq_waddr),
    .seq_wdata      (seq_wdata),
    .s4_valid       (s4_valid),
    .m_valid        (m_valid),
    .m_target       (m_target),
    .m_query        (m_query),
    .m_address      (m_address),
    .s5_word        (s5_word),
    .stream_start   (stream_start),
    .stream_hold    (stream_hold),
    .stream_move    (stream_move),
    .stream_issue   (stream_issue),
    .stream_issue1  (stream_issue1),
    .stream_tail    (stream_tail),
    .stream_tail1   (stream_tail1),
    .stream_inject  (stream_inject),
    .stream_stop    (stream_stop),
    .stream1_stop   (stream1_stop),
    .s9_extend      (s9_extend),
    .s9_target      (s9_target),
    .s9_query       (s9_query),
    .s9_left        (s9_left),
    .stream_busy    (stream_busy),
    .stream_alive   (stream_alive),
    .stream_live    (stream_live),
    .stream_more    (stream_more),
    .hold_more      (hold_more),
    .stream1_busy   (stream1_busy),
    .stream1_alive  (stream1_alive),
    .stream1_live   (stream1_live),
    .stream1_more   (stream1_more),
    .s5_live        (s5_live),
    .recirculate    (recirculate),
    .recirc_active  (recirc_active),
    .recirc_target  (recirc_target),
    .recirc_query   (recirc_query),
    .recirc_address (recirc_address),
    .s7_fetch       (s7_fetch),
    .s7_write       (s7_write),
    .s7_target      (s7_target),
    .s7_query       (s7_query),
    .s7_remain      (s7_remain),
    .s7_target_part (s7_target_part),
    .s7_query_part  (s7_query_part)
  );

  lane_match u_match (
    .pipe_clk       (pipe_clk),
    .rst_n          (rst_n),
    .s8_first       (s8_first),
    .s8_stream      (s8_stream),
    .s8_current     (s8_current),
    .s8_set         (s8_set),
    .s7_fetch       (s7_fetch),
    .s7_write       (s7_write),
    .s7_target      (s7_target),
    .s7_query       (s7_query),
    .s7_remain      (s7_remain),
    .s7_target_part (s7_target_part),
    .s7_query_part  (s7_query_part),
    .s9_extend      (s9_extend),
    .s9_write       (s9_write),
    .s9_value       (s9_value),
    .s9_target      (s9_target),
    .s9_query       (s9_query),
    .s9_left        (s9_left),
    .stream_stop    (stream_stop),
    .stream1_stop   (stream1_stop)
  );

  lane_extend u_extend (
    .pipe_clk      (pipe_clk),
    .rst_n         (rst_n),
    .delay_enter  (delay_enter),
    .s9_extend     (s9_extend),
    .s9_target     (s9_target),
    .lane_index    (lane_index),
    .returning_word (returning_word),
    .recirc_active (recirc_active),
    .recirc_target (recirc_target),
    .recirc_query  (recirc_query),
    .recirc_address (recirc_address)
  );

endmodule
