diff --git a/rtl/engine/engine_ctrl.sv b/rtl/engine/engine_ctrl.sv
index 21071cb..4eda7f8 100644
--- a/rtl/engine/engine_ctrl.sv
+++ b/rtl/engine/engine_ctrl.sv
@@ -53,6 +53,7 @@ module engine_ctrl
   output logic        stream_move,
   output logic        stream_issue,
   output logic        stream_tail,
+  output logic        stream_inject,
   output logic        s8_first,
   output logic        s8_stream,
   output logic        s8_current,
@@ -288,6 +289,9 @@ module engine_ctrl
   // A word whose extension is still running blocks the launch of every word that reads it,
   // and of the word four steps later that would overwrite its slot. The three rows that the
   // next word can read are picked a cycle ahead from the next scoreboard value.
+  // Every write-back sets its word's bit if a lane still extends and clears it otherwise,
+  // streamed or not and whatever its generation. A window that a tail start takes with no
+  // window left in any lane is therefore the last of its word and clears the bit itself.
   always_comb begin
     pending_next = pending;
     if (slot_valid[9]) begin
@@ -332,8 +336,8 @@ module engine_ctrl
 
   // STREAM
   // A word streams from its delayed window, so that a word with two windows never pays for
-  // windows fetched ahead, or from its first window once launching has stopped. While one word
-  // streams, the next one waits in the hold and takes over in the cycle in which the stream
+  // windows fetched ahead, or from the window in stage 5 once launching has stopped. While one
+  // word streams, the next one waits in the hold and takes over in the cycle in which the stream
   // fetches its last window or its last lane stops, so its windows follow without a gap.
   always_comb begin
     occupied = 3'd0;
@@ -378,11 +382,12 @@ module engine_ctrl
   assign stream_load = stream_start || stream_move || stream_tail;
   assign drop = s8_current && (stream_alive != 4'd0) && (stream_live == 4'd0);
 
