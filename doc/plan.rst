==================
Dungun-WFA cluster
==================

Dungun-WFA aligns a query against a target segment with the gap-affine
wavefront algorithm (WFA) and returns the score and an edit transcript. The
cluster is built in ASAP7 for a 1.1 GHz core clock. It contains four identical
alignment engines, hardened once as the partition ``wfa_engine`` and placed
four times, and the top logic of ``dungun_cluster``: the job dispatcher, the
backtrace store, the transcript walker, the result path, the register ring
node, clock and reset control, and the analog team's PLL. The chip has eight
such clusters.

The cluster holds 88 SRAM macros. Its cell counts, against those planned,
are given under Size below.

The ports, formats and registers are specified in ``doc/interface.rst``. The
review of this plan is kept in ``doc/design_review.rst`` and the hand-off
figures in ``doc/integration.rst``.

Names
=====

These names are used by the sign-off limits and the flow, so they are not
renamed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - levels
     - ``engine``, ``cluster``
   * - modules
     - ``wfa_engine`` (partition), ``dungun_cluster`` (top)
   * - engine instances
     - ``u_engine0`` to ``u_engine3``, west to east
   * - PLL black box
     - module and LEF macro ``pll``, instance ``u_pll``
   * - clocks
     - ``core_clk``, ``fabric_clk``, ``ring_clk``, ``ref_clk``
   * - modes
     - ``func``, ``shift``
   * - window size
     - ``WINDOW_BASES`` in ``wfa_pkg``, 16 to 32, built at 32
   * - throughput figure
     - bench line ``FIGURE diagonals_per_cycle``, sign-off figure
       ``bench_diagonals_per_cycle``


Algorithm
=========

This section is the rule that the model, the RTL and the testbench share.

Bases and penalties
-------------------

Bases are packed in two bits, A = 00, C = 01, T = 10 and G = 11, as in
"Architecture Exploration of FPGA Based Accelerators for BioInformatics
Applications", section 5.3.1. Base *i* of a sequence sits in bits
[2i+1:2i] of its packed stream. Two bases match when both bits of the XNOR of
their codes are 1, the paired-bit test of section 5.3.4 of the same book.
There the matches of a window are summed, whereas we count only the leading
matches, up to the first mismatch.

The penalties are even. The legal values are mismatch x in {2, 4, 6}, gap
extend e in {2, 4, 6} and gap open o in {0, 2, 4}, with o + e at most 6. We
index steps by t = score / 2, so a step looks back by one of three distances,
each 1 to 3:

- dx = x / 2 for a mismatch
- doe = (o + e) / 2 for a gap open
- de = e / 2 for a gap extend

A step therefore reads at most three steps back, and the wavefront store
keeps four steps.

Diagonals and offsets
---------------------

The diagonal is k = h - v, where h is the offset in the target and v the
offset in the query. The band is k = -64 to +63, 128 diagonals, with index
j = k + 64. Word w = j / 4 (0 to 31) holds four diagonals, and lane j % 4
takes one of them.

Offsets are 16-bit signed values. The most negative value, 16'h8000, is the
null offset. The following rules apply to nulls:

- A null candidate stays null, and nothing is added to it.
- A candidate is nulled when it lies past either end, that is when h > tlen
  or h - k > qlen. This trimming is applied to each candidate before the
  maximum, after the +1 of the I candidates.
- Diagonals outside the band (k - 1 < -64 or k + 1 > 63) read as null.
- Steps before 0 read as null.

Recurrences
-----------

Step 0 has M(0,0) = extend(0, 0), and every other M, I and D of step 0 is
null. For t >= 1 and every k in the band::

    I(t,k) = max(M(t-doe, k-1) + 1, I(t-de, k-1) + 1)     tie: open (from M)
    D(t,k) = max(M(t-doe, k+1),     D(t-de, k+1))         tie: open (from M)
    X(t,k) = M(t-dx, k) + 1
    M(t,k) = max(X(t,k), I(t,k), D(t,k))                  tie: X, then I, then D
    M(t,k) = extend(M(t,k), k)                            if not null

The extension advances h while h < tlen, h - k < qlen and
target[h] = query[h - k].

Origin bits
-----------

Every (t, k) records a 4-bit origin nibble, decided before extension. Null
entries give 0, and (0, 0) gives an M origin of 3.

====  =========================================================
bits  meaning
====  =========================================================
1:0   M origin (0 mismatch, 1 from I, 2 from D, 3 start)
2     I origin (0 open, 1 extend)
3     D origin (0 open, 1 extend)
====  =========================================================

End of a job
------------

The end diagonal is kend = tlen - qlen. A job ends at the first step t at
which M(t, kend) = tlen. Words can complete out of order, and when dx and de
are both 2 or more a later step can reach the end first (case R3 of the
design review). An end found at step t is therefore accepted only once every
word of every earlier step has been written back, and it is reported only if
no earlier step also ends.

======  ===================================================================
status  case
======  ===================================================================
0       good, the end was reached
1       kend < -64 or kend > 63, so the end lies outside the band
2       no end in steps 0 to 255, all of which were computed
3       malformed header
======  ===================================================================

For status 1 and 3 no step is computed. Lengths are 1 to 4,096 bases. The
backtrace store holds 256 steps, which sets the limit of status 2.

Transcript and replay
---------------------

The walker traces from (tend, kend) in M back to (0, 0) and emits 2-bit
operation codes, last operation first. Matches are not sent.

====  ====  ===========================================================
code  name  meaning
====  ====  ===========================================================
0     X     mismatch
1     I     insertion open, consumes a target base (to k + 1)
2     D     deletion open, consumes a query base (to k - 1)
3     E     gap extend, continues the gap that its open started
====  ====  ===========================================================

The walker follows the origin bits:

- In M at (t, k), origin 3 stops, origin 0 emits X and goes to M(t-dx, k),
  origin 1 goes to I(t, k) and origin 2 goes to D(t, k).
- In I at (t, k), bit 2 = 0 emits I and goes to M(t-doe, k-1), and bit 2 = 1
  emits E and goes to I(t-de, k-1).
- In D at (t, k), bit 3 = 0 emits D and goes to M(t-doe, k+1), and bit 3 = 1
  emits E and goes to D(t-de, k+1).

Every code spans at least one step, so a transcript holds at most tend
codes.

The host replays the codes in path order, the reverse of emission. It
extends from (0, 0) first, then for each code:

- X adds 1 to h and to v, then extends.
- I, or E after I, adds 1 to h.
- D, or E after D, adds 1 to v.
- After the last code of a gap (the next code is not E) it extends.

Matches are not extended between a gap's open and its extends. The replay
must reach (tlen, qlen), and the score (x for each X, o + e for each I or D
and e for each E) must equal 2 x tend. The replay then gives the same path,
and so the CIGAR. Three codes are not enough, because two gaps of one kind
with no match between them replay differently from one longer gap (case R1).
The model contains the replay, so the testbench checks every transcript
against its score.


Engine
======

Every cycle each of the four lanes of an engine takes one diagonal. A step
sweeps the band as 32 words of four diagonals, so it costs 32 launch cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``engine_ctrl``
     - job state, step counter, end and limit tests, done word, ``bt_free``
       flag
   * - ``seq_loader``
     - load bus into the sequence memories of all four lanes at once
   * - ``wf_store``
     - the four wavefront memories, the step ring, neighbour words for k - 1
       and k + 1
   * - ``lane`` (x4)
     - candidate maximum and origin bits, sequence addresses, window fetch,
       alignment shift, compare, leading-match count, write-back
   * - ``origin_pack``
     - origin stream, one beat per word in band order
   * - ``ring_stop``
     - the engine's ring node (ID, revision, status and counters)

Lane pipeline
-------------

At most 9 cycles are allowed from a diagonal's wavefront reads to the
write-back of its extended offset when the first window mismatches. We use
all nine.

=====  ===================================================================
stage  work
=====  ===================================================================
1      wavefront memory read (address registered)
2      memory outputs registered
3      candidate adds and maximum, origin bits
4      sequence word addresses, even and odd select
5      sequence memory read
6      memory outputs registered, first shifter level
7      remaining shifter levels and XNOR
8      paired-bit AND, end mask and leading-match count
9      offset add and write-back
=====  ===================================================================

A lane whose first window mismatches is written back in stage 9 with the
memory's bit write mask, so the bound holds for it whatever the other lanes
of its word do. Stage 5 takes a launched word from stage 4 before any
further window, and an assertion in ``engine_ctrl`` checks in every run that
no delayed window meets a word in stage 4, which holds the bound. A second
assertion checks that a launched word never reaches stage 4 while a stream
that fetched a window in the cycle before still has windows to fetch, unless
that stream was loaded in one of the three cycles after the word's launch
and its word was not in the hold at the launch. The launch rule below sees
only the stream and the held word of the launch cycle, so a stream loaded
later may yield stage 5 to the word once.

Extension windows
-----------------

A lane compares ``WINDOW_BASES`` bases per window. The compare is masked at
min(tlen - h, qlen - v), so reaching either sequence end counts as a
mismatch and no fetch runs past an end.

A word in which any lane matches a whole window takes further windows as a
whole word, until every lane has mismatched or reached an end. Their
addresses are known in advance (h and v advance by ``WINDOW_BASES``), so no
launch is needed for them. Each lane reads its own sequence memories, so one
slot serves the windows of all four lanes.

- The second window takes the delay line. The word's write-back cycle
  launches nothing, and the bubble it leaves reaches stage 5 just as the
  word returns through four delay registers, five cycles later. Each lane
  delays only its target offset. A lane that extends matched its window in
  full, so its query offset is the target offset less the diagonal, and the
  last delay stage forms it from the word's number there.
- From its delayed window on, a word that still extends streams. Its windows
  enter stage 5 one a cycle whenever no launched or delayed word needs the
  stage. A lane stops fetching at its sequence end, which is known from the
  remaining length, and when stage 8 finds its run ended. Windows fetched
  ahead of that decision write nothing.
- While launching, one word streams at a time, in stream set 0. A second
  word that is ready to stream waits in a hold register and takes over in
  the cycle in which the first fetches its last window or loses its last
  lane. Any further word takes the delay line again.
- Once launching has stopped, nothing but the last launched words and
  delayed windows still on their way needs stage 5. A launched word's first
  window or a delayed window that reaches stage 5 then starts a tail stream
  at once, in set 0 if no lane of set 0 has windows left and no
  write-back starts or moves a word into set 0 in that cycle, or else in
  set 1 if no lane of set 1 has windows left, and only while no word waits
  in the hold. A tail start in set 0 with a launched word's window, stage 4 empty
  and no fetch from set 1 in that cycle takes the second window from the
  first in the next cycle. Every other tail start loads its set with the
  window after the one in stage 5, which the set fetches in a later free
  slot. A word whose window is written back after that streams from its
  write-back in set 0 or waits in the hold.
- Set 0 fetches first. Set 1 fetches in a free slot only when no lane of
  set 0 that stage 8 leaves running has windows left, so set 1 takes the
  slot in the very cycle in which stage 8 stops set 0's last lane.

