// Reads the sequence windows of one lane and applies the first shifter level.
module lane_fetch
  import wfa_pkg::*;
(
  input  logic                 clk,
  input  logic                 pipe_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [12:0]          tlen,
  input  logic [12:0]          qlen,
  input  logic [1:0]           lane_index,
  input  logic [6:0]           end_index,
  input  logic [4:0]           s5_word,

  // SEQUENCE LOAD
  input  logic                 seq_wen_target,
  input  logic                 seq_wen_query,
  input  logic [5:0]           seq_waddr,
  input  logic [127:0]         seq_wdata,

  // FIRST WINDOW
  input  logic                 s4_valid,
  input  logic                 m_valid,
  input  logic [12:0]          m_target,
  input  logic [12:0]          m_query,
  input  logic [23:0]          m_address,

  // FURTHER WINDOWS
  input  logic                 stream_start,
  input  logic                 stream_hold,
  input  logic                 stream_move,
  input  logic                 stream_issue,
  input  logic                 stream_issue1,
  input  logic                 stream_tail,
  input  logic                 stream_tail1,
  input  logic                 stream_inject,
  input  logic                 stream_stop,
  input  logic                 stream1_stop,
  input  logic                 s9_extend,
  input  logic [12:0]          s9_target,
  input  logic [12:0]          s9_query,
  input  logic [LEFT_BITS-1:0] s9_left,
  output logic                 stream_busy,
  output logic                 stream_alive,
  output logic                 stream_live,
  output logic [4:0]           stream_more,
  output logic [4:0]           hold_more,
  output logic                 stream1_busy,
  output logic                 stream1_alive,
  output logic                 stream1_live,
  output logic                 stream1_more,
  output logic                 s5_live,
  input  logic                 recirculate,
  input  logic                 recirc_active,
  input  logic [12:0]          recirc_target,
  input  logic [12:0]          recirc_query,
  input  logic [23:0]          recirc_address,

  // STAGE 7
  output logic                 s7_fetch,
  output logic                 s7_write,
  output logic [12:0]          s7_target,
  output logic [12:0]          s7_query,
  output logic [12:0]          s7_remain,
  output logic [PART_BITS-1:0] s7_target_part,
  output logic [PART_BITS-1:0] s7_query_part
);

  logic        next_fetch;
  logic        next_write;
  logic [12:0] next_target;
  logic [12:0] next_query;
  logic [23:0] next_address;
  logic [LEFT_BITS-1:0] stream_left;
  logic [12:0]          remain;
  logic                 tail_more;
  logic [12:0]          tail_less;
  logic [LEFT_BITS-1:0] tail_left;
  logic [12:0]          tail_target;
  logic [12:0]          tail_query;
  logic [12:0]          stream_target;
  logic [12:0]          stream_query;
  logic [LEFT_BITS-1:0] stream1_left;
  logic [12:0]          stream1_target;
  logic [12:0]          stream1_query;
  logic                 hold_alive;
  logic [LEFT_BITS-1:0] hold_left;
  logic [12:0]          hold_target;
  logic [12:0]          hold_query;

  logic        s5_fetch;
  logic        s5_write;
  logic [12:0] s5_target;
  logic [12:0] s5_query;
  logic [5:0]  target_even_addr;
  logic [5:0]  target_odd_addr;
  logic [5:0]  query_even_addr;
  logic [5:0]  query_odd_addr;

  logic [12:0] target_left;
  logic [12:0] query_left;
  logic        target_nearer;

  logic        s6_fetch;
  logic        s6_write;
  logic [12:0] s6_target;
  logic [12:0] s6_query;
  logic [12:0] s6_remain;
  logic [63:0] target_even;
  logic [63:0] target_odd;
  logic [63:0] query_even;
  logic [63:0] query_odd;
  logic [127:0] target_pair;
  logic [127:0] query_pair;

  // STREAM
  // The lane follows the streaming word while its windows match, up to its nearer sequence end.
  // A stop seen in stage 8 ends its share at once, and windows already fetched for it are dropped.
  always_ff @(posedge pipe_clk) begin
    if (stream_hold) begin
      hold_alive  <= s9_extend;
      hold_left   <= s9_left;
      hold_target <= s9_target;
      hold_query  <= s9_query;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      stream_alive <= 1'b0;
      stream_left  <= '0;
    end else if (stream_start) begin
      stream_alive <= s9_extend;
      stream_left  <= s9_left;
    end else if (stream_move) begin
      stream_alive <= hold_alive;
      stream_left  <= hold_left;
    end else if (stream_tail) begin
      stream_alive <= s5_fetch;
      stream_left  <= tail_left;
    end else begin
      if (stream_stop) begin
        stream_alive <= 1'b0;
      end
      if (stream_issue && stream_busy) begin
        stream_left <= stream_left - 1'b1;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (stream_start) begin
      stream_target <= s9_target;
      stream_query  <= s9_query;
    end else if (stream_move) begin
      stream_target <= hold_target;
      stream_query  <= hold_query;
    end else if (stream_tail) begin
      stream_target <= stream_inject ? s5_target + 13'(2 * WINDOW_BASES) : tail_target;
      stream_query  <= stream_inject ? s5_query + 13'(2 * WINDOW_BASES) : tail_query;
    end else if (stream_issue) begin
      stream_target <= stream_target + 13'(WINDOW_BASES);
      stream_query  <= stream_query + 13'(WINDOW_BASES);
    end
  end

  assign stream_busy = stream_alive && (stream_left != '0);
  assign stream_live = stream_alive && !stream_stop;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      stream_more[k] = stream_live && (stream_left > LEFT_BITS'(k));
      hold_more[k] = hold_alive && (hold_left > LEFT_BITS'(k));
    end
  end

  // STREAM SET 1
  // Set 1 takes only tail starts, always in the later form, so it loads what set 0 loads then.
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      stream1_alive <= 1'b0;
      stream1_left  <= '0;
    end else if (stream_tail1) begin
      stream1_alive <= s5_fetch;
      stream1_left  <= tail_left;
    end else begin
      if (stream1_stop) begin
        stream1_alive <= 1'b0;
      end
      if (stream_issue1 && stream1_busy) begin
        stream1_left <= stream1_left - 1'b1;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (stream_tail1) begin
      stream1_target <= tail_target;
      stream1_query  <= tail_query;
    end else if (stream_issue1) begin
      stream1_target <= stream1_target + 13'(WINDOW_BASES);
      stream1_query  <= stream1_query + 13'(WINDOW_BASES);
    end
  end

  assign stream1_busy = stream1_alive && (stream1_left != '0);
  assign stream1_live = stream1_alive && !stream1_stop;
  assign stream1_more = stream1_live && (stream1_left != '0);

  // WINDOW SOURCE
  always_comb begin
    if (recirculate) begin
      next_fetch = recirc_active;
      next_write = recirc_active;
      next_target = recirc_target;
      next_query = recirc_query;
      next_address = recirc_address;
    end else if (stream_issue) begin
      next_fetch = stream_busy;
      next_write = stream_busy;
      next_target = stream_target;
      next_query = stream_query;
      next_address = window_address(stream_target, stream_query);
    end else if (stream_issue1) begin
      next_fetch = stream1_busy;
      next_write = stream1_busy;
      next_target = stream1_target;
      next_query = stream1_query;
      next_address = window_address(stream1_target, stream1_query);
    end else if (stream_inject) begin
      next_fetch = s5_fetch && tail_more;
      next_write = s5_fetch && tail_more;
      next_target = tail_target;
      next_query = tail_query;
      next_address = window_address(tail_target, tail_query);
    end else begin
      next_fetch = s4_valid && m_valid;
      next_write = s4_valid;
      next_target = m_target;
      next_query = m_query;
      next_address = m_address;
    end
  end

  // STAGE 5 ADDRESSES
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      s5_fetch <= 1'b0;
      s5_write <= 1'b0;
    end else begin
      s5_fetch <= next_fetch;
      s5_write <= next_write;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s5_target        <= next_target;
    s5_query         <= next_query;
    target_even_addr <= next_address[23:18];
    target_odd_addr  <= next_address[17:12];
    query_even_addr  <= next_address[11:6];
    query_odd_addr   <= next_address[5:0];
  end

  // MEMORIES
  rf_64x64 u_target_even (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (s5_fetch),
    .raddr     (target_even_addr),
    .rdata     (target_even),
    .wen       (seq_wen_target),
    .waddr     (seq_waddr),
    .wdata     (seq_wdata[63:0]),
    .wmask     ({64{1'b1}})
  );

  rf_64x64 u_target_odd (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (s5_fetch),
    .raddr     (target_odd_addr),
    .rdata     (target_odd),
    .wen       (seq_wen_target),
    .waddr     (seq_waddr),
    .wdata     (seq_wdata[127:64]),
    .wmask     ({64{1'b1}})
  );

  rf_64x64 u_query_even (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (s5_fetch),
    .raddr     (query_even_addr),
    .rdata     (query_even),
    .wen       (seq_wen_query),
    .waddr     (seq_waddr),
    .wdata     (seq_wdata[63:0]),
    .wmask     ({64{1'b1}})
  );

  rf_64x64 u_query_odd (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (s5_fetch),
    .raddr     (query_odd_addr),
    .rdata     (query_odd),
    .wen       (seq_wen_query),
    .waddr     (seq_waddr),
    .wdata     (seq_wdata[127:64]),
    .wmask     ({64{1'b1}})
  );

  // END DISTANCE
  // On diagonals above the end diagonal the target end is the nearer one, whatever the offset.
  assign target_left = tlen - s5_target;
  assign query_left = qlen - s5_query;
  assign target_nearer = ({s5_word, lane_index} > end_index);
  assign remain = target_nearer ? target_left : query_left;
  assign tail_more = (remain > 13'(WINDOW_BASES));
  // One subtract serves both forms, since floor((R - W - 1) / W) is one window fewer than
  // floor((R - 1) / W). A select after the divide made this the engine's slowest path.
  assign tail_less = stream_inject ? 13'(WINDOW_BASES + 1) : 13'd1;
  assign tail_left = tail_more ? LEFT_BITS'((remain - tail_less) / 13'(WINDOW_BASES)) : '0;
  assign tail_target = s5_target + 13'(WINDOW_BASES);
  assign tail_query = s5_query + 13'(WINDOW_BASES);
  assign s5_live = s5_fetch;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      s6_fetch <= 1'b0;
      s6_write <= 1'b0;
    end else begin
      s6_fetch <= s5_fetch;
      s6_write <= s5_write;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s6_target <= s5_target;
    s6_query  <= s5_query;
    s6_remain <= remain;
  end

  // FIRST SHIFTER LEVEL
  // The lower word of the pair is the even memory's when bit 5 of the offset is clear.
  assign target_pair = s6_target[5] ? {target_even, target_odd} : {target_odd, target_even};
  assign query_pair = s6_query[5] ? {query_even, query_odd} : {query_odd, query_even};

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      s7_fetch <= 1'b0;
      s7_write <= 1'b0;
    end else begin
      s7_fetch <= s6_fetch;
      s7_write <= s6_write;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s7_target      <= s6_target;
    s7_query       <= s6_query;
    s7_remain      <= s6_remain;
    s7_target_part <= s6_target[4] ? target_pair[32 +: PART_BITS] : target_pair[0 +: PART_BITS];
    s7_query_part  <= s6_query[4] ? query_pair[32 +: PART_BITS] : query_pair[0 +: PART_BITS];
  end

  // CHECKS
  function automatic logic [LEFT_BITS-1:0] windows_to_end(logic [12:0] target, logic [12:0] query,
                                                          logic [12:0] target_length, logic [12:0] query_length);
    logic signed [14:0] target_room;
    logic signed [14:0] query_room;
    logic signed [14:0] room;
    target_room = $signed({2'b00, target_length}) - $signed({2'b00, target});
    query_room = $signed({2'b00, query_length}) - $signed({2'b00, query});
    room = (target_room < query_room) ? target_room : query_room;
    return (room > 0) ? LEFT_BITS'((room + 15'(WINDOW_BASES - 1)) / 15'(WINDOW_BASES)) : '0;
  endfunction

  // A lane that takes part in a tail start loads the windows that the write-back of the window
  // in stage 5 counts, less the one taken at once. Set 1 is read from its register in the cycle
  // after the load, before its first fetch. While a lane of set 1 is alive, its count is the
  // number of windows from its address to the nearer sequence end, so a count that runs down
  // out of step with the fetches is seen at once. The pipeline clock stops while the engine is
  // idle, so the checks that look four edges back wait until those edges all follow a reset.
  always_ff @(posedge pipe_clk) begin
    if (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)) begin
      assert (!($past(stream_tail, 4) && $past(s5_fetch, 4) && $past(tail_more, 4))
              || (s9_left == $past(tail_left, 4) + LEFT_BITS'($past(stream_inject, 4))));
      assert (!($past(stream_tail1, 4) && $past(s5_fetch, 4) && $past(tail_more, 4))
              || (s9_left == $past(stream1_left, 3)));
    end
    if (rst_n) begin
      assert (!stream1_alive || (stream1_left == windows_to_end(stream1_target, stream1_query, tlen, qlen)));
    end
  end

endmodule
