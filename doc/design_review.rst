=============
Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it: area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults shown by a failing case
were kept. Faults R1 to R15 came from that review, S1 to S5 from a second
reading of the plan, and T1 to T5 from the review of the streamed extension
path, which worked failing jobs through the engine and the cost rule. Each
fix is in ``doc/plan.rst`` and
``doc/interface.rst``, and no requirement was eased.

The last column names the bench run, script or sign-off check that covers
each fault. The bench runs are listed in the plan (Verification). With the
fixes of T1 to T5 every run passes at both levels, ``review`` included.
Figures measured on the design come from the clean sign-off run r7 of
release 1.1 unless a run record is named. In r7 the sign-off measured 30 of 30
mutants at the cluster and 25 of 30 at the engine, one short of its bar
(three survivors are clock-gate enables, which
``scripts/gate_enable_mutants.py`` covers in place of the sign-off's proof),
and 100% of the RTL lines at both levels. Both routed levels pass every
layout, timing and power check, and the cluster's lvs check passes all items
but its wells item (a listed tool row). A later change to the architecture
gets the same review and adds its rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The transcript had only X, I and D. With x = 4, o = 4, e = 2, target
       CGATT against query CGT (score 8, two matches, an insertion of two
       bases, one match) and target ACGTTACGTAGGT against query ACGTACGTAGT
       (score 12, two single insertions six matches apart) both give "I I".
       The first allows no extension between the codes and the second needs
       one, so no replay rule serves both. Target AACTAGCG against query
       ACTGCG and target ATGTTGG against query TTTG fail the same way.
     - serious
     - A fourth code, gap extend (E). The host extends after X and after the
       last code of a gap only.
     - ``directed`` jobs R1a to R1d, and the replay of every transcript in
       every run
   * - R2
     - Query equal to target, 4,096 bases. At h = 4,096 the fetch asks for
       word 128, even-memory address 64, which wraps to 0 in six bits. The
       compare matches again and the job never ends. Shorter jobs compare
       stale words past the end.
     - serious
     - The compare is masked at min(tlen - h, qlen - v), and reaching an end
       counts as a mismatch.
     - ``directed`` (exact matches around the window and beat sizes), and
       ``long_match``
       with the identical 4,096-base pair twice in a row on one engine
   * - R3
     - x = 6, o = 2, e = 4 (distances 3, 3 and 2). Target GTC followed by 600
       G against query GAGA followed by 596 G, kend = 3, best score 26 at
       t = 13. M(13,3) extends 596 bases in 18 extra windows, while M(14,3)
       reaches the end with no extension and does not read step 13. Step 14
       is written back first, and the engine reports 28.
     - serious
     - An end at step t is accepted only after every word of the earlier
       steps has been written back.
     - ``directed`` job R3
   * - R4
     - In word w, lane 1 matches a whole window and lanes 0, 2 and 3
       mismatch at base 3. Recirculating the whole word writes all four
       lanes at cycle 14, and word w + 5, whose lanes all mismatch at once,
       slips to 10 cycles from read to write-back.
     - serious
     - Lanes that finish in their first window write back in stage 9 with
       the bit write masks. A word with an extending lane recirculates, and
       the scoreboard tracks words.
     - assertion in ``engine_ctrl`` that a word in stage 4 always moves on,
       in every run, and each engine's steps and pause cycles against the
       model in ``long_match`` and ``workload``
   * - R5
     - A 4,096-base pair with one mismatch at base 2,048 (x = 4, o = 4,
       e = 2) needs 64 extra windows on one word at steps 0 and 2. A
       five-cycle loop from compare back to fetch costs about 695 cycles,
       against 223 at one cycle a window.
     - moderate
     - A word fetches its further windows without a launch, because their
       addresses are known. The second window takes the delay line, and a
       word that still extends then streams one window a cycle, with windows
       fetched ahead of the stage 8 decision dropped. The bench measures 273
       cycles for the case, which is its step-cost bound (430 with groups of
       four windows, in the run record Engine step cost: streamed extension
       windows). The bound is stated in the plan, and the model computes it
       beside the cost rule.
     - ``long_match``, steps and pause cycles of each job alone against the
       model, every job's cycles against the bound, and ``workload``
   * - R6
     - Result FIFO with the fabric read pointer at 9 and the core write
       pointer at 12. A core reset alone sets the write pointer to 0, and
       the Gray code goes from 01010 to 00000 in one step. The fabric side
       can sample a pointer that never existed, count 23 words in a 16-deep
       FIFO and read stale words. ``job_ready`` also stayed high during the
       reset.
     - serious
     - A reset of either domain resets both sides of every FIFO.
       ``job_ready`` and ``res_valid`` stay low until both domains are out
       of reset, and the plan states what each reset drops.
     - ``core_reset`` and ``fabric_reset``, each with an access in the first
       cycle after
   * - R7
     - After a ring write, request and acknowledge toggles are both 1. A
       ring reset alone clears the request, so the core side sees a new
       request and writes 0 to address 0, and the next access completes at
       once with stale data. A core reset alone repeats the last access.
     - serious
     - Each side's reset also clears the other side's toggle and copy flops.
       A core-domain access answers with an error while the core is in
       reset (as revised by S1).
     - ``ring_reset`` and ``core_reset`` during a ring access, ``ring``
       with core resets across accesses, and ``stream_core_reset`` and
       ``stream_ring_reset`` with a read of engine 0 crossing each way
   * - R8
     - The ring holds the PLL in reset to reprogram it while jobs run. The
       mux moved only on ``test_mode``, so ``core_clk`` stops or runs
       unlocked. The core reset is asserted, but the synchronous resets get
       no clock edges, the FIFO pointers freeze and ``job_ready`` stays
       high. In ``shift`` the mux would wait for a stopped PLL clock.
     - serious
     - ``clock_ctrl`` on ``ref_clk`` moves the mux to ``ref_clk`` on a PLL
       reset or loss of lock, resets the core at 100 MHz, and moves back
       after a synchronized lock. The order of these steps was revised by
       S3.
     - ``pll``, with PLL resets by the ring and a loss of lock in
       mid-traffic
   * - R9
     - A ring reset alone while the PLL runs at a programmed ratio. A reset
       value that holds the PLL in reset leads to R8, and one that releases
       it changes the configuration pins while the PLL runs. With no reset,
       lock and the core reset are unknown at power-on.
     - serious
     - The PLL registers are reset only while ``core_rst_n`` and
       ``ring_rst_n`` are both asserted.
     - ``ring_reset`` with the PLL programmed, and the assertion in
       ``ring_top`` on the configuration pins in every run
   * - R10
     - Every north pin of a 30 x 30 um abstract needs a 5 um wire inside the
       keep-out, and the top has no signal layer above M7. Either the pins
       stay unconnected or the keep-out holds signal shapes.
     - serious
     - A 40 x 40 um abstract with the keep-out as an obstruction on M1 to
       M7, and the pins carried to its outer edge by the macro's leads,
       listed for the analog team to confirm.
     - ``scripts/keepout.py`` on the routed cluster (no cell and no signal
       shape in the keep-out), and ``flow/check_floorplan.py`` on the placed
       cluster
   * - R11
     - The engine holds ``core_clk`` and ``ring_clk`` flops but had one scan
       pair, and registering every engine port put the ``scan_en`` register
       on a chain.
     - moderate
     - At least one chain per clock domain at each level, a scan pair per
       chain, and no register on ``scan_en``, ``test_mode``, clocks or
       resets.
     - scan shift simulation through every chain (``scripts/scan_shift.py``):
       8 chains of the engine and 40 of the cluster pass
   * - R12
     - Each engine's memories draw 40 mW in 115 x 140 um, or 2.5 W/mm2.
       Scaled from 1.3% at 1.6 W/mm2 with 50 um bumps and pad-sized sources,
       the top reaches 2.0% before any logic power, against a 2% share.
     - serious
     - Bumps at most 40 um apart for each rail, sources as the area under
       each pad, and the split moved to 0.75% in the engine and 2.25% in the
       cluster.
     - sign-off IR check: engine 0.43% VDD and 0.48% VSS against 0.75%,
       cluster 2.14% VDD and 1.63% VSS against 2.25% (estimates,
       typical-only memory views)
   * - R13
     - M6 and M8 both run horizontally, so the top's M8 straps meet the
       engines' M6 pins only where they happen to overlap. The backtrace
       macros' horizontal M4 supply stripes have no M5 over them.
     - serious
     - M7 straps over the top's logic and the engines, and an M5 macro grid
       over each backtrace macro.
     - sign-off grid and IR checks, passed at both levels
   * - R14
     - 50 ps of Liberty hold at the macro inputs (55 ps with the derate) and
       10 ps of uncertainty, against about 30 ps of flop clock-to-output at
       FF, need about three buffers on each of about 1,100 top nets and
       1,500 engine nets. None were in the estimates.
     - moderate
     - Macro clock pins are fed about 50 ps early at SS, in the engine from
       a small tree of their own and in the cluster from the register tree.
     - routed levels (``make cell-table-engine``, ``cell-table-cluster``),
       380 hold cells in the engine against the review's 4,500 or so (three
       on each of 1,500 nets), and 2,381 in the top
   * - R15
     - With a 260 um outline, fewer than 40 um remain below the backtrace
       row, and the PLL with its keep-out needs 40 um. It overlaps engine
       0's west backtrace macro.
     - moderate
     - The engine row starts 44.928 um from the west edge, with the PLL,
       the ring node and clock control in that strip.
     - ``flow/check_floorplan.py`` at both levels
   * - S1
     - At power-on the PLL is held in reset. Its registers answered only
       once the core was out of reset, and the core reset waits for lock,
       so the PLL could never be started or reconfigured.
     - serious
     - The PLL, reset and status registers in ``ring_top`` answer whenever
       the ring domain is out of reset. Only core-domain accesses wait for
       the core, and they answer with an error while it is in reset.
     - ``pll`` from power-on, and ``ring`` with the core in reset
   * - S2
     - Lane 1 of word w and lane 3 of word w + 1 both leave their words to
       extend, and their final offsets come due in the same free slot. They
       need two addresses on the one write port of the wavefront memory.
     - serious
     - The engine as built cannot meet the case. A word with an extending
       lane recirculates whole, so each finished offset is written in its
       own word's slot, and the scoreboard bit is cleared only after the
       word's last write.
     - ``long_match`` (neighbouring words that extend together) and
       ``workload``, steps and pause cycles against the model
   * - S3
     - A PLL reset written while the core runs. The asynchronous clear in the
       clock mux can cut a core clock pulse short while the core is out of
       reset.
     - serious
     - On a PLL reset request ``clock_ctrl`` first asserts the core reset
       and moves the mux to ``ref_clk`` by its normal handshake, and then
       resets the PLL. The asynchronous clear acts only while the core is in
       reset.
     - ``pll``, which simulates the ``clock_ctrl`` sequencing with PLL
       resets while jobs run and a loss of lock at each of the 32 reference
       cycles after a start. A cut pulse is not visible in a zero-delay
       simulation, so the sequencing is what is verified.
   * - S4
     - A job of two 1,024-base sequences (33 load beats) with a fabric reset
       after load beat 10. The dispatcher and the engine wait for beats that
       never come, and that engine is lost until a core reset.
     - serious
     - On a fabric reset the dispatcher completes the partial load with zero
       beats and discards that job's result. The result path drops a
       started result, and both ports restart at a header.
     - ``fabric_reset`` in mid-load and in mid-result, including resets
       while an eight-word transcript is written (``transcripts`` set)
   * - S5
     - The ring has no flow control. A node that sends a reply while a flit
       of another access passes it needs two flits in one cycle on its
       output, and one is lost.
     - serious
     - At most one outstanding access on the whole ring, a reply for writes
       too, and a host timeout longer than the slowest reply.
     - ``ring`` with accesses back to back during traffic, and
       ``ring_reset``
   * - T1
     - Target (GAGT)x38 cut to 150 bases, query T[0:26] + C + T[26:127]
       (128 bases), x = 4, o = 4, e = 2. Three stream loads fall within
       the three cycles a window spends between stages 5 and 8. With one
       generation bit a window of the first stream still in stage 8 matched
       the third stream and stopped its lane 3 after three of its four
       windows. That word was never written back, its reader stalled and
       the engine hung. Target (CG)x130 against a query with one added base
       (225 bases, x = 2, o = 2, e = 4) hangs the same way.
     - critical
     - A two-bit generation, counted on at every stream load. Loads are
       never in consecutive cycles, which an assertion checks, so at most
       two fall between a window's fetch and its stage 8.
     - ``review``, each job with every engine busy and alone on every
       engine
   * - T2
     - Target (GCTG)x22 against a 79-base query of the same repeat (x = 4,
       o = 4, e = 2), and a CA repeat of 150 and 128 bases (x = 6, o = 0,
       e = 6). A word that entered the hold launched in the same cycle in
       the engine and not in the cost rule. A word held in the cycle in
       which the stream fetched its last window moved in that cycle in the
       rule and one cycle later in the engine. Cycles and pause counts
       differed and the stream assertion fired.
     - serious
     - The engine launches nothing in the cycle of a hold entry, which the
       rule already said. The rule now moves a held word no earlier than the
       cycle after its entry, as the engine does.
     - ``review``, engine cycles and pause cycles of each job alone
       against the rule
   * - T3
     - Target (GGCA)x65 against the same with base 36 changed to A, cut to
       232 bases (x = 6, o = 0, e = 4). A word launched while no stream ran
       met a held word that started streaming two cycles later. The engine
       and the rule agreed, but the stream assertion, which was stricter
       than the launch rule, stopped the bench.
     - serious
     - The assertion exempts a stream loaded in the three cycles after the
       launch, which the launch rule cannot see. The plan states the
       assertion that way.
     - ``review``
   * - T4
     - The four jobs of T1 and T2 exceed the step-cost bound under the
       exact rule (1,042 against 1,020, 2,825 against 2,807, 561 against 553
       and 2,200 against 2,196 cycles, in the run record Engine step cost:
       launches past a held word). All are low-complexity repeats in
       which several neighbouring words extend at once.
     - moderate
     - The engine launched nothing while a word waited in the hold, and
       the bubbles beyond the held word's windows reached stage 5 empty.
       A launch now waits only while the windows of the stream and of the
       held word exceed the free slots. The bench measures 1,020, 2,805, 553
       and 2,194 cycles for the four jobs on every engine, each within its
       bound (the plan, Step-cost bound).
     - ``review``, each job alone against the rule and the bound
   * - T5
     - An engine that held ``done_valid`` 16 cycles longer on every job
       passed the bench, and R5 printed 273 cycles where it took 289. The
       cycle figures and the bound check read the rule's cycles, and no
       engine cycle was measured.
     - moderate
     - Ring register 0x14 counts each engine's job cycles. The bench
       compares them with the rule for every job run alone, fails a job
       over its bound, and prints the cycle figures from them.
     - ``long_match`` and ``review``, each job alone