Launching waits while set 0 or a held word still needs slots. In each
cycle the engine counts the launched and delayed words in stages 1 to 4,
whose stage 5 slots are taken. It launches only if the windows left to the
stream and to the held word together fit in the free slots before the new
word reaches stage 5. Each word needs as many slots as its lane with the
most windows left, and a lane whose run ends in stage 8 counts as done in
that same cycle. A held word that moves into the stream in the launch cycle
cannot use that cycle's slot, which then counts as taken. Set 1 is loaded
only after launching has stopped, so the launch rule never sees it. When
the last lane of a set stops, that set's windows in stages 5 to 7 are
dropped, so that the end of a job never waits for windows that cannot
write. Every load of a set (a start, a move out of the hold or a tail
start) counts that set's two-bit generation on. Each window in stages 5 to
8 carries the number of its set and that set's generation, and the stop
signals of stage 8 act only on the lanes of the window's own set and only
for its current generation, so the last windows of one stream cannot stop
the lanes of the next. One bit was not enough, because a window fetched
before two loads matched the third stream and stopped one of its lanes
early, which left the word pending and hung the engine.

Release 1.1 started a tail stream only from a launched word's first window
and only with stage 4 empty, which after the last launches is mostly the
last launched word alone. A word launched among the last few learned in
stage 8 that it extends, and its next window reached stage 5 several cycles
behind the last launched word (see Step-cost bound). The tail start of
release 1.2 removes that gap for a word whose window reaches stage 5 while
the stream is free. A delayed window in stage 5 with stage 4 empty still
leaves the next slot empty, because its next window comes through the
stream registers a cycle later. Fetching that window at once as well gave
every random repeat job the same cycles in the model (run record Engine
step cost: tail streams that start at once (model)), so we did not build
it. The tail start is built as follows, with no new register.