-  // Once launching has stopped, a launched word in stage 5 streams at once, its second window
-  // taken straight from its first, because nothing else needs the stage.
-  assign stream_tail = slot_valid[5] && slot_first[5] && !slot_delayed[5] && !slot_stream[5] && (s5_live != 4'd0)
-                     && !launching && !streaming && !hold_valid && !stream_start
-                     && !slot_valid[4] && !delay_valid[RECIRC_DELAY];
+  // Once launching has stopped, a launched word's first window or a delayed window in stage 5
+  // loads the stream at once. A launched word with stage 4 empty has its second window taken
+  // straight from its first. Any other tail stream fetches from the next free slot.
+  assign stream_tail = slot_valid[5] && slot_first[5] && !slot_stream[5] && (s5_live != 4'd0)
+                     && !launching && !streaming && !hold_valid && !stream_start;
+  assign stream_inject = stream_tail && !slot_delayed[5] && !slot_valid[4] && !delay_valid[RECIRC_DELAY];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -437,7 +442,7 @@ module engine_ctrl
       slot_valid[2] <= slot_valid[1];
       slot_valid[3] <= slot_valid[2];
       slot_valid[4] <= slot_valid[3];
-      slot_valid[5] <= slot_valid[4] || delay_valid[RECIRC_DELAY] || (stream_issue && !drop) || stream_tail;
+      slot_valid[5] <= slot_valid[4] || delay_valid[RECIRC_DELAY] || (stream_issue && !drop) || stream_inject;
       for (int i = 6; i <= 8; i++) begin
         slot_valid[i] <= slot_valid[i - 1] && !(drop && slot_stream[i - 1] && (slot_gen[i - 1] == stream_gen));
       end
@@ -462,7 +467,7 @@ module engine_ctrl
     end else if (stream_issue) begin
       slot_step[5] <= stream_step;
       slot_word[5] <= stream_word;
-    end else if (stream_tail) begin
+    end else if (stream_inject) begin
       slot_step[5] <= slot_step[5];
       slot_word[5] <= slot_word[5];
     end else begin
@@ -483,8 +488,8 @@ module engine_ctrl
 
   // A stream's windows after its first chain on the window ahead of them in the lanes. Each
   // load of a new stream counts the generation on, so the last windows of one stream cannot
-  // stop the lanes of the next. Two loads are never in consecutive cycles, so at most two fall
-  // between a window's fetch and its stage 8, and two bits never wrap to the same value.
+  // stop the lanes of the next. At most three loads fall between a window's fetch and its
+  // stage 8, and a window that a tail start takes meets at most two, so two bits never wrap.
   // When stage 8 stops the stream's last lane, its windows behind it are dropped, so that a
   // job's end does not wait for windows that cannot write.
   always_ff @(posedge clk) begin
@@ -493,7 +498,7 @@ module engine_ctrl
         slot_stream[i] <= 1'b0;
       end
     end else begin
-      slot_stream[5] <= stream_issue || stream_tail;
+      slot_stream[5] <= stream_issue || stream_inject;
       slot_stream[6] <= slot_stream[5] || stream_tail;
       for (int i = 7; i <= PIPE; i++) begin
         slot_stream[i] <= slot_stream[i - 1];
@@ -502,9 +507,9 @@ module engine_ctrl
   end
 
   always_ff @(posedge clk) begin
-    slot_first[5]   <= !stream_tail && (!stream_issue || stream_fresh);
+    slot_first[5]   <= !stream_inject && (!stream_issue || stream_fresh);
     slot_delayed[5] <= recirculate;
-    slot_gen[5]     <= stream_tail ? stream_gen + 2'd1 : stream_gen;
+    slot_gen[5]     <= stream_inject ? stream_gen + 2'd1 : stream_gen;
     slot_gen[6]     <= stream_tail ? stream_gen + 2'd1 : slot_gen[5];
     for (int i = 6; i <= PIPE; i++) begin
       slot_first[i]   <= slot_first[i - 1];
@@ -586,13 +591,21 @@ module engine_ctrl
   // cycles after the launch from a word that was not yet held may yield stage 5 to it, because
   // the launch could not see it. The held word takes the next generation, since its move is the
   // next load.
+  // Loads may fall in consecutive cycles, so the generation is checked where it acts: a window
+  // of the current generation in stage 8 belongs to the streaming word. No window may still be
+  // on its way once the end is accepted, and no scoreboard bit may outlive its job.
   always_ff @(posedge clk) begin
     if (rst_n) begin
       assert (!(slot_valid[4] && delay_valid[RECIRC_DELAY]));
       assert (!(slot_valid[4] && streaming && slot_stream[5])
               || (($past(stream_load, 1) || $past(stream_load, 2) || $past(stream_load, 3))
                   && !($past(hold_valid, 4) && (stream_gen == $past(stream_gen, 4) + 2'd1))));
-      assert (!(stream_load && $past(stream_load)));
+      assert (!s8_current || ((slot_step[8] == stream_step) && (slot_word[8] == stream_word)));
+      assert ((state != STATE_DONE)
+              || !(slot_valid[5] || slot_valid[6] || slot_valid[7] || slot_valid[8] || slot_valid[9]
+                   || delay_valid[1] || delay_valid[2] || delay_valid[3] || delay_valid[4]
+                   || hit_q || streaming || hold_valid));
+      assert (!done_valid || (pending == '0));
     end
   end
 
diff --git a/rtl/engine/lane.sv b/rtl/engine/lane.sv
index 39ddcf4..b4ed96b 100644
--- a/rtl/engine/lane.sv
+++ b/rtl/engine/lane.sv
@@ -43,6 +43,7 @@ module lane
   input  logic         stream_move,
   input  logic         stream_issue,
   input  logic         stream_tail,
+  input  logic         stream_inject,
   input  logic         s8_first,
   input  logic         s8_stream,
   input  logic         s8_current,
@@ -128,6 +129,7 @@ module lane
     .stream_move    (stream_move),
     .stream_issue   (stream_issue),
     .stream_tail    (stream_tail),
+    .stream_inject  (stream_inject),
     .stream_stop    (stream_stop),
     .s9_extend      (s9_extend),
     .s9_target      (s9_target),
diff --git a/rtl/engine/lane_fetch.sv b/rtl/engine/lane_fetch.sv
index 5772d80..f3d1935 100644
--- a/rtl/engine/lane_fetch.sv
+++ b/rtl/engine/lane_fetch.sv
@@ -31,6 +31,7 @@ module lane_fetch
   input  logic                 stream_move,
   input  logic                 stream_issue,
   input  logic                 stream_tail,
+  input  logic                 stream_inject,
   input  logic                 stream_stop,
   input  logic                 s9_extend,
   input  logic [12:0]          s9_target,
@@ -66,7 +67,10 @@ module lane_fetch
   logic [LEFT_BITS-1:0] stream_left;
   logic [12:0]          remain;
   logic                 tail_more;
+  logic [12:0]          tail_less;
   logic [LEFT_BITS-1:0] tail_left;
+  logic [12:0]          tail_target;
+  logic [12:0]          tail_query;
   logic [12:0]          stream_target;
   logic [12:0]          stream_query;
   logic                 hold_alive;
@@ -142,8 +146,8 @@ module lane_fetch
       stream_target <= hold_target;
       stream_query  <= hold_query;
     end else if (stream_tail) begin
-      stream_target <= s5_target + 13'(2 * WINDOW_BASES);
-      stream_query  <= s5_query + 13'(2 * WINDOW_BASES);
+      stream_target <= stream_inject ? s5_target + 13'(2 * WINDOW_BASES) : tail_target;
+      stream_query  <= stream_inject ? s5_query + 13'(2 * WINDOW_BASES) : tail_query;
     end else if (stream_issue) begin
       stream_target <= stream_target + 13'(WINDOW_BASES);
       stream_query  <= stream_query + 13'(WINDOW_BASES);
@@ -174,12 +178,12 @@ module lane_fetch
       next_target = stream_target;
       next_query = stream_query;
       next_address = window_address(stream_target, stream_query);
-    end else if (stream_tail) begin
+    end else if (stream_inject) begin
       next_fetch = s5_fetch && tail_more;
       next_write = s5_fetch && tail_more;
-      next_target = s5_target + 13'(WINDOW_BASES);
-      next_query = s5_query + 13'(WINDOW_BASES);
-      next_address = window_address(next_target, next_query);
+      next_target = tail_target;
+      next_query = tail_query;
+      next_address = window_address(tail_target, tail_query);
     end else begin
       next_fetch = s4_valid && m_valid;
       next_write = s4_valid;
@@ -265,7 +269,12 @@ module lane_fetch
   assign target_nearer = ({s5_word, lane_index} > end_index);
   assign remain = target_nearer ? target_left : query_left;
   assign tail_more = (remain > 13'(WINDOW_BASES));
-  assign tail_left = tail_more ? LEFT_BITS'((remain - 13'd1) / 13'(WINDOW_BASES) - 13'd1) : '0;
+  // One subtract serves both forms, since floor((R - W - 1) / W) is one window fewer than
+  // floor((R - 1) / W). A select after the divide made this the engine's slowest path.
+  assign tail_less = stream_inject ? 13'(WINDOW_BASES + 1) : 13'd1;
+  assign tail_left = tail_more ? LEFT_BITS'((remain - tail_less) / 13'(WINDOW_BASES)) : '0;
+  assign tail_target = s5_target + 13'(WINDOW_BASES);
+  assign tail_query = s5_query + 13'(WINDOW_BASES);
   assign s5_live = s5_fetch;
 
   always_ff @(posedge pipe_clk) begin
@@ -307,4 +316,14 @@ module lane_fetch
     s7_query_part  <= s6_query[4] ? query_pair[32 +: PART_BITS] : query_pair[0 +: PART_BITS];
   end
 
+  // CHECKS
+  // A lane that takes part in a tail start loads the windows that the write-back of the window
+  // in stage 5 counts, less the one taken at once.
+  always_ff @(posedge pipe_clk) begin
+    if (rst_n) begin
+      assert (!($past(stream_tail, 4) && $past(s5_fetch, 4) && $past(tail_more, 4))
+              || (s9_left == $past(tail_left, 4) + LEFT_BITS'($past(stream_inject, 4))));
+    end
+  end
+
 endmodule
diff --git a/rtl/engine/wfa_engine.sv b/rtl/engine/wfa_engine.sv
index a5efe34..ede413b 100644
--- a/rtl/engine/wfa_engine.sv
+++ b/rtl/engine/wfa_engine.sv
@@ -72,6 +72,7 @@ module wfa_engine
   logic             stream_move;
   logic             stream_issue;
   logic             stream_tail;
+  logic             stream_inject;
   logic             s8_first;
   logic             s8_stream;
   logic             s8_current;
@@ -175,6 +176,7 @@ module wfa_engine
     .stream_move  (stream_move),
     .stream_issue (stream_issue),
     .stream_tail  (stream_tail),
+    .stream_inject (stream_inject),
     .s8_first     (s8_first),
     .s8_stream    (s8_stream),
     .s8_current   (s8_current),
@@ -275,6 +277,7 @@ module wfa_engine
       .stream_move    (stream_move),
       .stream_issue   (stream_issue),
       .stream_tail    (stream_tail),
+      .stream_inject  (stream_inject),
       .s8_first       (s8_first),
       .s8_stream      (s8_stream),
       .s8_current     (s8_current),