Release 1.2: tail streams start at once
=======================================

The ECO of release 1.2 lets a launched word's first window or a delayed
window in stage 5 load the tail stream once launching has stopped (the
plan, Extension windows). Its rule and hardware form were reviewed against
the requirements and the plan alone, in the same way. The review found
U1 to U4 and worked U5 to U10 through without a fault. It also recomputed
the plan's figures (R5 and identical-pair cycles, 36.6 cycles a step
allowed against 34.1 measured, the over-bound excesses and the window
counts) and found them consistent.

The RTL and model of the ECO stand as patches on release 1.1. Each fix
below is in the plan, and the runs named in the last column pass at both
ECO levels unless the row says otherwise (run record Engine: tail streams
that start at once (RTL)).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - x = 4, o = 2, e = 2. A delayed window of a word pending from the
       step before the end reaches stage 5 after the last launch, in the
       bubble of a cycle that took the delay line, and loads the tail
       stream in the later form with no window left. In the next cycle the
       last launched word loads it at once, so the delayed window reaches
       stage 8 under an old generation and its write-back starts nothing.
       The plan gave no rule by which that window ends its word. Clearing
       the scoreboard bit at the stream's last stop leaves the word pending
       and the job never ends. Clearing it at any write-back that starts
       nothing ends a word that still streams (x = 4, o = 2, e = 4), which
       gives a wrong end step and score.
     - serious
     - The plan states the scoreboard rule that the engine follows. Every
       write-back sets its word's bit if a lane matched the window in full
       with bases left past it, and clears it otherwise, whatever the
       window's kind or generation. A tail start leaves the bit alone. A
       window that a tail start takes with no window left in any lane (or
       the injected second window) is therefore the last of its word and
       clears the bit. No gate was added for this.
     - ``review`` job of seed 21, job 132 (a delayed window with no
       window left, then a tail start in the next cycle), and assertions
       in ``engine_ctrl`` that every scoreboard bit is clear at
       ``done_valid`` and that nothing is in flight once the end is
       accepted, each seen to fail on a faulty engine
   * - U2
     - Word 30 is launched in cycle L - 1 and word 31 in L. Word 30 has one
       lane 100 bases from its end that mismatches in its first window,
       and word 31 one lane that matches 150 bases to the end. Release 1.1
       finishes this job at its bound. Under release 1.2 word 30 loads the
       tail stream in L + 4 and holds it until its stop in L + 7, word 31
       passes stage 5 meanwhile and streams only from its write-back, and
       the job ends 4 cycles over the bound. The plan said that every term
       of the bound's derivation still held.
     - moderate
     - The plan corrects the derivation. A tail stream whose lanes all
       stop in the window that started it takes the stream for up to four
       slots that no term counts. The bound is kept, because a term for
       this would follow the engine's own state after the last launch
       rather than the job's windows. The misses are open items: 2 of the
       900 random repeat jobs of seeds 7 to 9, by 3 cycles each, and 39 of
       7,200 further jobs (seeds 10 to 33), 17 of which release 1.1 met.
     - ``review`` job of seed 8, job 6 (1,843 cycles, one more than
       release 1.1, bound 1,846), the two misses as strict expected
       failures in the model tests, and ``make
       check-step-cost-random-eco``, which fails while they stand
   * - U3
     - R5 of a delayed window in stage 5 had no stated source. A delayed
       window's count was formed at its write-back, so R5 would need four
       more delay registers or two subtracts in stage 5, and "no new
       register", "a few gates" and the 34-bit select understate the change
       with the placed utilization at 68.9% against 72%.
     - minor
     - R5 is the end distance that every lane forms in stage 5 from the
       window's own address registers, launched, delayed or streamed, for
       the end mask of stages 7 and 8, so it needs no new flop. The plan
       says so. Synthesis of the patched engine keeps every register and
       its name and gives 17,751 cells (17,827 in r7), so the placed
       utilization should stay near 68.9%.
     - synthesis of the patched engine, and an assertion in
       ``lane_fetch`` that each lane's loaded count equals the count that
       the window's own write-back forms, less one at once, seen to fail
       on a lane that ignores the at-once form. The floorplan check on the
       ECO layout belongs to the layout flow of the ECO.
   * - U4
     - Five rule sentences could be read two ways, and the bench compares
       exact cycles with the model: when "has windows left" is read,
       whether the later form can fetch in its start cycle, what "a word
       streams" means in the start and hold choice, whether the cost rule
       needs a lane that fetches, and in which cycles a tail start falls
       for the second assertion. Under one reading a stream's last fetch
       and an injected window met in the same slot.
     - minor
     - One sentence each in the plan. Windows left are read at the start
       of the cycle, before its fetch. The later form fetches from the end
       of the next cycle. A word streams while a lane of the stream has
       windows left, so a write-back start takes the cycle before a tail
       start. A window with no lane taking part starts nothing. Tail starts
       fall in any cycle after the last launch, and the second assertion
       holds because no launched word reaches stage 4 after L + 4. The
       model already followed each reading.
     - ``long_match`` and ``review``, cycles of each job alone against the
       rule
   * - U5
     - Nine-cycle limit with the later form and with two tail starts in
       consecutive cycles.
     - none
     - No fault. The later form injects nothing, and the stream fetches
       only with stage 4 empty. The at-once form needs stage 4 empty, so
       its slot was free, and one window per slot gives one write-back a
       cycle.
     - the assertions on stage 4 and on streams meeting a launched word,
       in every run
   * - U6
     - A reader launched while the word it reads streams from stage 5.
     - none
     - No fault. Tail starts need launching stopped, which never resumes
       within a job, so the readers of the last launched words are never
       launched, and a reader of a delayed word was already stalled.
     - result checks of every run
   * - U7
     - The tail of one job against the first launch of the next.
     - none
     - No fault. Every window of a job is written back by its last
       write-back cycle F, and the next job launches 3 cycles after
       ``bt_free``, which comes after ``done_valid`` and the trace.
     - the assertion that nothing is in flight once the end is accepted,
       and back-to-back jobs in every run
   * - U8
     - Hold, delay line and stream together with loads in consecutive
       cycles.
     - none
     - No fault. At most one load a cycle and three between a fetch and
       its stage 8, and a window that a tail start marks meets at most two
       more, so the two-bit generation never wraps.
     - the check that a current-generation window in stage 8 belongs to
       the streaming word, in every run, seen to fail with a one-bit
       generation
   * - U9
     - Core reset during a tail start.
     - none
     - No fault. A core reset clears the stream, the hold, the delay line
       and the stage flags, and the ECO adds no register.
     - ``stream_core_reset`` (a core reset in a later-form wait, an at-once
       start and a tail stream fetch of engine 0, each followed by a job in
       the first cycle after), ``stream_core_late`` (the same core resets
       with the next job held back up to eight cycles) and
       ``stream_ring_reset`` (ring resets in the same cycles), in the bench's
       probed build, outside the sign-off
   * - U10
     - Scan with the ECO.
     - none
     - No fault. No register is added, so all state stays on the existing
       ``core_clk`` chains, and a core reset clears what a shift leaves.
     - synthesis (same registers as release 1.1), and the scan check of
       the ECO layout