- Condition in cycle p. The slot in stage 5 is valid, is a launched word's
  first window or a delayed window, is not a streamed window, and has at
  least one lane that fetches. Launching has stopped, no lane of the stream
  has windows left at the start of cycle p (before that cycle's fetch),
  no word waits in the hold and no stream starts in cycle p. This is the
  condition of ``stream_tail`` in release 1.1 without its terms for a
  delayed slot and for an empty stage 4.
- Form. The tail start is "at once" when the slot is a launched word's and
  stage 4 is empty (no launched word in stage 4 and no delayed window about
  to enter stage 5). It then injects the second window into stage 5 in
  cycle p + 1, as in release 1.1. In every other case it is "later" and
  injects nothing, and the stream's first fetch falls at the end of cycle
  p + 1 at the earliest.
- Control, both forms. The stream's step and word are loaded from stage 5,
  the generation counts on, and the window in stage 5 enters stage 6 marked
  as streamed with the new generation, so that its stage 8 result stops the
  stream's lanes and its write-back starts nothing. The fresh flag
  (``stream_fresh``) is cleared, so the first window fetched later chains
  on the window in stage 5. The word's scoreboard bit is left as it is
  (see the scoreboard below).
- Lanes, both forms. A lane takes part if it fetches in stage 5 (a valid M
  offset for a launched word, a lane still extending for a delayed window).
  R5 is the distance to the nearer sequence end that every lane forms in
  stage 5 for every window, launched, delayed or streamed, from the
  window's address registers of stage 5. It feeds the end mask of stages 7
  and 8. For window j of a diagonal, R5 = R - (j - 1) W. A lane loads its
  stream address with the address in stage 5 plus 2W and its windows left
  with floor((R5 - 1) / W) - 1 at once, or the address plus W and
  floor((R5 - 1) / W) later. A lane with R5 <= W loads no windows left.

R5, both sums and the divide exist in the released lane (the end distance
of stage 5, the injected second window's address, release 1.1's stream
address and its count). Each lane gains a two-way select on its two 13-bit
stream addresses and on the constant that its count subtracts from R5
before the divide (W + 1 at once, 1 later), and no flop. The control gains
one signal to the lanes, ``stream_inject``, the at-once form of
``stream_tail``, and loses two terms of the release 1.1 condition.
Synthesis of the patched engine keeps every register of release 1.1 under
its name and gives 17,751 cells with 2,632 um2 of cell area, against
17,827 and 2,635 um2 in run r7 (run record Engine: tail streams that start
at once (RTL)). The placed utilization should therefore stay near the
68.9% of run r7. The select comes from registers of the control and from
the lanes' fetch flags of stage 5, so no path runs from a lane's stage 5
offset through the load condition. That path grew the variant that we did
not keep (a tail start while the last launched word is still in stage 4,
conditioned on some lane having a window past its first, in the run record
"Engine step cost: launches past a held word"). The new rule needs no such
condition, because a tail start whose lanes have no window left leaves the
stream free in the next cycle and changes no cycle count.

With one set, a tail stream whose lanes all stop in its start window held
the set until that window's stage 8, and a word that passed stage 5
meanwhile streamed only from its write-back, three slots late (the two
misses of release 1.2 in Step-cost bound). Stream set 1 takes such a word.
It is built as a copy of set 0's registers without the write-back and hold
paths, as follows.

- Registers. Each lane gains ``stream1_alive``, ``stream1_left`` and the
  two stream addresses ``stream1_target`` and ``stream1_query``, and its
  match stage gains a second chain bit ``chain1``. A streamed window counts
  only while the window before it in its set matched in full, and the
  windows of the two sets can pass stage 8 in turn (set 0's tail window,
  set 1's tail window, then set 0's second window), so one chain bit a lane
  is not enough. The control gains ``stream1_step``, ``stream1_word``, the
  two-bit ``stream1_gen`` and a set flag ``slot_set`` for stages 5 to 8.
- Tail start. The condition of ``stream_tail`` above, without its terms on
  set 0 and on a start or move in the same cycle, is the common one. With
  no lane of set 0 busy at the start of the cycle and no start or move into
  set 0 in it, it loads set 0 as in release 1.2 (``stream_tail``).
  Otherwise, with no lane of set 1 busy, it loads set 1 (``stream_tail1``),
  always in the later form, also in the cycle of a start or move into set
  0. Each lane then loads the address in stage 5 plus W, its
  windows left with floor((R5 - 1) / W), and the alive bit from its fetch
  flag, the same values that set 0 loads in the later form.
- Fetch. ``stream_issue`` is stage 4 empty and a lane of set 0 alive, not
  stopped by stage 8 in this cycle and with windows left (``more[0]``).
  ``stream_issue1`` is stage 4 empty, no such lane in set 0 and such a lane
  in set 1. The window source of each lane selects set 1's addresses on
  ``stream_issue1``, and the issuing set alone advances its addresses by W
  and counts its windows left down. The at-once form of set 0
  (``stream_inject``) also requires that set 1 does not fetch.
- Stops. ``slot_set[5]`` is set by ``stream_issue1``, and the window in
  stage 5 takes the set and the new generation of the set that its tail
  start loads. A window of the current generation of its set in stage 8
  stops that set's lanes alone, and when the last lane of a set stops,
  only that set's current streamed windows in stages 5 to 7 are dropped.
  A load of a set in the cycle of a stop of that set takes effect, since
  the loaded word's lanes are new. Windows of an older generation reach
  stage 8 and write back what they found. They stop nothing, and each lane
  of such a window writes only if it finishes there, so a lane that has
  mismatched in an earlier window of the same word never writes again.
- Write-back and hold. A write-back that may stream starts set 0 when no
  lane of set 0 is alive, unstopped and with windows left in that cycle
  (``more[0]``, where release 1.2 read set 0's lanes before the stops of
  stage 8), enters the hold otherwise, and takes the delay line when the
  hold is taken. Set 1 never takes a write-back or a held word.
- Scoreboard, end and reset. The scoreboard needs no change, because
  every write-back sets or clears its word's bit whatever its set. The
  engine is empty only when no lane of either set is alive with windows
  left and no window of either set is in stages 5 to 9. A core reset
  clears ``stream1_alive``, ``stream1_left``, ``chain1`` and ``stream1_gen``
  with set 0's registers. The addresses, step and word need no reset, since nothing
  reads them while no lane is alive.

Set 1 adds 163 flops: 36 in each lane (1 + 8 + 13 + 13 and the chain
bit) and 19 in the control (8 + 5 + 2 and four set flags). We estimated
about 450 cells, but synthesis gave 1,308 more cells and 153.6 um2 more
cell area than the rolled-in release 1.2, and the engine placed at 72.7%
against the floorplan's limit of 72%. Passing the issuing set's address
through one set of adders did not help (19,235 cells against 19,057). The
delay line therefore keeps only the target offsets (see above), which
removes 156 flops, and the engine with both sets places at 71.3%. The new
issue select puts the stage 8 stop in front of the window source and the
stage 5 address registers, which in the routed engine leaves 49.6 ps of
slack at SS, against 26.9 ps on its worst path (run record Engine: a
second stream register set (RTL)).

Loads can therefore fall in consecutive cycles. The two-bit generation
still suffices. Each set counts only its own loads, and set 1 loads only at
tail starts with no window left in it, so the argument below holds for
either set. A window fetched in cycle f reaches stage 8 in cycle f + 4,
and only loads in cycles f to f + 3 can change the count before then. In
cycle f the stream still fetches, so only a move can load, and after a
start or a move the stream has windows left, so the next cycle loads
nothing. In cycle f + 1 the fetched window is in stage 5, so no tail start
happens. At most one load falls in cycles f and f + 1 and at most two in
f + 2 and f + 3, three in all, and the count cannot come round. A window
that a tail start marks as streamed takes the new generation and meets at
most two further loads before its stage 8. The model counts at most two on
every vector set and on the 900 random repeat jobs, where 165 jobs have
loads in consecutive cycles. The third assertion of release 1.1, that two
loads are never in consecutive cycles, would fire under this rule. It is
replaced by a check in every run that a streamed window in stage 8 of the
current generation has the step and word of the streaming word. The second
assertion is kept. Tail starts can fall in any cycle after the last launch
L, but no launched word reaches stage 4 after cycle L + 4. A tail stream
that meets a launched word in stage 4 was therefore loaded in one of the
three cycles before, which the exception allows. Three more checks run in
every run. Once the end is accepted, no window is in stages 5 to 9, the
delay line, the hold or the stream. Every scoreboard bit is clear when
``done_valid`` rises. A lane that takes part in a tail start loads the
count that the write-back of the window in stage 5 forms, ceil(R / W) - j,
less one in the at-once form.

A stream started at a write-back whose lanes all stop in its first
streamed window costs the pause of its start and up to seven slots of
windows fetched ahead, which the fetch-ahead term of the step-cost bound
counts. A tail stream is loaded before stage 8 has seen the window that
starts it. If all its lanes stop in that window, its set is taken from the
start cycle to that window's stage 8, and the windows it fetched meanwhile
are dropped. A word that passes stage 5 meanwhile takes the other set, or
streams from its write-back when both are taken. The bound does not count
the dropped slots (see Step-cost bound). While launching, words of two
windows never stream and pay only their bubble. After it has stopped, such
a word's tail start loads a set with its second window.

A lane is written back in the window in which it finishes, with its own
write mask and at its own word's address. The one write port therefore never
needs two addresses in one cycle (case S2).

A scoreboard keeps one bit per word for each of the four stored steps.
Every write-back of a window sets its word's bit if a lane of the window
matched in full with bases left past it, and clears the bit otherwise.
This holds for launched, delayed and streamed windows alike, whatever
their generation. A tail start leaves the bit as it is. When no lane loads
windows left, the window in stage 5 (or the injected second window) is
therefore the last of its word, and its write-back clears the bit even if
a later load has moved the generation on. The bit stalls the launch of
every word that reads the pending word, and of the word four steps later
that would overwrite its slot.

Cost of a step
--------------

The rule below gives the cycles and the pause count of every job on the
final engine, and the model's ``engine_cycles`` implements it. We count
from cycle 0, in which word 0 of step 0 is launched. That is 3 cycles after
the ``bt_free`` pulse at the engine port, or 3 cycles after the last load
beat if the flag was already set. The first origin beat leaves 5 cycles
later.

A diagonal whose M offset before extension is h has R = min(tlen - h,
qlen - h + k) bases left. With a run of r matching bases it fetches the
following number of windows, where W is ``WINDOW_BASES`` (32)::

    windows = 1 + min(floor(r / W), ceil(R / W) - 1)

and a diagonal with R = 0 or a null M takes one window. A run that stops on
a window boundary therefore fetches one more window, unless the boundary is
the sequence end. The pass count n of a word is the largest window count
among its four diagonals.

Words are launched in band order, step after step, at most one a cycle. A
word launched in cycle c writes back its first window in cycle c + 9. A
word with n >= 2 is pending until its window n is written back in cycle
y\ :sub:`n`, and a word that reads it is launched no earlier than
y\ :sub:`n` + 1. Word (t, w) reads the following words:

- word w of step t - dx, if t >= dx
- word w + 1 of step t - doe, if w < 31 and t >= doe
- word 0 of step t + 1 - doe, if w = 31 and t + 1 >= doe
- word w of step t - 4, whose slot it overwrites

The gap candidates also read words w - 1 and w of step t - doe. They need no
check of their own, because the words launched just before (t, w) checked
them and launching is in order. A word that cannot be launched is tried
again in the next cycle.

The engine is followed cycle by cycle. A launch in cycle c puts the word's
first window in stage 5 in cycle c + 5 and writes it back in cycle c + 9.
When window j of a word with n > j is written back in cycle y, and the
window is not a streamed one, one of the following happens:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - action
     - condition
     - cycle y
   * - start a stream
     - j >= 2, or launching has stopped, and no word streams or waits in the
       hold
     - launches nothing
   * - hold
     - as for a start, but a word streams and the hold is free
     - launches nothing
   * - delay line
     - otherwise
     - launches nothing, window j + 1 is in stage 5 in cycle y + 5

In this table a word streams while a lane of set 0 has windows left at
the start of cycle y and is not stopped by stage 8 in cycle y. Windows that
the set has already fetched do not count, so a write-back that meets only
those, or only lanes that stop in cycle y, starts a stream, and a tail
start in the same cycle yields to it. A stream started at a write-back or
moved out of the hold is always in set 0.

A started stream loads, for each lane whose window j matched in full, the
number of windows left before its sequence end, ceil(R / W) - j. A stream
started by a write-back in cycle y fetches nothing in cycle y and can fetch
from cycle y + 1. In every cycle in which no launched or delayed word is in
stage 4, one set fetches a window into stage 5 at the end of the cycle: set
0 if one of its lanes has windows left and is not stopped by stage 8 in that
cycle, or else set 1 on the same terms. The held word
is loaded at the end of the first cycle after its entry in which no lane of
the stream will have windows left, so a word that enters the hold in the
cycle in which the stream fetches its last window moves one cycle later. A
lane stops when stage 8 finds that its streamed window did not match in
full. When that stops the last lane of a set, the set's windows in stages 5
to 7 are dropped.

After launching has stopped, window j of a word in stage 5 in cycle p, if
it is a launched word's first window or a delayed window, starts a tail
stream in that cycle when no word waits in the hold. It loads set 0 if no
lane of set 0 has windows left at the start of cycle p and no write-back
starts or moves a word into set 0 in cycle p, or else set 1 if no lane of
set 1 has. A word that moves out of the hold at the end of cycle p does not
wait in the hold in cycle p, so a tail start in p loads set 1. Every lane
with a valid M offset takes part for a launched word, and every lane that
matched window j - 1 in full for a delayed one.
A window in which no lane takes part starts nothing. When the set is set
0, j = 1, stage 4 is empty and set 1 fetches nothing in cycle p, the
second window enters stage 5 in cycle p + 1 and each lane has ceil(R / W)
- 2 windows left, or none. Otherwise the set fetches nothing in cycle p,
fetches window j + 1 onwards from cycle p + 1 as a started stream does,
and each lane has ceil(R / W) - j windows left, or none. Window j then
belongs to the set, so its write-back starts nothing, and stage 8 stops
each lane of the set whose window j did not match in full. Release 1.1
had set 0 alone and started a tail stream only from a launched word's
first window with stage 4 empty. Release 1.2 had set 0 alone with the rule
above, and read set 0's lanes for a write-back at the start of cycle y
before the stops of stage 8.

In cycle q a word may be launched only if no stream start, hold entry or
delay line takes the cycle and a + b <= 4 - m. Here m is the number of
launched or delayed words in stages 1 to 4, a the most windows left on any
lane of set 0, less the lanes that stop in stage 8 in cycle q, and b
the most windows left on any lane of the held word, or 0 without one. When
a word is held, a = 0 and stage 4 is empty, b counts one more, because the
held word moves at the end of cycle q and cannot fetch in it.

The write-back of diagonal kend with M = tlen makes the end visible from the
next cycle. Launching stops after the first word 31 launched at or after a
visible end, or after word 31 of step 255. A word waits for its own slot
four steps back, so at most four steps past tend are launched. F is the
last write-back cycle of any window that is not dropped. With
``done_ready`` high, ``done_valid`` is high in cycle F + 3, and F + 3 is the
cost of the job.

The pause counter of the ring counts the cycles that launch nothing because
of an extension (a start, an entry into the hold or the delay line, or a
stream and a held word that still need slots) while launching is still
active. Cycles in which a word waits for a
pending word are not counted.

Without extensions a job of S launched steps costs exactly 32 S + 11
cycles, and no job costs less.

The now and bound columns below are the model's rule and bound, as
``python3 -m model.gen_cases --check`` sums them over the vector sets. In
run r7 (release 1.1) the bench measured 273 and 202 cycles for the first two
jobs. The before column is the former engine's, from the run record Engine
step cost: streamed extension windows.

.. list-table:: Engine cycles under the rule
   :header-rows: 1
   :widths: 46 18 18 18

   * - job
     - before
     - now
     - bound
   * - R5, 4,096 bases, one mismatch at base 2,048 (x = 4, o = 4, e = 2)
     - 430
     - 273
     - 273
   * - identical 4,096-base pair
     - 364
     - 202
     - 202
   * - workload set, 2,103 launched steps
     - 69,401
     - 71,742
     - 74,069

The workload costs 3% more than with the former group route, which hid the
windows fetched ahead of short runs between launches. That is 34.1 cycles a
step before loading and waiting for ``bt_free``, against the 36.6 that the
throughput goal allows.

Step-cost bound
---------------

The requirement allows one score step at least 32 cycles of an engine, plus
one cycle per extra window on any lane. We hold every job to this bound, in
the cycles counted under Cost of a step::

    bound = 32 S + P + A + 11

where S is the number of launched steps, P the sum of n - 1 over the words of
those steps (n being a word's pass count), and A the sum of the fetch-ahead
slots of the words, defined below. The model's ``cycle_bound`` computes it,
and every job in every run of the testbench must take no more cycles than
its bound. The terms are derived as follows.

- Launches. The origin stream carries one beat a word in band order, so
  words are launched in band order, one a cycle, and a step takes 32 cycles.
- Further passes. Every pass of a word reads the lanes' sequence memories,
  which have one read port, and is written back through the one write port
  of the wavefront memories. One word can therefore pass a cycle, and each
  further pass costs a cycle. This is the requirement's cycle per extra
  window.
- Pipeline. The architecture fixes nine stages from a word's wavefront reads
  to its write-back, and the last word's write-back comes 9 cycles after its
  slot is launched. ``done_ready`` is registered at the port and
  ``done_valid`` leaves a register, which adds 3 cycles. Counting the launch
  cycle itself, the pipeline adds 11 cycles to the 32 S + P + A slots.
- Fetch ahead. A word's windows after its first are streamed on consecutive
  cycles. The count of a window is known in stage 8, three cycles after the
  window was fetched in stage 5, and a word launched in that cycle reaches
  stage 5 another five cycles later. A lane that stops on a mismatch in a
  streamed window is therefore followed by seven slots of windows that were
  fetched ahead and are dropped. No lane fetches past its sequence end,
  which is known from the remaining length. A lane that stops in the window
  whose write-back starts a stream is known before the stream starts. This
  does not hold for a tail stream, which the bound does not cover in full
  (see below).
- Stalls. A word that reads a pending word waits for its last write-back.
  The bound counts nothing for this, because a reader is launched at least 31
  words after the word it reads and launching waits while a word streams. A
  stall would come from the engine letting a stream wait, not from the
  pipeline.

A lane with window count m and window limit L = max(1, ceil(R / W)) holds
min(m + 7, L) - n slots past its word's last window when 2 <= m < L. The
fetch-ahead slots of a word are the largest such figure among its lanes,
or 0 if there is none or that figure is negative.

The fetch-ahead term follows from streaming one word's windows back to back.
An engine that spread a word's windows between launches could hide part of
it, but the word would stay pending longer and its readers would wait, so we
do not count on that. S is the engine's own launched step count, which is
the model's for the exact rule.

The rule of the former engine missed the bound on 30 jobs of the
``long_match``, ``directed``, ``ends`` and ``random`` sets. The first
streamed engine met it on those and missed it on four repeat jobs of the
``review`` set. We traced those four under the exact rule and counted 22,
20, 8 and 6 stage 5 slots that launch bubbles left empty, against over-runs
of 22, 18, 8 and 4 cycles. All but one of those slots follow cycles in
which a word waited in the hold. The delay line was not the cause.
A word that takes it costs one bubble a window, as the bound counts, and no
reader stalled on such a word in these jobs.

The engine launched nothing while a word waited in the hold, for as long as
the stream ran. In step 7 of the GAGT job, for example, word 14 starts a
stream of two windows, word 15 enters the hold with two and word 16 takes
the delay line. Launching then waits three more cycles for the held word,
and one bubble reaches stage 5 empty. The launch rule now counts the held
word's windows with the stream's against the free slots (see Extension
windows), which needs five bits of compare per lane and a few gates in the
control. Every job of every vector set now meets the bound, and no job
outside the ``review`` set changed its cycles. The figures of the former
engines in this section come from the run records Engine step cost: streamed
extension windows and Engine step cost: launches past a held word. In the
table the now column is the cycles that the bench measured on every engine
in the ``review`` run of run r7, and the bound is the model's.

=========================================  ==========  ==========  =====
job                                        before      now         bound
=========================================  ==========  ==========  =====
GAGT repeat, 150 and 128 bases (4, 4, 2)   1,042       1,020       1,020
CG repeat, 260 and 225 bases (2, 2, 4)     2,825       2,805       2,807
GCTG repeat, 88 and 79 bases (4, 4, 2)     561         553         553
CA repeat, 150 and 128 bases (6, 0, 6)     2,200       2,194       2,196
GGCA repeat, 260 and 232 bases (6, 0, 4)   2,331       2,331       2,337
=========================================  ==========  ==========  =====

The bound is not met by every job that the engine can take.
``model/repeat_bound.py`` draws random repeat jobs (periods of one to eight
bases, 40 to 400 bases, up to three edits) and fails if any exceeds its
bound. Of 900 such jobs from seeds 7, 8 and 9, release 1.1 takes 29 over
the bound, by one to five cycles (``make check-step-cost-random`` in run
r7), where the rule before the hold change missed it on 240 of them, by up
to 249 cycles. In each of the 29 the loss
lies after the last launch. A word launched among the last few of a job
learns in stage 8 that it extends, and its next window reaches stage 5 some
cycles after the last launched word, where the bound counts only the window
itself. In three of them the late window is a delayed one, whose word
streams only from its write-back. An earlier tail start while the last
launched word is still in stage 4 left 5 jobs over in the model, but the
form we built grew the engine past the outline's placed utilization limit
of 72%, so it was not kept.

The tail start of release 1.2 (see Extension windows) took both the
launched and the delayed windows and left 2 of the 900 jobs over the bound,
by 3 cycles each. In both, word 28 of the last step had a lane that ended
more than a window away, so it took the one stream set, and then stopped
in its first window. Word 29 extends to its sequence end, but it passed
stage 5 while the set was taken and streamed from its write-back, three
slots behind the last launched word. With stream set 1 word 29 takes the
second set in stage 5 and fetches in the cycle in which stage 8 stops
word 28, so both jobs end at their bound:

===============================  ====  =====  =====  =========  =====
job                              seed  1.1    1.2    two sets   bound
===============================  ====  =====  =====  =========  =====
296 and 247 bases (4, 4, 2)      8     2,223  2,223  2,220      2,220
142 and 91 bases (2, 4, 2)       9     1,875  1,875  1,872      1,872
===============================  ====  =====  =====  =========  =====

The derivation of the bound still does not cover every tail. A tail stream
is loaded from the window in stage 5 before stage 8 has seen that window.
When every lane of the stream stops in it, the set's fetches from the start
cycle to that window's stage 8 are dropped, and a lane that stops in its
first window has no fetch-ahead term, so the bound counts none of these
slots. Two sets lose them only when the other set or the hold holds a word
that extends and must wait, so the engine of two sets takes all 900 jobs
within the bound (``make check-step-cost-random``). Over 7,200 further
random repeat jobs (seeds 10 to 33, ``make check-step-cost-wide``) it
takes 6 over the bound by one or two cycles, where release 1.1 takes 215
and release 1.2 took 39. Release 1.1 also misses 4 of the 6. We keep the
bound as it is and list the 6 as open items. A term for this case would
have to follow the engine's own state after the last launch (which word
meets a free set in stage 5), while every other term is counted from the
job's windows alone, and the bound would no longer check the cost rule
from outside.

Wide low-complexity jobs miss the bound by more, and we list this as a
known miss. ``make check-step-cost-lowcomplexity`` checks two fixed jobs
and draws pairs with a repeat period of one to four bases, 170 to 1,270
bases long, an end diagonal of -63 to 63 and up to eight edits, keeping
those of status 0 whose wavefront reaches the two words at each end of the
band at tend. Of 6,000 pairs (seeds 101 to 106) 17 exceed the bound by one
to three cycles, and one run of 48,000 (seeds 101 to 148) found 127, by one
to four. The worst figure is 4 cycles. It is reached by two drawn pairs and
by the first fixed job, a C run of 603 and 663 bases with one G in the
target and an A and a T in the query (6, 0, 6), which ends on diagonal -60
at tend 183 in 5,969 cycles against a bound of 5,965. The second, a TGT
repeat of 898 and 956 bases with base 772 of the target changed to A
(4, 4, 2), takes 2,252 cycles against 2,249. The jobs that reach 4 cycles
end on diagonal -60 or -62, and in their last step the top words 28 to 31
hold valid lanes, some with more than a window of bases left. Words 29 and
30 (or 28 to 30) take both stream sets, the word in set 0 stops in its
first window, and word 31, which extends, meets both sets taken in stage 5
and streams from its write-back. Release 1.1 also misses these three jobs,
by 3 or 4 cycles. The engine is not changed for them.

The engine also should not be slower than release 1.1 on any job. ``make
check-step-cost-release`` compares every job of seeds 7 to 33 with its
cycles under release 1.1's tail rule, which ``engine_cycles`` keeps as an
option. Of the 8,100 jobs, 11 take one to five cycles more (one of the
first 900), where release 1.2 took 52 more. Nine of the 11 stay within
their bound, and the other two are among the 6 above. In the one we traced
(seed 17, job 265) word 30 of the last step takes set 0 and stops in its
first window, while word 31 takes set 1 in the later form. Set 0 fetches
first and both its windows are dropped, where release 1.1 took word 31's
second window from its first at once. Which of two tail words in stage 5
will extend is not known before stage 8, so no order of the two sets wins
every job. Set 0 first was the best of the orders we tried (run record
Engine step cost: a second stream register set (model)). No other rule that
decides from the sets, stages and hold that are taken wins every job
either. Pairs of random jobs pass through the same states up to a free
slot after the last launch and need that slot for different words, while
the window that would tell them apart is still in stage 6 or 7 (run record
Engine step cost: a rule for the tail misses (model)). The TGT repeat above
takes 2 cycles more than under release 1.1, and 155 of the 6,000
low-complexity pairs take one to six more, in one run of that draw with
``--release``.

Release 1.2 added twelve of the first 900 jobs to the ``review`` set, whose
tail streams start in stage 5 from a first or a delayed window, and the two
jobs of its design review (cases U1 and U2: seed 21, job 132, and seed 8,
job 6). The second set adds three more: the two jobs of the table above
and seed 8, job 175, in which a third word of the last step meets both sets
taken and streams from its write-back. No job of the other vector sets
changes its cycles. In ``review`` only the U2 job changes, to the 1,842
cycles of release 1.1 (1,843 under release 1.2, bound 1,846). The first 22
jobs cost 40,114 cycles against a bound of 40,489, and the first 19 of them
33,024 (33,025 under release 1.2, 33,056 under release 1.1). Four more
jobs (seed 7, job 26, seed 9, jobs 291 and 205, and seed 10, job 98) let
set 1 wait while set 0 streams and then fetch windows that still extend,
in lanes 0 to 3 in turn. The set of 26 jobs costs 48,883 cycles against a
bound of 49,458.

Throughput
----------

The peak is 16 diagonals per cycle, four lanes in each of four engines. The
goal is at least 14.0 on the sustained workload of the testbench. A step of
one engine covers 128 diagonals, so at 14.0 for four engines a step may take
4 x 128 / 14.0 = 36.6 cycles on average. That leaves 4.6 cycles per step
beyond the 32 launch cycles for pauses, stalls, loading and waiting for
``bt_free``.

The figure ``diagonals_per_cycle`` counts the band diagonals of the steps
launched by all engines (128 per step) over core cycles. Its window opens
once every engine has launched a step and closes when the last job header is
taken, while the job input is still full and every engine busy. The steps
are read from the engines' step counters over the ring at both ends. The
workload keeps the job input full with 16 jobs, which the vector generator
draws from seed 4000. Each target has 1,000 to 4,096 random bases, and each
job's penalties are one of the 18 legal sets, all equally likely. The query
is the target with edits at 2% of its bases (at least one), each a
substitution, a dropped base or an added random base with equal chance. A
pair whose job would not end with status 0 is drawn again. The cluster
reaches 14.39 diagonals per cycle in the ``workload`` run of run r7, down
from 14.92 with the former group route (run record Engine step cost:
streamed extension windows).
Under the tail start of release 1.2 every workload job keeps its cycles in
the model (71,742 in all), and the bench measures the same 14.39 with the
patched RTL at both ECO levels. The second stream set keeps every workload
job's cycles in the model as well, so the figure should stay at 14.39. The
bench has not measured it.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 12 42

   * - macro
     - wrapper
     - count
     - words x bits
     - use
   * - ``fakeregfile_64x64``
     - ``rf_64x64``
     - 16 per engine
     - 64 x 64
     - query and target, even and odd words of 32 bases, one copy per lane
   * - ``fakeregfile_128x64``
     - ``rf_128x64``
     - 4 per engine
     - 128 x 64
     - M twice (two reads), I and D, address = slot x 32 + word
   * - ``fakeram7_256x256``
     - ``ram_256x256``
     - 8 in the top
     - 256 x 256
     - backtrace, two per engine, address = step

A window of up to 32 bases at any base offset lies in two consecutive words,
one even and one odd, so one read of each sequence memory serves a window.
The wavefront slot is t mod 4. A step writes its own slot and reads the
other three.

The two regfiles have one read port and one write port. A read of the
address being written returns the old word. The design does not rely on
this, because no slot is read in the step that writes it, and the sequence
memories are written only while the engine is not computing. The 256x256
memory has a single port, and a write cycle leaves its read data unchanged.

Every macro sits behind its wrapper, which also forces the macro enables low
in ``test_mode``. The kit's views of all three macros are typical-only, and
we write our own simulation models from their Liberty pin lists. Timing on
the macros is therefore an estimate, taken with a 10% derate.


Top
===

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``job_ingress``
     - job port in the fabric domain, asynchronous FIFO to the core domain
   * - ``dispatcher``
     - header check, engine choice (round robin over idle engines), load bus,
       job context per engine
   * - ``bt_writer`` (x4)
     - collects 16 origin beats into a 256-bit word and writes the engine's
       two backtrace macros
   * - ``walker``
     - one for all engines, in completion order, one backtrace read per step
       visited
   * - ``result_path``
     - result header and transcript words, asynchronous FIFO to the fabric
       domain
   * - ``ring_top``
     - the top's ring node (ID, revision, PLL configuration, status,
       counters)
   * - ``clock_ctrl``
     - glitch-free core clock mux, PLL sequencing, reset and lock
       synchronizers

