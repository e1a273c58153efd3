Engine step cost: launches past a held word
===========================================

Four repeat jobs of the ``review`` set took more engine cycles than the
step-cost bound, in the bench at both levels and at gate level::

    GAGT repeat, 150 and 128 bases (4, 4, 2)   1,042 cycles, bound 1,020
    CG repeat, 260 and 225 bases (2, 2, 4)     2,825 cycles, bound 2,807
    GCTG repeat, 88 and 79 bases (4, 4, 2)     561 cycles, bound 553
    CA repeat, 150 and 128 bases (6, 0, 6)     2,200 cycles, bound 2,196

The engine took exactly the cycles of the exact rule, so we traced the jobs
in the model.

Cause
-----

The cycles of a job are its launches, the cycles that launch nothing and
the drain after the last launch. The bound allows one cycle for each
further window and the fetch-ahead slots. We counted the stage 5 slots that a
pause left empty, from the first launch to the last launched word's
stage 5. There were 22, 20, 8 and 6 of them, against over-runs of 22, 18,
8 and 4 cycles. Of these 56 slots, 55 come from a cycle in which a word
waited in the hold and nothing was launched.

- The delay line was not the cause. A word that takes it pays one bubble a
  window, as the bound counts. It stays pending for nine cycles a window,
  but no reader waited on such a word in these jobs.
- The launch rule stopped every launch while a word was held, until the
  stream ended and the held word moved. The held word then needed only its
  own windows, and the bubbles left beyond them reached stage 5 empty.
- In step 7 of the GAGT job, word 14 starts a stream of two windows, word
  15 enters the hold with two, word 16 takes the delay line, and launching
  waits three more cycles, one more than the four streamed windows need.
  In step 9 word 14 streams one window and word 15 waits with two, and two
  of the five pauses carry nothing. The same happens in eight more odd
  steps up to step 27.

Fix
---

- Each lane tells the control how many windows its held word has left,
  from the hold registers that it already had, as five compare bits.
- A launch waits only while the windows left to the stream and to the held
  word, each taken as its lane with the most, exceed the free slots before
  the new word reaches stage 5.
- A held word that moves in the launch cycle can fetch only from the next
  cycle, so a free stage 4 in that cycle counts as taken. Without this term
  the launched word could take stage 5 from the held word's last window.
- The stage 4 assertion no longer excuses a stream whose word was already
  held when the word in stage 4 was launched. The held word's move is the
  next load, so its stream has the launch cycle's generation plus one.

The plan gives the rule (Extension windows, Cost of a step and Step-cost
bound), and the model follows it.

Results
-------

=====================================  ==================  ==================
figure                                 d8e0a30             now
=====================================  ==================  ==================
GAGT repeat, cycles (bound)            1,042 (1,020)       1,020 (1,020)
CG repeat, cycles (bound)              2,825 (2,807)       2,805 (2,807)
GCTG repeat, cycles (bound)            561 (553)           553 (553)
CA repeat, cycles (bound)              2,200 (2,196)       2,194 (2,196)
GGCA repeat, cycles (bound)            2,331 (2,337)       2,331 (2,337)
bench runs that fail, both levels      ``review``          none
R5, engine cycles (bound)              273 (273)           273 (273)
identical 4,096-base pair (bound)      202 (202)           202 (202)
``diagonals_per_cycle``                14.39               14.39
engine cells, synthesis                17,734              17,847
engine registers                       4,262               4,262
engine cell area, macros aside         2,617.5 um2         2,635.4 um2
engine setup, SS (flow)                +29.8 ps            +13.9 ps
engine hold, FF (flow)                 +10.9 ps            +9.8 ps
=====================================  ==================  ==================