Release 1.3: a second stream register set
=========================================

Release 1.3 rolls release 1.2's tail-stream change into the sources and
adds a second stream register set for tail starts (the plan, Extension
windows and Cost of a step). The rule and its hardware form were reviewed
against the requirements and the plan alone, before the RTL was written.
The review found V1 and V2, listed six sentences that could be read two
ways (A1 to A6), and worked the nine-cycle limit, late-streaming readers,
the job boundary, the hold, resets, scan, the generations and the fetch
priority through without a fault. It recomputed the flop count (159 before
the chain bit), 36.6 cycles a step allowed against 34.1 measured, the R5
and identical-pair cycles and the review set's totals, and found them
consistent.

Rows U3 and U10 above say that release 1.2 adds no register. That holds
for release 1.2. Release 1.3 adds set 1's registers and trims the delay
line (run record Engine: a second stream register set (RTL)).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Word X's write-back starts set 0 in cycle L + 4 while word Y's first
       window is in stage 5 with a lane that runs to its end. The rule
       refused any tail start in a cycle with a start, although set 1 was
       free, so Y streamed from its own write-back, two cycles later.
       Job 16 of seed 72 of the random repeat draw shows it: 1,098 cycles
       against a bound of 1,097.
     - moderate
     - A tail start loads set 1 in a cycle in which a write-back starts or
       moves a word into set 0, if set 1 has no windows left. The model,
       the plan and ``engine_ctrl`` follow it, and the job now takes 1,097
       cycles. No job of the 8,100 of seeds 7 to 33 changes.
     - ``review`` job of seed 72, job 16, at the model's cycles at both
       levels, and its model test
   * - V2
     - The plan gave about 300 cells of room under the utilization rule.
       From the outline and the release 1.1 placement the room is about
       118 um2 of synthesized area, and the change was estimated at 76 to
       100 um2, under a point of margin.
     - minor
     - Synthesis decided it. The first form placed at 72.7%, over the
       rule. The delay line now keeps only target offsets and forms the
       query offset in its last stage (156 flops fewer), and the engine
       places at 71.3%.
     - the floorplan check of the engine layout
   * - A1
     - A lane that mismatches in a window of an older generation of its set
       stops nothing, so it was not stated what keeps that lane from
       writing again in a later window of the same word already fetched.
     - minor
     - The plan states that a streamed window counts only while the window
       before it in its set matched in full (the chain bit, now one for
       each set), so such a lane writes only in the window in which it
       finishes.
     - result checks of every run at both levels. No run is known to reach
       a mismatch in an older generation's window with a later window of
       that word in flight, and no assertion checks that a lane never
       writes after its mismatch, so this case rests on the plan's rule.
   * - A2
     - "That set's current windows in stages 5 to 7 are dropped" could
       include a launched or delayed window that carries set 0's flag.
     - minor
     - The plan says streamed windows only.
     - result and cycle checks of every run
   * - A3
     - A stop and a load of the same set in one cycle had no stated
       order. If the stop won, the new word's lanes would be dead and the
       engine would hang.
     - minor
     - The plan states that the load takes effect.
     - the assertion that every scoreboard bit is clear at
       ``done_valid``, and the bench watchdog
   * - A4
     - "The engine is empty only when neither set has windows left" left
       open whether windows in flight count.
     - minor
     - The plan says that no lane of either set may be alive with windows
       left and no window of either set may be in stages 5 to 9.
     - the assertion that nothing is in flight once the job is done
   * - A5
     - Two assertions spoke of "the stream" with two sets.
     - minor
     - The RTL checks name each set (generation check split by set, set 0
       only in the check on a stream meeting a launched word).
     - assertions of every run
   * - A6
     - "Words of two windows never stream" does not hold after launching
       stops, where such a word's tail start loads a set.
     - minor
     - The plan limits the sentence to launching.
     - ``review`` and ``long_match`` cycles against the model
   * - V3
     - Nine-cycle limit with both sets taken and tail starts in
       consecutive cycles.
     - none
     - No fault. Both sets fetch only into an empty stage 4, and the
       at-once form needs stage 4 empty and set 1 idle, so a launched
       first window is written back nine cycles after its launch.
     - the assertions on stage 4, in every run
   * - V4
     - A reader of a word that streams later, and the end test.
     - none
     - No fault. Set 1 loads only after launching has stopped, so no
       reader is launched after it, and the end test waits on the
       scoreboard bit, which the last write-back clears.
     - result checks of every run
   * - V5
     - The last word of a job against the next job's first launch.
     - none
     - No fault. ``done_valid`` rises after every window that is not
       dropped, and the next job loads after it.
     - the assertion that nothing is in flight once the job is done
   * - V6
     - A word in the hold while one or both sets stream.
     - none
     - No fault. The hold moves only into set 0, and tail starts wait for
       it, so it never starves.
     - ``review`` jobs of seeds 8 and 9 with both sets taken
   * - V7
     - A core reset or a ring reset alone in mid-stream, with each set
       taken.
     - none
     - No fault. A core reset clears set 1's alive bits, counts, chain
       bits and generation with set 0's. A ring reset does not reach the
       core.
     - ``stream_core_reset``, ``stream_ring_reset`` and
       ``stream_core_late`` in the bench's probed build. Copies whose core
       reset leaves set 0's alive bits and counts fail both core runs by
       job and pause cycles. A copy that leaves set 1's is caught by no run
       (run record Engine: a stale stream after a core reset).
   * - V8
     - Scan with set 1.
     - none
     - No fault. The new flops join the ``core_clk`` chains, which stay
       under 1,000 flops, and a core reset clears what a shift leaves.
     - the scan flush of every chain on the layout of the trial run