The dispatcher answers malformed and out-of-band jobs (status 3 and 1)
itself, from the header, and then drains their data beats. Only the others
are sent to an engine.

An engine loads its next job while the walker traces its last one, but it
starts step 0 only after the top pulses ``bt_free``, because the store holds
one job per engine. The ``bt_free`` protocol is given in
``doc/interface.rst``.

The lower half of the band (words 0 to 15) goes to one backtrace macro of the
engine and the upper half (words 16 to 31) to the other, at address t. Beat
b (0 to 15) of a half sits in bits [16b+15:16b] of the word.


Revision
========

After a metal-only ECO, software had no way to tell which revision of the
cluster it runs on, because such a change leaves every register as it was.
The RTL freeze was therefore opened once, for this reason and for no other
change, to add a read-only revision register to both ring nodes: 0x01 in
``ring_stop`` and 0x05 in ``ring_top`` (``doc/interface.rst``). Each holds
eight bits in [7:0] and reads 0 in [15:8].

Every bit is a ``revision_tie`` instance, ``g_revision[i].u_revision_tie``,
which holds one ``TIEHIx1_ASAP7_75t_L`` (``u_tie_high``) and one
``TIELOx1_ASAP7_75t_L`` (``u_tie_low``). The bit's parameter picks the cell
that drives it, and the other cell's output stays on a net of its own that
nothing reads. Synthesis and placement keep both cells of every bit under
their instance names, with their nets. A metal-only ECO sets a bit to the
other value by moving the loads of its net to the other cell's output, which
changes no base layer.

