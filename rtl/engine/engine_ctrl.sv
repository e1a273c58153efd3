// Runs a job from its header to its completion word and launches the band words of every step.
module engine_ctrl
  import wfa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // LOADER
  output logic        open,
  input  logic        header_valid,
  input  logic [15:0] header_tag,
  input  logic [12:0] header_tlen,
  input  logic [12:0] header_qlen,
  input  logic [3:0]  header_x,
  input  logic [3:0]  header_o,
  input  logic [3:0]  header_e,
  input  logic        load_done,

  // TOP HANDSHAKES
  input  logic        bt_free,
  output logic        done_valid,
  output logic [63:0] done_word,
  input  logic        done_ready,

  // JOB CONSTANTS
  output logic [12:0] tlen,
  output logic [12:0] qlen,
  output logic        pipe_active,

  // LAUNCH
  output logic        launch_valid,
  output logic [7:0]  launch_step,
  output logic [4:0]  launch_word,
  output logic [1:0]  dist_x,
  output logic [1:0]  dist_oe,
  output logic [1:0]  dist_e,

  // SLOT TRACKING
  output logic        s2_valid,
  output logic [4:0]  s2_word,
  output logic [4:0]  s3_word,
  output logic        s3_step_zero,
  output logic        s3_null_x,
  output logic        s3_null_oe,
  output logic        s3_null_e,
  output logic        s4_valid,
  output logic [4:0]  s4_word,
  output logic [6:0]  s4_waddr,
  output logic        recirculate,
  output logic        delay_enter,
  output logic [4:0]  returning_word,
  output logic        stream_start,
  output logic        stream_hold,
  output logic        stream_move,
  output logic        stream_issue,
  output logic        stream_issue1,
  output logic        stream_tail,
  output logic        stream_tail1,
  output logic        stream_inject,
  output logic        s8_first,
  output logic        s8_stream,
  output logic        s8_current,
  output logic        s8_set,
  output logic [4:0]  s5_word,
  output logic [6:0]  end_index,
  output logic        s9_valid,
  output logic [6:0]  s9_waddr,

  // LANE RESULTS
  input  logic [3:0]  s9_extend,
  input  logic [3:0]  s9_write,
  input  logic [63:0] s9_value,
  input  logic [3:0]  stream_busy,
  input  logic [3:0]  stream_alive,
  input  logic [3:0]  stream_live,
  input  logic [19:0] stream_more,
  input  logic [19:0] hold_more,
  input  logic [3:0]  stream1_busy,
  input  logic [3:0]  stream1_alive,
  input  logic [3:0]  stream1_live,
  input  logic [3:0]  stream1_more,
  input  logic [3:0]  s5_live,

  // RING STATUS
  output logic        busy,
  output logic        bt_wait,
  output logic        job_done,
  output logic        step_done,
  output logic        pause_cycle,
  output logic        job_cycle
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_READY,
    STATE_RUN,
    STATE_DONE
  } state_t;

  localparam int PIPE = 9;

  state_t      state;
  logic        bt_free_q;
  logic        done_ready_q;
  logic        bt_flag;
  logic [15:0] tag;
  logic [2:0]  x_half;
  logic [2:0]  oe_half;
  logic [2:0]  e_half;
  logic [7:0]  kend;
  logic [4:0]  end_word;
  logic [1:0]  end_lane;
  logic        launching;
  logic [7:0]  step;
  logic [4:0]  word;
  logic        pause;
  logic        extending;
  logic        may_stream;
  logic        streaming;
  logic        streaming1;
  logic        blocks;
  logic        drop;
  logic        drop1;
  logic [2:0]  occupied;
  logic [4:0]  more;
  logic        more1;
  logic [4:0]  held_more;
  logic [2:0]  waiting;   // held word's windows left
  logic [2:0]  free;
  logic [3:0]  room;      // free slots less the held word's, negative when short
  logic        room_short;
  logic        stage4_free;
  logic        stream_fresh;
  logic [1:0]  stream_gen;
  logic        stream_load;
  logic [7:0]  stream_step;
  logic [4:0]  stream_word;
  logic        tail_ready;
  logic [1:0]  stream1_gen;
  logic [7:0]  stream1_step;
  logic [4:0]  stream1_word;
  logic        hold_valid;
  logic [7:0]  hold_step;
  logic [4:0]  hold_word;
  logic        stall;
  logic        launch;
  logic        end_found;
  logic [7:0]  end_step;
  logic        hit_q;
  logic [7:0]  hit_step_q;
  logic        hit;
  logic [15:0] end_value;
  logic        empty;
  logic [3:0][31:0] pending;
  logic [3:0][31:0] pending_next;
  logic [7:0]  step_after;
  logic [4:0]  word_after;
  logic [7:0]  step_ahead;
  logic [31:0] row_x;
  logic [31:0] row_oe;
  logic [31:0] row_self;
  logic        read_x;
  logic        read_oe;
  logic [4:0]  word_read_oe;
  logic [4:0]  o_plus_e;
  logic [7:0]  kend_next;
  logic [6:0]  kend_index;

  logic        slot_valid [1:PIPE];
  logic        slot_first [5:PIPE];
  logic        slot_delayed [5:PIPE];
  logic        slot_stream [5:PIPE];
  logic [1:0]  slot_gen [5:8];
  logic        slot_set [5:8];
  logic [7:0]  slot_step [1:PIPE];
  logic [4:0]  slot_word [1:PIPE];
  logic        delay_valid [1:RECIRC_DELAY];
  logic [7:0]  delay_step [1:RECIRC_DELAY];
  logic [4:0]  delay_word [1:RECIRC_DELAY];

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bt_free_q    <= 1'b0;
      done_ready_q <= 1'b0;
    end else begin
      bt_free_q    <= bt_free;
      done_ready_q <= done_ready;
    end
  end

  // JOB REGISTERS
  assign o_plus_e = {1'b0, header_o} + {1'b0, header_e};
  assign kend_next = header_tlen[7:0] - header_qlen[7:0];
  assign kend_index = kend_next[6:0] + 7'd64;

  always_ff @(posedge clk) begin
    if (header_valid) begin
      tag      <= header_tag;
      tlen     <= header_tlen;
      qlen     <= header_qlen;
      x_half   <= header_x[3:1];
      oe_half  <= o_plus_e[3:1];
      e_half   <= header_e[3:1];
      kend     <= kend_next;
      end_word <= kend_index[6:2];
      end_lane <= kend_index[1:0];
    end
  end

  assign dist_x = x_half[1:0];
  assign dist_oe = oe_half[1:0];
  assign dist_e = e_half[1:0];

  // JOB STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      bt_flag    <= 1'b1;
      done_valid <= 1'b0;
    end else begin
      done_valid <= 1'b0;
      if (bt_free_q) begin
        bt_flag <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (load_done) begin
            state <= STATE_READY;
          end
        end
        STATE_READY: begin
          if (bt_flag) begin
            state   <= STATE_RUN;
            bt_flag <= 1'b0;
          end
        end
        STATE_RUN: begin
          if (!launching && empty) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          if (done_ready_q) begin
            state      <= STATE_IDLE;
            done_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  assign open = (state == STATE_IDLE);
  assign pipe_active = (state == STATE_RUN);

  // COMPLETION WORD
  always_ff @(posedge clk) begin
    if (state == STATE_DONE) begin
      done_word        <= 64'd0;
      done_word[15:0]  <= tag;
      done_word[19:16] <= end_found ? 4'd0 : 4'd2;
      done_word[27:20] <= end_found ? end_step : 8'(LAST_STEP);
      done_word[35:28] <= kend;
      done_word[38:36] <= x_half;
      done_word[41:39] <= oe_half;
      done_word[44:42] <= e_half;
    end
  end

  // WORD LAUNCH
  // A word that still extends in stage 9 takes that launch cycle. The bubble it leaves reaches
  // the sequence read as the word's next window comes back through the delay line, or as the
  // first window of its stream. While a word streams, launching waits until the windows that
  // the stream and the held word may still need fit in the slots that no launch or delayed word
  // has taken.
  assign extending = slot_valid[9] && !slot_stream[9] && (s9_extend != 4'd0);
  assign pause = stream_start || delay_enter || blocks;
  assign launch = launching && !pause && !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launching <= 1'b0;
      step    <= 8'd0;
      word    <= 5'd0;
    end else if (state == STATE_READY && bt_flag) begin
      launching <= 1'b1;
      step    <= 8'd0;
      word    <= 5'd0;
    end else if (launch) begin
      word <= word + 5'd1;
      if (word == 5'd31) begin
        step <= step + 8'd1;
        if (end_found || hit_q || step == 8'(LAST_STEP)) begin
          launching <= 1'b0;
        end
      end
    end
  end

  assign launch_valid = launch;
  assign launch_step = step;
  assign launch_word = word;

  // SCOREBOARD
  // A word whose extension is still running blocks the launch of every word that reads it,
  // and of the word four steps later that would overwrite its slot. The three rows that the
  // next word can read are picked a cycle ahead from the next scoreboard value.
  // Every write-back sets its word's bit if a lane still extends and clears it otherwise,
  // streamed or not and whatever its generation. A window that a tail start takes with no
  // window left in any lane is therefore the last of its word and clears the bit itself.
  always_comb begin
    pending_next = pending;
    if (slot_valid[9]) begin
      pending_next[slot_step[9][1:0]][slot_word[9]] = (s9_extend != 4'd0);
    end
  end

  always_comb begin
    step_after = step;
    word_after = word;
    if (state == STATE_READY) begin
      step_after = 8'd0;
      word_after = 5'd0;
    end else if (launch) begin
      word_after = word + 5'd1;
      if (word == 5'd31) begin
        step_after = step + 8'd1;
      end
    end
  end

  assign step_ahead = (word_after == 5'd31) ? (step_after + 8'd1) : step_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= '0;
      row_x    <= '0;
      row_oe   <= '0;
      row_self <= '0;
    end else begin
      pending  <= pending_next;
      row_x    <= pending_next[step_after[1:0] - dist_x];
      row_oe   <= pending_next[step_ahead[1:0] - dist_oe];
      row_self <= pending_next[step_after[1:0]];
    end
  end

  assign read_x = (step >= {6'd0, dist_x});
  assign read_oe = (word == 5'd31) ? ({1'b0, step} + 9'd1 >= {7'd0, dist_oe}) : (step >= {6'd0, dist_oe});
  assign word_read_oe = word + 5'd1;
  assign stall = (read_x && row_x[word]) || (read_oe && row_oe[word_read_oe]) || row_self[word];

  // STREAM
  // A word streams from its delayed window, so that a word with two windows never pays for
  // windows fetched ahead, or from the window in stage 5 once launching has stopped. While one
  // word streams, the next one waits in the hold and takes over in the cycle in which the stream
  // fetches its last window or its last lane stops, so its windows follow without a gap.
  // Set 1 takes only tail starts that meet set 0 with windows left, and it fetches in the slots
  // that set 0 leaves, from the very cycle in which stage 8 stops set 0's last lane.
  always_comb begin
    occupied = 3'd0;
    for (int i = 1; i <= 4; i++) begin
      occupied = occupied + {2'd0, slot_valid[i] || delay_valid[i]};
    end
    waiting = 3'd0;
    for (int k = 0; k < 5; k++) begin
      more[k] = stream_more[k] || stream_more[5 + k] || stream_more[10 + k] || stream_more[15 + k];
      held_more[k] = hold_more[k] || hold_more[5 + k] || hold_more[10 + k] || hold_more[15 + k];
      if (hold_valid && held_more[k]) begin
        waiting = 3'(k + 1);
      end
    end
  end

  assign more1 = (stream1_more != 4'd0);

  assign free = 3'd4 - occupied;
  assign room = {1'b0, free} - {1'b0, waiting};
  assign stage4_free = !slot_valid[4] && !delay_valid[RECIRC_DELAY];

  always_comb begin
    case (room)
      4'd0: room_short = more[0];
      4'd1: room_short = more[1];
      4'd2: room_short = more[2];
      4'd3: room_short = more[3];
      4'd4: room_short = more[4];
      default: room_short = 1'b1;
    endcase
  end

  // A write-back reads set 0 after the stops of stage 8, so a stream whose lanes all stop in
  // this cycle is no reason to hold.
  assign streaming = (stream_busy != 4'd0);
  assign streaming1 = (stream1_busy != 4'd0);
  assign may_stream = slot_delayed[9] || !launching;
  assign stream_start = extending && may_stream && !more[0] && !hold_valid;
  assign stream_hold = extending && may_stream && more[0] && !hold_valid;
  assign stream_move = hold_valid && !(stream_issue ? more[1] : more[0]);
  assign delay_enter = extending && !stream_start && !stream_hold;
  // A held word that moves in the launch cycle fetches from the next cycle on, so a free
  // stage 4 in the launch cycle is no slot for it.
  assign blocks = stream_hold || room_short || (hold_valid && (room == 4'd0) && stage4_free);
  assign stream_issue = stage4_free && more[0];
  assign stream_issue1 = stage4_free && !more[0] && more1;
  assign stream_load = stream_start || stream_move || stream_tail;
  // A lane stops only on a current window of its own set, so each drop needs no set term.
  assign drop = (stream_alive != 4'd0) && (stream_live == 4'd0);
  assign drop1 = (stream1_alive != 4'd0) && (stream1_live == 4'd0);

  // Once launching has stopped, a launched word's first window or a delayed window in stage 5
  // loads a tail stream at once, into set 0 while set 0 has no windows left and else into set 1
  // while set 1 has none. A start or a move into set 0 in the same cycle leaves set 1 to it.
  // A launched word with stage 4 empty has its second window taken straight from its first
  // when set 0 takes it and set 1 does not fetch. Any other tail stream fetches from the next
  // free slot.
  assign tail_ready = slot_valid[5] && slot_first[5] && !slot_stream[5] && (s5_live != 4'd0)
                    && !launching && (!hold_valid || stream_move) && !stream_hold;
  assign stream_tail = tail_ready && !streaming && !stream_start && !stream_move;
  assign stream_tail1 = tail_ready && (streaming || stream_start || stream_move) && !streaming1;
  assign stream_inject = stream_tail && !slot_delayed[5] && stage4_free && !stream_issue1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_fresh <= 1'b0;
      stream_gen   <= 2'd0;
      stream1_gen  <= 2'd0;
      hold_valid   <= 1'b0;
    end else begin
      if (stream_load) begin
        stream_gen <= stream_gen + 2'd1;
      end
      if (stream_tail1) begin
        stream1_gen <= stream1_gen + 2'd1;
      end
      if (stream_start || stream_move) begin
        stream_fresh <= 1'b1;
      end else if (stream_tail || stream_issue) begin
        stream_fresh <= 1'b0;
      end
      if (stream_hold) begin
        hold_valid <= 1'b1;
      end else if (stream_move) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      stream_step <= slot_step[9];
      stream_word <= slot_word[9];
    end else if (stream_move) begin
      stream_step <= hold_step;
      stream_word <= hold_word;
    end else if (stream_tail) begin
      stream_step <= slot_step[5];
      stream_word <= slot_word[5];
    end
    if (stream_hold) begin
      hold_step <= slot_step[9];
      hold_word <= slot_word[9];
    end
    if (stream_tail1) begin
      stream1_step <= slot_step[5];
      stream1_word <= slot_word[5];
    end
  end

  // SLOT PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= PIPE; i++) begin
        slot_valid[i] <= 1'b0;
      end
      for (int i = 1; i <= RECIRC_DELAY; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      slot_valid[1] <= launch;
      slot_valid[2] <= slot_valid[1];
      slot_valid[3] <= slot_valid[2];
      slot_valid[4] <= slot_valid[3];
      slot_valid[5] <= slot_valid[4] || delay_valid[RECIRC_DELAY] || stream_issue || stream_issue1 || stream_inject;
      for (int i = 6; i <= 8; i++) begin
        slot_valid[i] <= slot_valid[i - 1] && !(slot_stream[i - 1] && (slot_set[i - 1] ? (drop1 && (slot_gen[i - 1] == stream1_gen))
                                                                                    : (drop && (slot_gen[i - 1] == stream_gen))));
      end
      slot_valid[9] <= slot_valid[8];
      delay_valid[1] <= delay_enter;
      for (int i = 2; i <= RECIRC_DELAY; i++) begin
        delay_valid[i] <= delay_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_step[1] <= step;
    slot_word[1] <= word;
    for (int i = 2; i <= 4; i++) begin
      slot_step[i] <= slot_step[i - 1];
      slot_word[i] <= slot_word[i - 1];
    end
    if (recirculate) begin
      slot_step[5] <= delay_step[RECIRC_DELAY];
      slot_word[5] <= delay_word[RECIRC_DELAY];
    end else if (stream_issue) begin
      slot_step[5] <= stream_step;
      slot_word[5] <= stream_word;
    end else if (stream_issue1) begin
      slot_step[5] <= stream1_step;
      slot_word[5] <= stream1_word;
    end else if (stream_inject) begin
      slot_step[5] <= slot_step[5];
      slot_word[5] <= slot_word[5];
    end else begin
      slot_step[5] <= slot_step[4];
      slot_word[5] <= slot_word[4];
    end
    for (int i = 6; i <= PIPE; i++) begin
      slot_step[i] <= slot_step[i - 1];
      slot_word[i] <= slot_word[i - 1];
    end
    delay_step[1] <= slot_step[9];
    delay_word[1] <= slot_word[9];
    for (int i = 2; i <= RECIRC_DELAY; i++) begin
      delay_step[i] <= delay_step[i - 1];
      delay_word[i] <= delay_word[i - 1];
    end
  end

  // A stream's windows after its first chain on the window ahead of them of the same set. Each
  // load of a set counts its generation on, so the last windows of one stream cannot stop the
  // lanes of the next. At most three loads of a set fall between a window's fetch and its
  // stage 8, and a window that a tail start takes meets at most two, so two bits never wrap.
  // When stage 8 stops the last lane of a set, that set's windows behind it are dropped, so that
  // a job's end does not wait for windows that cannot write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 5; i <= PIPE; i++) begin
        slot_stream[i] <= 1'b0;
      end
    end else begin
      slot_stream[5] <= stream_issue || stream_issue1 || stream_inject;
      slot_stream[6] <= slot_stream[5] || stream_tail || stream_tail1;
      for (int i = 7; i <= PIPE; i++) begin
        slot_stream[i] <= slot_stream[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_first[5]   <= !stream_inject && !stream_issue1 && (!stream_issue || stream_fresh);
    slot_delayed[5] <= recirculate;
    slot_set[5]     <= stream_issue1;
    slot_set[6]     <= slot_set[5] || stream_tail1;
    slot_gen[5]     <= stream_inject ? stream_gen + 2'd1 : (stream_issue1 ? stream1_gen : stream_gen);
    slot_gen[6]     <= stream_tail ? stream_gen + 2'd1 : (stream_tail1 ? stream1_gen + 2'd1 : slot_gen[5]);
    for (int i = 6; i <= PIPE; i++) begin
      slot_first[i]   <= slot_first[i - 1];
      slot_delayed[i] <= slot_delayed[i - 1];
    end
    for (int i = 7; i <= 8; i++) begin
      slot_set[i] <= slot_set[i - 1];
      slot_gen[i] <= slot_gen[i - 1];
    end
  end

  assign recirculate = delay_valid[RECIRC_DELAY];
  assign returning_word = delay_word[RECIRC_DELAY - 1];
  assign s8_first = slot_first[8];
  assign s8_stream = slot_stream[8];
  assign s8_set = slot_set[8];
  assign s8_current = slot_stream[8] && (slot_gen[8] == (slot_set[8] ? stream1_gen : stream_gen));

  // STAGE OUTPUTS
  assign s2_valid = slot_valid[2];
  assign s2_word = slot_word[2];
  assign s3_word = slot_word[3];
  assign s3_step_zero = (slot_step[3] == 8'd0);
  assign s3_null_x = (slot_step[3] < {6'd0, dist_x});
  assign s3_null_oe = (slot_step[3] < {6'd0, dist_oe});
  assign s3_null_e = (slot_step[3] < {6'd0, dist_e});
  assign s4_valid = slot_valid[4];
  assign s4_word = slot_word[4];
  assign s4_waddr = {slot_step[4][1:0], slot_word[4]};
  assign s5_word = slot_word[5];
  assign end_index = {end_word, end_lane};
  assign s9_valid = slot_valid[9];
  assign s9_waddr = {slot_step[9][1:0], slot_word[9]};

  // END TEST
  // Words finish out of order, so the engine keeps the lowest end step seen and reports it only
  // once every launched word has been written back.
  assign end_value = s9_value[end_lane * 16 +: 16];
  assign hit = slot_valid[9] && (slot_word[9] == end_word) && s9_write[end_lane]
             && (end_value == {3'b000, tlen});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q      <= 1'b0;
      hit_step_q <= 8'd0;
      end_found  <= 1'b0;
      end_step   <= 8'd0;
    end else begin
      hit_q      <= hit;
      hit_step_q <= slot_step[9];
      if (state == STATE_READY) begin
        end_found <= 1'b0;
      end else if (hit_q && (!end_found || hit_step_q < end_step)) begin
        end_found <= 1'b1;
        end_step  <= hit_step_q;
      end
    end
  end

  always_comb begin
    empty = !streaming && !streaming1 && !hold_valid;
    for (int i = 1; i <= PIPE; i++) begin
      empty = empty && !slot_valid[i];
    end
    for (int i = 1; i <= RECIRC_DELAY; i++) begin
      empty = empty && !delay_valid[i];
    end
  end

  // RING STATUS
  assign busy = (state != STATE_IDLE);
  assign bt_wait = (state == STATE_READY) && !bt_flag;
  assign job_done = done_valid;
  assign step_done = launch && (word == 5'd31);
  assign pause_cycle = launching && pause;
  assign job_cycle = (state == STATE_RUN) || (state == STATE_DONE);

  // CHECKS
  // A word in stage 4 always moves on, which holds every word whose first window mismatches to
  // nine cycles from its wavefront read to its write-back. A launched word never cuts into a
  // stream that was loaded or held when the word was launched. A stream loaded in the three
  // cycles after the launch from a word that was not yet held may yield stage 5 to it, because
  // the launch could not see it. The held word takes the next generation, since its move is the
  // next load.
  // That check reads set 0 alone, because set 1 is loaded only after launching has stopped.
  // Loads may fall in consecutive cycles, so the generation is checked where it acts: a window
  // of the current generation of a set in stage 8 belongs to that set's word. The two sets never
  // stream one word. No window may still be on its way once the end is accepted, and no
  // scoreboard bit may outlive its job.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(slot_valid[4] && delay_valid[RECIRC_DELAY]));
      assert (!(slot_valid[4] && streaming && slot_stream[5] && !slot_set[5])
              || (($past(stream_load, 1) || $past(stream_load, 2) || $past(stream_load, 3))
                  && !($past(hold_valid, 4) && (stream_gen == $past(stream_gen, 4) + 2'd1))));
      assert (!(s8_current && !slot_set[8]) || ((slot_step[8] == stream_step) && (slot_word[8] == stream_word)));
      assert (!(s8_current && slot_set[8]) || ((slot_step[8] == stream1_step) && (slot_word[8] == stream1_word)));
      assert (!(streaming && streaming1 && (stream_step == stream1_step) && (stream_word == stream1_word)));
      assert ((state != STATE_DONE)
              || !(slot_valid[5] || slot_valid[6] || slot_valid[7] || slot_valid[8] || slot_valid[9]
                   || delay_valid[1] || delay_valid[2] || delay_valid[3] || delay_valid[4]
                   || hit_q || streaming || streaming1 || hold_valid));
      assert (!done_valid || (pending == '0));
    end
  end

endmodule