Release 1.4: spare cells
========================

The plan with its Spare cells section was reviewed against the requirements
alone, by working concrete cases from the kit's LVT Liberty and LEF. Nothing
was laid out or run for the review. It found W1 to W13. It found sound the
module contents against the kit, the module areas and counts, the drive
resistances, lengths and delays of the distance rule (to within 0.2 um and
0.3 ps), the engine's share, the clock power of the spare flops, the tie
fanout, the dont_touch and fill handling and the revision pair idea. It did
not check whether equivalence accepts the unmatched spare registers, nor the
top's FF clock advance and local skew.

The layout fixes of W2, W3, W4, W8 and W10 are in release 1.4's build
(commit 94b2ed5, run r14). They were first built in the trial of the run
record Spare cells (Review fixes).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The delay rule counts only the wire out of the spare. With the wire
       in from a ``NAND2x1`` and the sink's pin, 38 um each way adds
       41.0 + 51.2 = 92 ps plus the gate, against 26.9 ps of slack on the
       engine's worst path.
     - high
     - The plan budgets both wires and the pin load. A spare may take a
       path with at least 100 ps (engine) or 110 ps (top) of slack, or the
       module's BUF goes in its path. The report does not list each
       module's least slack.
     - not covered (no ECO was tried)
   * - W2
     - Reach gives one module with one engine flop. A lane fix of one
       registered bit needs 4 flops, a 3-bit compare does not fit one
       module, and the next module can be 54 um away (+65 ps).
     - high
     - Every module now holds an XNOR2. Two modules in reach of every cell
       and step 2 over the datapath registers were not taken, because
       they need about twice the modules and the engine's cap is 22
       (see W10).
     - ``make spare-report-engine`` and ``make spare-report-cluster``
       (``xnor2`` row)
   * - W3
     - The check measures to a module's centre. A flop legalized 6 um off
       the centre leaves a cell 37 um from the centre 43 um from the flop
       (+50.5 ps).
     - moderate
     - The report fails when a cell lies beyond the distance from every
       spare of a kind that all modules hold. The engine's farthest is
       26.8 um of 38. Spares are not fixed in place after legalization,
       since the per-cell check measures where they end up.
     - the spare reports. On the engine's DEF a limit of 25.8 um makes
       the report fail.
   * - W4
     - A spare flop fed straight from another flop's QN misses hold at FF by
       about 8 ps (27.8 ps launch against 36.4 ps required), and a
       metal-only ECO has no hold buffer.
     - moderate
     - One ``HB2xp67`` in every module. The hold of an ECO flop is left to
       the ECO's own sign-off.
     - the spare reports (``hold`` row). The ECO hold is not covered.
   * - W5
     - A joined sequence column is 112 um high with one module at its
       middle, 54 to 57 um from the end macros' control pins (+65 ps).
     - moderate
     - No fix. A module within 19 um of each macro's pins needs at least
       three more per inner column, 25 modules or more, over the cap of 22.
     - not covered
   * - W6
     - A registered regfile input made from a spare flop and an inverter
       gives about 34 ps of hold at FF against 37.6 ps needed (-4 ps).
     - moderate
     - The module's ``HB2xp67`` (about 16 ps) goes in that path. The top's
       FF advance is not stated, as it was not worked out.
     - not covered
   * - W7
     - ECO flops fall outside scan, and the specification asks for full
       scan.
     - moderate
     - No fix. Stitching spare flops into the chains was not attempted.
       The plan states the gap.
     - not covered
   * - W8
     - No spare flop on ``ref_clk`` for ``clock_ctrl``'s 11 ``ref_clk``
       flops, and an engine module near ``ring_stop`` may have its one flop
       on the wrong side of the crossing.
     - moderate
     - The top's module nearest the ``ref_clk`` registers takes one more
       ``DFFHQNx2`` on ``ref_clk``. The engine keeps one flop a module, and
       a fix on the other clock uses the next module.
     - ``make spare-report-cluster`` (``dffref`` row) and the top's
       placement log (``spare flop on ref_clk``)
   * - W9
     - The revision ties were protected only from placement on, the names
       had no bit index and no pair count was given.
     - moderate
     - The plan states that both ties are ``dont_touch`` from synthesis on,
       names them by bit and gives 8 pairs a level.
     - the spare reports' pair count and side-by-side check
   * - W10
     - The engine's 72% rule is reached at about 24 modules, and the flow
       could place more without a cap.
     - minor
     - The engine's placement stops with an error above 22 modules. With
       13-cell modules the engine placed 19 at 71.86%, and each module adds
       0.030 points.
     - the placement's cap and the floorplan check's 72% rule
   * - W11
     - The top's share of 18 modules is 0.98%, under 1%.
     - minor
     - The plan states that the distance rule sets the top's count, 24
       modules (1.3%) in the first build with spares and 25 after the
       review fixes.
     - ``make spare-report-cluster``
   * - W12
     - The top's ``AOI22x1`` 46 um limit is only in the text. An XOR from
       the AOI22 and two inverters driving 60 um adds 60.9 ps.
     - minor
     - The plan has a longer net from the AOI22 driven through the module's
       ``BUFx4``.
     - not covered
   * - W13
     - Under a frozen copy that keeps the logic, a spare entering the logic
       fails.
     - minor
     - The plan states that an ECO is checked against a frozen copy that
       keeps the base layers and the placement, not the logic.
     - the ECO levels' ``frozen`` item (``base_layers``)