The base value is 0x00 at both levels. Each metal-only ECO of a level sets
that level's next value (0x01 after the first), in the ``REVISION``
parameter of ``ring_stop`` or ``ring_top`` and in the bench's expected value
(``ENGINE_REVISION`` or ``TOP_REVISION``), so that the RTL stays true of the
silicon. The engine is hardened once and placed four times, so the top
instantiates it without a parameter override, and the engine's value lives in
the default of ``ring_stop``.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - PLL output through the glitch-free mux
     - 0.909 ns
     - mux on ``ref_clk``, 10 ns
   * - ``fabric_clk``
     - port, asynchronous
     - 1.0 ns
     - 10 ns from the tester
   * - ``ring_clk``
     - port, asynchronous
     - 10 ns
     - 10 ns
   * - ``ref_clk``
     - port, PLL reference, south edge
     - 10 ns
     - 10 ns, also the core shift clock

The four clocks are asynchronous to each other in ``func``, and the two
inputs of the core clock mux are physically exclusive. The crossings are:

- fabric to core and core to fabric, asynchronous FIFOs with Gray pointers
- ring to core, a request and acknowledge toggle pair with held data
- PLL lock, a two-flop synchronizer on ``ref_clk``
- PLL configuration, static under the interlock described below

In the constraints ``core_clk`` is created on the PLL output pin
``u_pll/clk_out``. Before the clock tree is built, ``ref_clk`` is stopped at
the mux output, so the core is timed on ``core_clk`` alone. After the tree,
the mux output carries two generated clocks, ``core_clk_pll`` from
``core_clk`` and ``core_clk_ref`` from ``ref_clk``, in physically exclusive
groups. In ``shift`` every clock is 10 ns, ``test_mode`` holds the mux on
``ref_clk``, and ``core_clk`` stops at the mux output.

Engine clock gates
------------------

Two clock gates of the engine save power. The pipeline clock gate
(``u_pipe_gate``) drives most registers of the lanes and the wavefront
store, and the load data gate (``u_loader.u_data_gate``) drives the
128-bit load data register. Each gate's latch takes its enable while
``core_clk`` is low, so the enable in a cycle decides whether the edge that
ends the cycle reaches the gate's registers. A gate is closed in a cycle
when that edge does not reach them.

The engine's job state, kept in ``engine_ctrl``, decides both enables:

=====  ================================================================
state  cycles
=====  ================================================================
idle   after reset, and from the ``done_valid`` pulse to the cycle that
       writes the last load beat into the sequence memories
ready  the job is loaded and waits for the ``bt_free`` flag
run    from the cycle after it takes the flag until nothing of the job is
       left in the pipeline
done   the done word waits for ``done_ready``
=====  ================================================================

==========================  ===========================================
gate                        open in a cycle out of core reset when
==========================  ===========================================
``u_pipe_gate``             the state is run
``u_loader.u_data_gate``    the state is idle
==========================  ===========================================

In every other cycle with ``core_rst_n`` high and ``scan_en`` low the gate
must be closed. The pipeline clock therefore stops between jobs, and the
load data register holds from the cycle after the last load beat is written
until the ``done_valid`` pulse. Seen at the engine's ports, the data
register takes an edge only after a cycle in which ``load_ready`` or
``done_valid`` is high, or after the first cycle out of core reset, in which
``load_ready`` is still low. Both gates are open throughout core reset,
because the flops behind them reset synchronously, and ``scan_en`` opens
both for shift.

Clock tree
----------

The engine's pipeline clock gate drives most of its registers. As one gate,
its deep tree put the gate's clock pin so far ahead of the last register
that its enable missed setup (run record Engine clock tree: pipeline clock
gate). Every gate with more than 400 registers is therefore cloned before
the tree is built, each clone taking a part of the registers split by
position. The regfile clock pins are taken off the tree first and hung back
on a small tree of their own (a root, one buffer per macro group and a
``BUFx12f`` beside each macro, all SLVT), whose root is tapped where the
advance comes closest to 80 ps at SS. Where even the port leaves the
memories late, the register tree gets a buffer of its own behind the port,
sized for the least error. Global placement lines the registers up for their
clock, and a leaf of the tree takes at most 48 registers within 50 um.

In the cluster the tree builder treats the mux gates as sinks, so the mux
output carries a clock of its own while the tree is built. The engines
present their SS view's internal tree at their clock pins (194 to 201 ps at
the pins' slew in run r7) and are clocked that much ahead of the top's
registers. Each backtrace macro's clock pin is driven by a ``BUFx4`` of its
own, and the buffer's input is hung on the register tree net, among up to
sixteen within 160 um, that clocks the macro closest to 100 ps early. A net
whose extra load makes the last register later pays twice that delay in the
choice. Hung on the tree without the buffers, the macros' 25 fF clock pins
slowed the registers of those nets and widened the register skew after the
tree. The tree is built with a skew bound of 60 ps. Without it the top's
ring registers stood far behind the engines' and flat timing failed hold on
every ring input (run record Cluster clock tree).

The table gives the figures of run r7 (release 1.1) at SS. The mean arrivals
are the sign-off's, and so is the engine's skew, the widest spread of a
clock's register arrivals at any corner. The rest come from the flow's clock
reports, the engine's after its tree stage (``cts_macro_clocks.rpt``) and the
cluster's after its ECO (``route_clocks.rpt``).

.. list-table:: Clock tree, SS, run r7
   :header-rows: 1
   :widths: 56 22 22

   * - figure
     - engine
     - cluster
   * - ``core_clk`` mean arrival at the registers, routed
     - 229.7 ps
     - 552.0 ps
   * - register skew
     - 15.4 ps
     - 35.1 ps (bound 60 ps)
   * - regfiles or backtrace macros ahead of the register mean
     - 76.8 to 82.8 ps (27.4 to 39.1 ps at FF)
     - 79.8 to 124.4 ps, aimed at 100 ps
   * - engines' ring registers ahead of the top's
     -
     - 20.8 to 30.0 ps
   * - engines' core registers ahead of the top's
     -
     - -0.5 to 11.9 ps

The advance at FF is well under that at SS, because a macro's hold time is
the same at every corner while the tree's delays are not. Hold at FF is
repaired with buffers on the shortest macro inputs.

PLL sequencing
--------------

``clock_ctrl`` runs on ``ref_clk``. Its reset, and that of the PLL registers
in ``ring_top``, acts only while ``core_rst_n`` and ``ring_rst_n`` are both
asserted, which is the power-on case.

1. At power-on the PLL is held in reset (PLL control bit 0 = 1), with mult 11
   and trim 8. The mux selects ``ref_clk`` and the core is held in reset.
2. The host may write mult and trim, then writes 0 to PLL control. The PLL
   leaves reset.
3. When lock is seen, synchronized on ``ref_clk``, the mux moves to the PLL
   output by its handshake, and only then is the core reset released.
4. To reconfigure, the host writes 1 to PLL control. ``clock_ctrl`` first
   asserts the core reset and moves the mux to ``ref_clk`` by its normal
   handshake, and then resets the PLL. Steps 2 and 3 follow.
5. On loss of lock the core reset is asserted and the mux moves to
   ``ref_clk``. When lock returns, step 3 follows.

The mux's PLL-side enable can also be cleared asynchronously, so that the mux
never waits on a stopped PLL clock. That clear acts only while the core is
in reset, because it can cut a clock pulse short (case S3).

Writes to mult and trim are refused while the PLL runs. This interlock keeps
the configuration pins static whenever the PLL is out of reset, which is the
written reason for their timing exception. The testbench asserts that no
configuration pin changes while the PLL is out of reset.

Resets
------

``core_rst_n``, ``fabric_rst_n`` and ``ring_rst_n`` are asserted
asynchronously and released through a two-flop synchronizer in their own
domain. Scan flops in ASAP7 have no asynchronous reset, so the flops use a
synchronous reset from the synchronized signal, which needs a running clock.
The core domain is also held in reset by ``clock_ctrl`` as above, so a core
reset always acts, at 100 MHz if need be.

A reset of either side of a crossing resets both sides, each side taking its
own reset together with the other's synchronized reset. The fabric side of
both FIFOs acts on a core reset only through a reset synchronizer of its own
clock and two more flops, and the ring side of each ring node's crossing
only through flops of its own clock, so neither the fabric ports nor the
ring nodes' replies change between edges of their own clock at a core reset.
What the ports show during and after each reset is given in Dungun-WFA
ports and registers, section Resets at the ports.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - reset alone
     - what it resets and drops
     - what keeps running
   * - fabric
     - The fabric logic and both sides of the job and result FIFOs. Jobs in
       the job FIFO are dropped. The dispatcher completes a partial engine
       load with zero beats and discards that job's result, and the walker
       releases that engine's store without tracing it. The result path
       drops the results in the FIFO and a result that it had started, on
       either side. Both ports restart at a header.
     - Engines and the walker go on. A result not yet started waits and is
       sent after the reset. The ring, the PLL and the core counters are not
       touched.
   * - core (port, PLL sequencing or lock loss)
     - The core logic, the engines' core side, both sides of both FIFOs and
       the core side of every ring crossing. Every job in flight and every
       result in the cluster is dropped, including a result partly sent on
       ``res_data``. Core counters return to 0 and the ``bt_free`` flags are
       set. Both ports restart at a header.
     - The ring answers. A core-domain ring access in progress, or started
       during the reset, is answered with an error. The PLL and
       ``clock_ctrl`` are not touched when the reset comes from the port.
   * - ring
     - Every ring node and the ring side of every crossing, which also clears
       the core side's toggle and copy flops. Flits in flight and an
       outstanding access are dropped without a reply, so the host times
       out.
     - The PLL registers keep their values, and the PLL and the core keep
       running. Jobs and results are not touched. Core-domain registers are
       read-only, so no write is left half done.

Reset distribution
------------------

Each ``reset_sync`` drives its reset from its test bypass gate. Synthesis
leaves behind it a chain of buffers and inverters to the gates that merge
the reset into each register's next state, to the far sides' synchronizers
and to the engines' reset pins, and placement repair adds buffers to that
chain. We rebuild every such network as a buffer tree in a layout stage of
its own, after placement and before the clock tree, so that every later
repair takes the trees as fixed.

The table counts each synchronizer's tree sinks in the reset-tree stage's
report of run r16, and the registers and clock gates in its fanout cone in
r16's synthesis netlist, through logic and through the bypass gates of the
synchronizers that it feeds (``scripts/reset_cones.py``). The cones
therefore overlap. Each ``u_inner_reset`` feeds only the first flop of its
port side's synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - synchronizer
     - clock
     - tree sinks
     - registers in cone
   * - ``u_core_reset``
     - ``core_clk``
     - 320
     - 775
   * - ``u_fabric_reset``
     - ``fabric_clk``
     - 13
     - 446
   * - ``u_ring_reset``
     - ``ring_clk``
     - 44
     - 120
   * - ``u_ref_reset``
     - ``ref_clk``
     - 12
     - 9
   * - ``u_config_reset``
     - ``ring_clk``
     - 20
     - 11
   * - ``u_job_ingress.u_fifo.g_port_write.u_reset.u_inner_reset``
     - ``fabric_clk``
     - 1
     - 1
   * - ``u_job_ingress.u_fifo.g_port_write.u_reset.u_port_reset``
     - ``core_clk``
     - 8
     - 306
   * - ``u_result_path.u_fifo.g_port_read.u_reset.u_inner_reset``
     - ``fabric_clk``
     - 1
     - 1
   * - ``u_result_path.u_fifo.g_port_read.u_reset.u_port_reset``
     - ``core_clk``
     - 12
     - 89
   * - ``u_ring_top.u_handshake.u_reset.u_inner_reset``
     - ``ring_clk``
     - 1
     - 1
   * - ``u_ring_top.u_handshake.u_reset.u_port_reset``
     - ``core_clk``
     - 24
     - 20