The figures of d8e0a30 are from runs of the same synthesis and flow on
the same machine. Every job outside the ``review`` set keeps its cycles,
and the workload keeps its 71,742 cycles under the rule. The cell area
grows by 0.7%, and the cells take 60.6% of the fixed outline's free area
(60.2% before in the same run). After placement the floorplan check
measures 71.9% (71.4% before) against its limit of 72%, so the outline has
almost no room left. The flow routed the engine in that outline with no
violations left; global routing ended with 5 gcell edges over their
adjusted capacity, against 13 at d8e0a30. The worst setup path at SS
(+13.9 ps) runs from the ``core_rst_n`` port into the ring node's held
value, which the change does not touch::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_ring_stop.u_handshake.held_value[6]$_SDFFE_PP0P_
                                  13.9   slack (MET)

The bench, coverage and mutants ran at both levels from the sign-off
command, one level at a time:

=====================  ======================  ======================
figure                 engine                  cluster
=====================  ======================  ======================
lines                  100% (645 of 645)       100% (1,252 of 1,252)
branches               99.6% (236 of 237)      99.4% (501 of 504)
mutants                25 of 30 (bar 26)       30 of 30 (bar 26)
mutants in control     17 of 20 (bar 14)       16 of 20 (bar 14)
=====================  ======================  ======================

The equivalence of the synthesized engine with its RTL passes.

Checks seen to fail
-------------------

- The new model test of the cost lines failed on the committed vectors of
  d8e0a30 ("tag 8000 takes 1042 cycles against a bound of 1020"). The test
  that a held word takes only its own slots failed on the rule of d8e0a30
  (1,042 against 1,020 cycles).
- The adapted stage 4 assertion fired on a copy of ``engine_ctrl`` that
  launches whatever the held word needs, at 596 ns of ``review``, 946 ns of
  ``directed``, 1,283 ns of ``long_match`` and 2,582 ns of ``workload``.
  That copy also held the former form of the assertion, but the run stops
  at the first failure, so we did not see whether the former form fires.

Not met or not run
------------------

- The bound still does not hold for every job that the engine can take.
  ``model/repeat_bound.py`` fails with 11, 11 and 7 of 300 random repeat
  jobs over the bound for seeds 7, 8 and 9, by one to five cycles, all in
  the drain after the last launch (the plan, Step-cost bound). The rule of
  d8e0a30 gives 84, 77 and 79 of the same jobs over, by up to 249 cycles.
  One such job stands in the model tests as an expected failure. None is
  in a vector set, so the bench does not see them.
- A tail stream that starts while the last launched word is still in
  stage 4 was built and then taken out again. The word before the last
  launch loads its stream at once, with its second window's address, and
  fetches in the next free slot, if some lane has a window past its first.
  In the model it left 5 of the 900 jobs over the bound, by one to four
  cycles. Three of the fixed jobs went into the ``review`` set, the engine
  of this record failed them ("tag 00008005 took 3752 engine cycles on
  engine 2, the model gives 3748"), and with the change every run passed
  at the engine. But synthesis spent its area on the path from a lane's
  stage 5 offset through the new load condition to the other lanes' stream
  registers: 18,262 to 18,366 cells and 2,674.2 to 2,689.9 um2 against
  17,847 and 2,635.4, with the control growing from 2,296 to 2,842 cells.
  The routed engine met timing (setup +15.1 ps at SS, hold +11.2 ps at FF),
  but the floorplan check failed with "placed utilization is 0.731, over
  0.72". A control mutant also survived (bit 0 of the new window count
  stuck at 0), which left 16 of 20 in control. The load condition would
  need a cheaper form, for example a compare against a per-job limit
  register, before it fits the outline.
- At gate level we ran the engine only. Every run passes on the
  synthesized and the routed netlist, ``review`` included, and the item
  fails only on its two pending rows for ``review``. The cluster's flow and
  gate-level runs, and a whole sign-off of either level, were not run. The
  flow's timing figures are its own, not the sign-off command's.
- In the four-state simulator only ``review`` and ``directed`` were run,
  and both pass.
- The pending rows of the ``review`` run, of coverage and of mutants still
  stand, and sign-off now fails each of them because nothing fails under
  it. They are for the integrator to remove.
- Engine mutants stay at 25 of 30 (bar 26) with the same five survivors,
  and no better test was written for them here.