Release 1.5: crossing resets
============================

Release 1.5 changes the reset link of every crossing so that the ports
close only on their own clock's edges (plan, Resets). The link was reviewed
after its RTL was written, against the requirements, the plan's Resets
section and the interface's Resets at the ports, by working cases edge by
edge and in scratch simulations with wire delays and enable skew, which the
bench does not model. It found X1 to X3, all mended in commit a2d4176. It
found no fault in a core reset shorter than one core period, back-to-back
resets of one domain, fabric and core resets overlapping in either order, a
core reset while the core runs on ``ref_clk``, a ring reset during a ring
read of a core register, power-on, a first synchronizer stage resolving
either way at each crossing, the release order of the two sides, the
closing edges of ``job_ready`` and ``res_valid``, and a job offered in the
first cycle in which ``job_ready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - Ring reset released 0.2 ns before a ``ring_clk`` edge R1, with
       0.3 ns from the pin to the synchronizer. The port side counted its
       two-edge wait only after its own reset had passed and opened at R5,
       so a read of 0x10 whose flit A was sampled at R4 replied with
       error = 1, although the interface serves it.
     - moderate
     - The wait also runs during the port side's own reset, which holds
       the inner side from its assertion. The port side opens at R3, or R4
       when the release is caught late.
     - the ``ring_reset`` run (flit A at the fourth edge); the late catch
       only in the scratch simulation, since the bench has no wire delays
   * - X2
     - Core reset asserted 20 ps before the core edge that acknowledges a
       ring read, with 50 ps of skew between the enables of ``ack_toggle``
       and ``held_value``. The acknowledge flipped and the value did not
       load, so the read replied error = 0 with the previous read's value.
     - moderate
     - The acknowledge flips one core edge after ``held_value`` loads, so
       a reset on the loading edge drops the acknowledge and the read
       fails.
     - not covered by the bench, which has no skew; the scratch simulation
   * - X3
     - Core reset asserted just after the core edge that acknowledged a
       ring read. The read replied error = 0 with the value read before the
       reset, where the interface said it fails.
     - minor
     - The interface now says that a read the core answered before the
       reset returns the value read before it.
     - not covered. The probed run ``stream_core_reset`` strikes a core
       reset after the acknowledge has left the core and gets error = 1,
       because the ring side sees the reset and the acknowledge on one
       edge. No run reaches the case in which it sees the reset an edge
       later.