The port side of each crossing takes the far side's reset only through its
own flops, and the inner side's ``reset_sync`` takes the port side's reset
and down flag through one gate, so only the synchronizers' bypass gates
start trees.

The trees are built by the following rules:

- Every buffer and inverter between the driver and the first other gate is
  removed. Sinks of the driver's polarity hang on the driver, and the others
  on one ``INVx8_ASAP7_75t_L`` beside it.
- Leaves are groups of at most 16 sinks within a half perimeter of 40 um,
  found by halving the sinks across the wider side of their bounding box.
  Each group is driven by a ``BUFx4_ASAP7_75t_L`` placed at the member
  nearest the group's centre, which keeps it off the macros.
- Branches group the leaf buffers by at most 8 within 80 um, each with a
  ``BUFx8_ASAP7_75t_L``. A level that merges nothing is tried again at
  twice the span, and levels are added until at most 8 units remain.
- A ``BUFx12f_ASAP7_75t_L`` beside the driver drives the top level, unless
  that level is a single group of leaf size.
- The pins of other synchronizers and the gates that start a further tree
  hang on the top level directly.
- Any link of a tree longer than 60 um gets a ``BUFx8_ASAP7_75t_L`` every
  60 um along the straight line between its ends.

In run r16 the core reset takes five levels. Its branches follow the floorplan:
the south strip with the dispatcher, the job ingress, the result path and
the walker, the logic channel between each engine's two backtrace macros for
its ``bt_writer``, and the engine row, where each engine's ``core_rst_n``
pin on its south edge is reached through repeaters along the channel. The
ring reset runs from the west strip along the same channel to the engines'
``ring_rst_n`` pins.

The tree cells and nets are dont_touch from that stage on. Their drivers may
still be sized. One group of sinks is left open to repair. Sinks with less
than 150 ps of setup slack at SS before the trees (none in r16's placement,
24 in r12's)
get a ``BUFx12f_ASAP7_75t_L`` of their own beside the driver, and its net
and repeaters stay open to repair.

The bound for the trees is setup at SS in their own clock after the clock
tree. For a register clocked with its synchronizer, the 909 ps period less
30 ps of uncertainty, about 130 ps from the synchronizer's clock pin to its
bypass gate output (flop to Q 69 ps, inverter 14 ps, gate 46 ps), about
60 ps of merging logic and 35 ps of setup leaves about 650 ps to the tree.
The dispatcher's clock gates are clocked about 220 ps ahead of the
registers and their enables add about 200 ps of logic, which leaves them
about 230 ps, and they set the bound of the core reset tree. The hold bound
needs no tree delay, because a tree only adds delay, and the paths that
cross clocks carry false hold paths in the constraints. A core reset reaches
``u_core_reset``'s clears within 350 ps of ``core_rst_n`` falling or of
``clock_ctrl`` setting its hold, and the fabric side's synchronizers within
450 ps more, which leaves their clear to output and the next flop's setup
inside one fabric period. Every path
from it into the fabric domain ends at a ``fabric_clk`` register. The ring
sides' synchronizers take 9 ns more, inside one ring period.

Modes and scan
--------------

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``,
``test_mode`` = 1 switches the core clock mux to ``ref_clk``, ``scan_en`` is
1 and every clock runs at 100 MHz. In ``test_mode`` the reset synchronizers
pass their asynchronous input through, and the macro wrappers force the
macro enables low.

The bypass of each reset synchronizer is an ``AO22x1_ASAP7_75t_L`` with an
``INVx1_ASAP7_75t_L`` on ``test_mode``, behind the ``test_bypass`` wrapper
and kept through synthesis. A mapped mux could keep the consensus term of
its two inputs, which case analysis on ``test_mode`` cannot cut, and the raw
reset would then reach other domains in ``func``. The engine ties
``test_mode`` low in its ring handshake, whose two synchronizers therefore
have no bypass.

Every chain holds one clock domain and none ends on the first stage of a
synchronizer. A chain holds at most about 1,000 flops.

The chains are stitched by location after the first global placement and
ordered again once the clock tree stands. Within each chain the flops are
grouped by the leaf buffer or clock gate that drives their clock pin, the
groups follow each other by distance, and the flops of a group by a
nearest-neighbour path. The flops of each chain and its two end flops stay as
stitched. A link between flops on one leaf buffer carries none of the tree's
skew, so it rarely needs a hold buffer, and it stays short. The reset
synchronizer flops are not scanned. Clock gates are ``ICGx1_ASAP7_75t_L``
behind the ``icg`` wrapper, with their test enable on ``scan_en``.
``scan_en`` gets a buffer tree and is not registered. The chain lengths
below are those of the stitched chains of run r7 (release 1.1).

=======  ========  ================================  ================
level    chains    clock                             flops a chain
=======  ========  ================================  ================
engine   0 to 6    ``core_clk``                      593 or 594
engine   7         ``ring_clk``                      100
cluster  0 to 31   engine i chain c at 8i + c        as in the engine
cluster  32 to 35  top ``core_clk``                  1,082
cluster  36, 39    top ``fabric_clk``                978
cluster  37        top ``ring_clk``                  113
cluster  38        top ``ref_clk`` (``clock_ctrl``)  11
=======  ========  ================================  ================


Timing
======

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - value
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty (12 ps of it PLL jitter)
   * - hold
     - SS and FF, 10 ps uncertainty
   * - cell mix
     - SLVT at most 32% of cells, LVT unrestricted
   * - routing layers
     - engine M1 to M6, top M1 to M7, M8 and M9 for power
   * - cluster ports
     - ``job_*`` 450 ps outside, ``res_*`` 400 ps, ``ring_in_*`` and
       ``ring_out_*`` 4 ns, in each direction
   * - external drive and load
     - ``BUFx2_ASAP7_75t_L`` and 10 fF, minimum external delay 0
   * - engine ports
     - 60% of the period outside the engine (``doc/integration.rst``)

The cluster is timed flat, with the four engines and the extracted
parasitics of both levels. The RTL is pipelined so that a stage holds about
0.8 ns of LVT logic at SS after placement, roughly a 16-bit add and compare
and one or two 4:1 mux levels.

Every macro input has 50 ps of hold in its Liberty, 55 ps with the derate.
To avoid several thousand hold buffers, the macro clock pins are fed ahead
of the registers, as given under Clock tree: about 80 ps at SS in the engine
and 80 to 100 ps in the cluster. At 50 ps the cluster's backtrace macros
kept too little advance at FF, and hold repair put buffers on their write
data (run r6, in the run record Area and power recovery of release 1.1). The
read paths gain the advance, and the write and address paths still meet
setup in run r7. Hold repair may use the kit's hold buffers (``HB1xp67`` to
``HB4xp67``), which the platform otherwise bars. The engine's tree stage
mends only hold misses, and the margin of 10 ps is added once, after global
routing. Every figure on a macro path rests on the macros' typical-only
views and is an estimate.

In the cluster, design repair after the tree and on the global routes acts
only on the nets that break a slew, capacitance or fanout limit, and every
other signal net is held while it runs. Run over the whole top, it buffered
about 7,600 nets that cross the backtrace macros or feed a block, which no
Liberty or SDC limit asked for, and setup and hold repair then had to make
up for those buffers as well. One broken net was enough to bring that back.

The ring reset reaches each engine's ``ring_rst_n`` from ``u_ring_reset`` in
the west strip, and inside the engine it clears the core side's reset
synchronizer (``u_ring_stop.u_handshake.u_reset.u_port_reset``). The top
bounds the whole path, from the clock pin of ``u_ring_reset.stage2`` to those clears, by
``reset_bound`` (909 ps in func). Of that bound the top keeps 809 ps to bring
the reset to the farthest engine, and the engine's constraints give the
engine the other 100 ps from its port. The split follows the r7 layouts,
with ``u_engine3`` the farthest engine:

.. list-table::
   :header-rows: 1

   * - part of the path in r7
     - SS
     - FF
     - share
   * - top, from the clock pin to the last buffer before ``u_engine3``
     - 515 ps
     - 244 ps
     - 809 ps
   * - engine, from that buffer's output to the clear, in flat timing
     - 89 ps
     - 55 ps
     - 100 ps
   * - engine alone, from its port, driven by ``BUFx2_ASAP7_75t_L``
     - 56 ps
     - 33 ps
     -
   * - recovery of the clear, which the bound gives back
     - -31.6 ps
     - -14.4 ps
     -

The top keeps 294 ps over its r7 wire at SS, because its buffer chain across
the die changes with every placement of the top. The engine keeps 42 ps over
what its path took behind the top's slower edge, after the recovery. At the
engine level the port's arrival counts from the mean ``ring_clk`` arrival
plus the 6 ns input budget, so the bound there is that sum plus 100 ps. The
reference register of that budget arrives about 5 ps after the mean at SS,
which makes the engine's own check that much tighter. In shift the same
809 ps is taken from the shift bound of 10 ns. The engine's timing views
cannot carry this bound, because the router leaves path exceptions that name
an end point out of its timing models. Their ``ring_rst_n`` check against
``core_clk`` is the clear's plain recovery, and flat timing checks the whole
path.

The quasi-static PLL inputs (mult and trim) get a false path, because the
interlock keeps them static while the PLL runs. The lock output goes only
into its synchronizer. Each exception carries its reason in the
constraints.


Size
====

The plan estimated 24,000 cells per engine and 13,000 in the top, so 37,000
unique cells and about 109,000 placed. The synthesized figures are those of
run r7 (release 1.1), as ``make cells`` lists them, without the macros.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - planned cells
     - synthesized cells
     - registers
   * - ``wfa_engine``
     - 24,000
     - 17,827
     - 4,262
   * - ``dungun_cluster`` top logic
     - 13,000
     - 16,046
     - 6,455
   * - cluster as placed, top and four engines
     - 109,000
     - 87,354
     -

.. list-table:: cells by unit
   :header-rows: 1
   :widths: 30 20 30 20

   * - engine unit
     - cells
     - top unit
     - cells
   * - ``lane`` (each)
     - 3,168 to 3,414
     - ``walker``
     - 3,125
   * - ``engine_ctrl``
     - 2,296
     - ``dispatcher``
     - 2,535
   * - ``wf_store``
     - 1,224
     - ``result_path``
     - 2,346
   * - ``ring_stop``
     - 762
     - ``job_ingress``
     - 1,656
   * - ``seq_loader``
     - 260
     - ``bt_writer`` (each)
     - 1,247 to 1,260
   * - ``origin_pack``
     - 221
     - ``ring_top``
     - 728
   * -
     -
     - ``clock_ctrl``
     - 76

The lanes came out smaller than we estimated. ``WINDOW_BASES``, the setting
that moves the engine's size most, is already at its maximum of 32, so no
setting brings the engine nearer the estimate. The top came out larger
because most of it is storage registers, and every ASAP7 flip-flop has only
an inverted output, which costs about one inverter a register.

The streamed extension grew the engine mostly in the lanes: the registers of
the stream and the hold, the window counts and the adders of the stream's
addresses. The launch rule that counts the held word's windows added a little
more. The run records Engine step cost: streamed extension windows and Engine
step cost: launches past a held word give the cells and area that each
added. The outline below was fixed before both, and the utilization that
results is given under Engine outline. At the outline's 56% the floorplan
script would have widened the engine past the 10,610 um2 fixed at RTL freeze
(run record Engine in its fixed outline after the streamed extension).


Floorplan
=========

We define utilization as the standard-cell area over the core area less the
macros and their halos.

Engine outline
--------------

The engine's outline is computed by ``flow/engine/floorplan.tcl`` from the
synthesized cell area. The macros and their 1.08 um halos block a fixed
area, and the cells need their own area over 0.56 beside it. The core keeps
the aspect ratio of 140:115 where it can, but it is never lower than the
sequence columns with a halo and a 2 um band of rows along the south edge,
and never narrower than the macros with 14 um rows beside the wavefront
block. For the engine as built the columns set the height, and the width that
the cell area then needs lies within 0.7 um of the narrowest width that the
macros allow. The table derives the outline from the cell area of the
synthesis from which it was fixed (the run record Engine step cost: streamed
extension windows gives that synthesis).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - figure
   * - synthesized cell area
     - 2,422.5 um2
   * - sequence column, four memories at a 28.08 um pitch
     - 112.24 um
   * - area blocked by macros and halos
     - 5,813 um2
   * - core needed at 56%
     - 10,139 um2
   * - least core height (column, halo and band)
     - 115.32 um
   * - core
     - 87.966 x 115.56 um
   * - die, with a 1.08 um margin
     - 90.126 x 117.72 um

This outline was fixed at RTL freeze and is a sign-off goal (at most
10,610 um2). The floorplan keeps it for any later netlist and reports the
utilization that results, and ``flow/check_floorplan.py`` fails a die of
any other size (seen to fail on a rule of 90.18 um width). In run r7 the
check measured 60.6% for the synthesized cells and 68.9% after placement,
against the placed limit of 72%.

The 28.08 um pitch is a whole number of M4 tracks and keeps 80 nm between
the stacked memories' M4 obstructions, where M4 needs 72 nm beside wide
metal. The kit's regfiles have all their signal pins on one side, so macros
are mirrored where needed to face their lanes.

- Lanes 0 and 1 take the sequence macros on the west edge and lanes 2 and 3
  those on the east edge, each side in two columns of four against the north
  edge of the core, with their pins facing inward.
- The four wavefront macros sit at the centre of the north edge, between
  the lanes that read them, in two back-to-back pairs.
- The lane logic fills the middle, about 48 um wide between the sequence
  columns, and the band of rows under the columns.
- The ports are on the south edge, facing the top's logic, with
  ``ring_in_*`` on the west edge and ``ring_out_*`` on the east edge.
- Signals use M2 to M6 and the power pins are on M6. The engine has no M7.

=====  =====  =================================================================
edge   pins   ports
=====  =====  =================================================================
south  236    load, origin, done, ``bt_free``, clocks, resets, scan and test
west   17     ``ring_in_valid``, ``ring_in_data``
east   17     ``ring_out_valid``, ``ring_out_data``
north  0
=====  =====  =================================================================

The south edge offers about 0.38 um a pin, eight M5 tracks.

Cluster outline
---------------

The cluster's outline is built by ``flow/cluster/floorplan.tcl`` from the
engine's LEF, read through the database, so a new engine abstract needs no
edit. Macro corners go on a 0.432 x 2.16 um lattice, where the M4 and M5
tracks and the rows meet. The die is built from the south edge up: a logic
strip, the backtrace row, one channel and the engine row, whose top edge
closes the core.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - figure
   * - west strip, the 40 um PLL abstract and a 5 um gap
     - 45 um
   * - engine pitch, 90.126 um engine and 10 um channel, rounded down
     - 99.792 um
   * - first engine from the west edge
     - 44.928 um
   * - width, the west strip and four times an engine and a 10 um channel
     - 445.504 um
   * - south strip, 24 um rounded up to the lattice
     - 25.92 um
   * - backtrace row (``fakeram7_256x256``, 33.25 x 84.0 um)
     - 84.0 um
   * - channel, 10 um with the engine row rounded down
     - 8.88 um
   * - engine row
     - 117.72 um
   * - north margin
     - 1.08 um
   * - height
     - 237.6 um

The outline is 445.504 x 237.6 um, a ratio of 1.9. The channels between
engines are 9.666 um, and the engine row stands 1.08 um from the north edge.

- The engines form a row along the north edge, engine i at x = 44.928 +
  99.792i um, all in orientation R0. The ring runs west to east through
  them, so each hop crosses one channel.
- Under each engine its two backtrace macros sit flush with the engine's
  west and east edges, the west one mirrored, so that their pins face a
  logic channel of about 23 um between them. That channel holds the engine's
  ``bt_writer``, its load-bus stage, its completion register and the scan
  ports of its chains.
- The fabric ports are on the south edge, with the FIFOs, dispatcher, walker
  and result path behind them.
- The PLL abstract is placed in the south-west corner at the core margin,
  pins facing north, with ``ref_clk`` within 5 um of it on the south edge.
  A placement blockage covers the abstract. Engine 0's west backtrace macro
  starts 2.8 um east of the abstract, which already holds the keep-out
  (case R15).
- ``ring_top`` and ``clock_ctrl`` are held by an inclusive region to the west
  strip above the PLL, where the ring enters.
- Plain channels are at most 10 um. Top signals use M2 to M7, and only M7
  over the engines.

=====  =====  =================================================================
edge   pins   ports
=====  =====  =================================================================
south  410    ``job_*``, ``res_*``, ``ref_clk``, ``fabric_clk``, resets, scan
west   19     ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
east   17     ``ring_out_valid``, ``ring_out_data``
north  0
=====  =====  =================================================================

The south pins are ``core_rst_n`` and ``fabric_rst_n`` among the resets, and
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``.

PLL abstract
------------

The PLL macro is 30 x 30 um with its pins on the north side and a 5 um
keep-out that allows no cells and no signal routing on M1 to M7. A wire to a
pin on the body would cross the keep-out, and the top has no signal layer
above M7. Our abstract is therefore 40 x 40 um, the body with the keep-out
drawn as an obstruction on M1 to M7, and the signal pins carried out to the
outer north edge by the macro's own leads. The top places nothing inside
it, and its wires enter it only where they land on a lead's own pin shape.
The figures we assumed are listed in ``doc/integration.rst`` for
the analog team to confirm.


Spare cells
===========

Release 1.3 has no spare cells, so any fix after tape-out needs every mask
again. Both levels therefore carry spare modules, small groups of unused kit
cells that a metal-only ECO can map new gates onto. Each module has its own
tie cell, which holds every input of the module low, and its outputs are left
open. The flow creates the modules after global placement and legalizes them
with the rest, so they stand in the rows among the logic they may serve.

Module contents
---------------

The kit has no two-input mux, so an AOI22 with the module's two inverters
serves as one (one inverter for the select, one for the output). The kit's
scan-free flip-flops (``DFFHQN``) have no reset pin and only an inverted
output. Our scanned flops take their reset synchronously through logic, so a
spare flop with the module's AND2 in front of its D pin serves as a flop with
a synchronous reset. The XNOR2 makes a one-bit compare without using the
AOI22, and the hold cell (``HB2xp67``, about 16 ps at FF) is there for a spare
flop or a regfile input that a metal-only change would leave short of hold,
since such a change cannot add a hold buffer.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 13 13

   * - kind
     - engine cell
     - top cell
     - engine count
     - top count
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - ``NAND2x2_ASAP7_75t_L``
     - 2
     - 2
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - ``NOR2x2_ASAP7_75t_L``
     - 2
     - 2
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 2
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - 1
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 1
   * - ``and2``
     - ``AND2x2_ASAP7_75t_L``
     - ``AND2x4_ASAP7_75t_L``
     - 1
     - 1
   * - ``dff``
     - ``DFFHQNx1_ASAP7_75t_L``
     - ``DFFHQNx2_ASAP7_75t_L``
     - 1
     - 2
   * - ``xnor2``
     - ``XNOR2xp5_ASAP7_75t_L``
     - ``XNOR2x1_ASAP7_75t_L``
     - 1
     - 1
   * - ``hold``
     - ``HB2xp67_ASAP7_75t_L``
     - ``HB2xp67_ASAP7_75t_L``
     - 1
     - 1
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 1
   * - module
     - 13 cells, 1.28 um2
     - 14 cells, 1.99 um2
     -
     -

The top's module nearest the centre of ``clock_ctrl``'s ``ref_clk``
registers, in the west strip, holds one more ``DFFHQNx2`` (named
``spare_<module>_dffref_0``) on ``ref_clk``, so that a fix to the PLL
sequencing has a flop on its own clock.

The engine takes the smallest sizes that synthesis uses and one flop, because
its placed utilization stands close to the 72% rule (71.4% in run r12). The
top has no such rule and its logic is spread thinly over channels and strips,
so it takes the x2 and x4 sizes, which reach farther (see below).

Cells are named ``spare_<module>_<kind>_<n>``, such as
``spare_m07_nand2_1``, with the tie ``spare_m07_tie`` on the net
``spare_m07_tied``. Every later check selects spares by the ``spare_``
prefix.

Share
-----

We aim at 1% of each level's standard cells, counted in run r12 without
taps and fill. The count of modules is the least that the flow places.
The table counts the modules of 11 and 12 cells that the share was first
set for. The XNOR2 and the hold cell came later and were not counted
against it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - engine
     - top
   * - standard cells in run r12
     - 20,405
     - 21,937
   * - 1% of them
     - 204
     - 219
   * - cells a module, with its tie
     - 11
     - 12
   * - least modules, the 1% over a module's cells, rounded
     - 19
     - 18

The distance rule below sets the top's count, not the share. Over the top's
channels and strips it needed 24 modules (288 cells of 12, 1.3%) in the
build that first carried spares, and 25 modules of 14 cells with the
``ref_clk`` flop (351 cells, 1.6%) after the XNOR2 and the hold cell were
added. The share's 18 is therefore never the binding figure.

The engine places at most 22 modules, and its placement stops with an error
rather than place more. With 19 modules of 13 cells it placed at 71.86%.
Each further module adds 1.28 um2 of 4,351 um2, or 0.030 points, so 23
modules would place at about 71.98% and 24 at 72.01%. The cap keeps one
module of room for the spread of repair cells between runs.

Distance
--------

The distance is set by the wire out of a spare. A wire of length L driven
through a resistance R adds R c L + r c L^2 / 2, where the flow's estimate
for signal wires gives r = 0.0323 kOhm/um and c = 0.173 fF/um. The weakest
output of a module sets the distance, at 5% of the core clock's 909 ps
period (45 ps at SS). R is the slope of the cell's SS delay table against
load, at 10 ps input slew, on its slower edge.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 15 15

   * - weakest output
     - R at SS
     - length for 45 ps
     - distance
     - delay at it
   * - engine, ``DFFHQNx1`` QN
     - 6.1 kOhm
     - 38.7 um
     - 38 um
     - 44.1 ps
   * - top, ``DFFHQNx2`` QN
     - 3.3 kOhm
     - 60.8 um
     - 60 um
     - 44.3 ps

Every standard cell must lie within this distance of the nearest spare of
each kind that every module holds, measured as Manhattan distance between
cell centres. Legalization can move a module's cells several microns from
its point, so the module's centre alone is not enough.

ECO timing
----------

An ECO through a spare adds two wires, not one: the wire in from the
existing driver and the wire out to the sink, with the sink's pin. In the
engine, from a ``NAND2x1`` (5.1 kOhm) over 38 um each way, that is about
41 ps in and 51 ps out, 92 ps before the spare's own delay. A spare may
therefore take a path only with at least 100 ps of slack at SS in the
engine or 110 ps in the top. A path with less must take the module's BUF
in front of the long wire, or the fix is not metal-only. The engine's
worst paths hold 27 to 50 ps, so they are out of reach of a spare.

The top's ``AOI22x1`` (4.9 kOhm) reaches only 46 um. It drives the inverter
of its own module, as the mux above, and a longer net is driven through the
module's ``BUFx4``. An ECO that leaves a spare flop or a regfile input short
of hold at FF takes the module's hold cell in its D path. The FF clock
advance of the top's flops and the backtrace macros is not given here, so
the hold of an ECO at the top is checked in the ECO's own sign-off.

Placement
---------

The modules are placed on the globally placed design, before timing repair.
A module's point is snapped to the nearest row position off every placement
blockage, and its cells are set in three rows around it for the legalizer.

1. Each macro's pin edge gets a module at its middle, just outside the halo.
   The pin edge is the side nearest the centre of the macro's signal pins,
   joined with the same side of macros stacked beside it. An edge with no row
   within half the distance (the outer sequence columns, which face a gap
   without rows) gets none, and a module within half the distance of an
   earlier one is dropped.
2. The registers of each control unit are counted in squares of half the
   distance. A square with at least 32 of them in the engine, or 64 in the
   top, gets a module at their centre. The control units are
   ``engine_ctrl``, ``ring_stop``, ``seq_loader`` and ``origin_pack`` in the
   engine, and ``dispatcher``, ``ring_top`` and ``clock_ctrl`` in the top.
3. While a cell lies farther than 90% of the distance from every module, the
   farthest one gets a module at the centre of the uncovered cells within
   half that reach of it. The 10% is left for legalization.
4. Until the level has its least count, the remaining control squares, by
   register count, get a module each.

In steps 2 and 4 a module within a quarter of the distance of another is
dropped. The datapath units (the lanes and ``wf_store`` in the engine,
``walker``, ``result_path`` and ``bt_writer`` in the top) get modules only
from steps 1 and 3. A fix there can count on one module in reach, not two,
and a joined sequence column has one module at its middle, up to 57 um from
the control pins of its end macros. More modules for either case would take
the engine past its cap of 22. The placement stage writes each module's point, the step that set
it and its flops' clock to ``reports/spare_modules.rpt`` in the level's build
folder.

Clocks, scan and repair
-----------------------

A spare flop's clock pin hangs on the clock root net of the register nearest
its module (``core_clk`` or ``ring_clk`` in the engine, ``core_clk``,
``fabric_clk`` or ``ring_clk`` in the top), so the tree builder balances it
with the other sinks. The top's extra flop hangs on ``ref_clk``. An engine
module near ``ring_stop`` has its one flop on whichever of ``core_clk`` and
``ring_clk`` is nearer, so a fix on the other side of the crossing uses the
next module. In run r12 each of the engine's 4,263 flops took at
most 1.05 uW at TT (register power over the flop count). The engine's 19
spare flops thus cost at most 0.02 mW, 0.04% of its 51.3 mW. A spare flop
with its clock tied would instead have to join a leaf net in the ECO, adding
its pin and up to the distance of wire to a leaf that the builder balanced.
That moves the latency of every register on the leaf, and the new flop's
hold and skew are then unbalanced, with no hold buffer at hand but other
spares. Spares therefore sit on the tree.

- Every spare, the tie cells and the tie nets are ``dont_touch``, so repair
  neither sizes, buffers nor removes them. Spare flops are let go only while
  the clock tree is built, because a ``dont_touch`` sink stops the tree
  builder. Left free through the repairs, they were resized to weaker cells.
- Spare flops are no scan cells and are on no chain, although the
  specification asks for full scan. Stitching them in was not done. The scan ordering skips
  every ``spare_`` flop, so an ECO that uses one changes no chain. A flop
  made from a spare is then not reached by scan.
- Fill is placed around the spares and never replaces them. They go to the
  final DEF, GDS and netlist like any placed cell.
- Equivalence and the sign-off's logic checks take spares as they are: their
  outputs are open and their inputs constant, so no output or register of the
  design depends on them.

Revision tie pairs
------------------

Each bit of the revision registers in ``ring_stop`` and ``ring_top`` is a
pair of tie cells (``u_revision_tie.u_tie_high`` and ``u_tie_low``), of
which only one drives the bit. The idle one has no load, so the placer would
leave it anywhere. After legalization the flow moves it onto the same row,
abutting the driving one, and holds both in place. A metal-only ECO then
moves the bit's wire between two neighbouring cells. Both cells are
``dont_touch`` from synthesis on, which keeps the idle one from being removed
as dead logic and keeps tie repair from replacing or renaming either. Each
level has an 8-bit field, so 8 pairs named
``g_revision[i].u_revision_tie.u_tie_high`` and ``u_tie_low`` for bit i.

An ECO that uses spares or the revision ties is checked against a frozen
copy that keeps the base layers and the placement, not the logic, since the
logic changes by design.

Checks
------

``make spare-report-engine`` and ``make spare-report-cluster`` read each
level's final DEF and list the spares by kind with their count, area, share
of the standard cells and the farthest standard cell from each kind. They
fail when a cell lies beyond the level's distance from every spare of a kind
that every module holds, or from every module's centre, when a
revision tie pair is not side by side or the count of pairs is wrong, and
when an input cannot be read or holds no spare.


Power
=====

The kit's layer directions are M4 horizontal, M5 vertical, M6 horizontal, M7
vertical, M8 horizontal and M9 vertical. Straps join only where they cross.

- The engine grid has M1 and M2 rails and M5 and M6 straps, with its pins on
  M6. Each regfile gets M5 straps at 1.08 um, which doubles the vias from M6
  into it.
- The cluster grid has M1 and M2 rails and M5 and M6 straps in the top's
  logic, M7 straps over the top's logic and the engines, crossing the
  engines' M6 pins, and M8 and M9 straps over everything.
- Each backtrace macro has horizontal M4 supply stripes and gets a macro grid
  of M5 straps.

IR drop
-------

Static drop is limited to 3% on VDD and VSS, and the drops of the two
levels add. We give 0.75% to the engine and 2.25% to the cluster, from the
bumps to the engine pins. The engine's macros alone draw 40 mW in
10,610 um2, or 3.8 W/mm2, and the current of all four engines passes through
the top's grid to reach them, so the top needs the larger share. VDDA is
held to 2% (14 mV) by the sign-off IR check, which is given the VDDA bumps as
sources and the PLL's 3 mA.

In run r7 (release 1.1) the routed engine drops 0.435% on VDD (3.04 mV) and
0.479% on VSS (3.35 mV), each worst at the clock buffer of a register file.
The cluster drops 2.135% on VDD (14.9 mV) and 1.631% on VSS, worst at
engines 3 and 2, and 0.114% on VDDA. The memories' power rests on their
typical-only views, so these figures are estimates.

=====================  ===========  ======================================
macro                  power        total
=====================  ===========  ======================================
fakeregfile_64x64      2 mW each    32 mW per engine
fakeregfile_128x64     2 mW each    8 mW per engine
fakeram7_256x256       6 mW each    48 mW in the top
all macros                          208 mW per cluster
=====================  ===========  ======================================

Bumps
-----

VDD and VSS bumps sit on M9 at most 40 um apart for each rail, with 16 um
pads. Each rail has its own 40 um lattice, and the VDD lattice is offset
from the VSS lattice in both directions. The IR check takes the
strap area under each pad as its source. Two VDDA bumps sit over the PLL.
This bump plan is an assumption for chip integration to confirm.


Verification
============

A Python model of the cluster gives each job's status, end step, transcript
and step count, and the host replay that checks a transcript. The
self-checking testbench of the cluster is written from this specification
and serves both levels. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - ``directed``
     - edge cases, including every case of the design review, then the
       ``ends`` set (one-base gaps at the last step) on every engine
   * - ``random`` seeds 1 and 2
     - random jobs
   * - ``backpressure``
     - ``res_ready`` held low and ``job_valid`` dropped at random
   * - ``core_reset``
     - core reset alone in mid-traffic, access in the first cycle after
   * - ``fabric_reset``
     - fabric reset alone in mid-load and mid-traffic, access in the first
       cycle after, and resets while an eight-word transcript is written
       (``transcripts`` set)
   * - ``ring_reset``
     - ring reset alone during ring traffic and with the PLL programmed
   * - ``ring``
     - every ring register, error replies, timeout
   * - ``pll``
     - PLL start, reconfiguration, lock loss and the configuration interlock
   * - ``long_match``
     - long exact matches, each job alone with its job cycles read from the
       engine against the cost rule and the step-cost bound, and
       ``FIGURE review_r5_cycles`` and ``FIGURE identical_pair_cycles`` from
       those measured cycles
   * - ``review``
     - the ``review`` set (cases T1 to T4, U1 and U2 of the design
       review) with every engine busy, then each job alone on every engine,
       checked as in ``long_match``
   * - ``workload``
     - sustained workload, ``FIGURE diagonals_per_cycle`` and activity for
       power

Three more runs reset one side in mid-stream. ``stream_core_reset`` resets the
core and ``stream_ring_reset`` the ring, once in each of five cycles of
engine 0: a later-form tail stream waiting for its first slot, an at-once
start, a tail stream fetching a window, and a ring read of engine 0 whose
request or whose acknowledge is crossing between the clocks. Each reset is
followed by a job offered in the first cycle in which the cluster can
accept, and each ring reset by the first ring request that must be served.
``stream_core_late`` resets the core eight times in each of the three stream
cycles and holds the next jobs back for 0 to 7 fabric cycles after
``job_ready`` rises, so that the engine's first launch after the reset moves
through about eight core cycles. The jobs after every reset are checked as in
the other runs, which holds each engine's job and pause cycles to the
model's. These runs find their cycles by watching engine 0 from inside,
which the sign-off's bench may not do, so they run in a build of their own
(``make sim-probed``) and count toward neither the sign-off's coverage nor
its mutants (run records Engine: resets in mid-stream, and Engine: a stale
stream after a core reset).

Every run passes at both levels, ``review`` included, since the launch rule
counts the held word's windows (case T4 of the design review). With every
run passing, the sign-off of run r7 (release 1.1) measured 100% of the RTL
lines at both levels, 30 of 30 mutants at the cluster and 25 of 30 at the
engine, one short of the bar. Three of the engine's survivors hold a
clock-gate enable at 1, which moves no port of any engine. Assertions on the
two gated clocks in ``wfa_engine`` and ``seq_loader`` now hold each gate
closed in the cycles given under Engine clock gates, in every run at both
levels, and each of the three fails every run of the cluster bench on them.
The sign-off's mutant runs read the RTL without its assertions and still
count the three as survivors, so ``scripts/gate_enable_mutants.py`` shows the
catch in their place. The other two are a bit of a stream address that only a sequence
longer than 4,096 bases could use and a reset corner of the ring handshake's
acknowledge synchronizer. The patched RTL of release 1.2 covers 100% of
the lines at both ECO levels and gives the same mutant counts (run record
Engine: tail streams that start at once (RTL)).

Our own scripts cover a scan shift through every chain, a four-state run in
which no control output is unknown after reset, flat timing of the cluster,
the SLVT share and the PLL keep-out contents. ``flow/check_floorplan.py``
holds the placed design to the floorplan and scan rules. The VDDA drop is
measured by the sign-off IR check.
