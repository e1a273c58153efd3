Engine: a second stream register set (RTL)
==========================================

This record covers the RTL of the second stream register set that the plan
gives under Extension windows and Cost of a step, from the rolled-in release
1.2 at 0d89c7a. The model and the vectors were already in place (run record
Engine step cost: a second stream register set (model)). All runs below are
on the released levels ``engine`` and ``cluster``.

Change
------

- ``lane_fetch``. Each lane gains ``stream1_alive``, ``stream1_left``,
  ``stream1_target`` and ``stream1_query``. On ``stream_tail1`` they load
  the later form's values (the address in stage 5 plus W and
  floor((R5 - 1) / W)), and on ``stream_issue1`` set 1 advances by W and
  counts down. The window source takes set 1's addresses on
  ``stream_issue1``. The lane returns ``stream1_busy``, ``stream1_alive``,
  ``stream1_live`` and ``stream1_more`` (alive, not stopped, windows left).
- ``lane_match``. A second chain bit ``chain1`` and a second stop,
  ``stream1_stop``, both selected by the set flag of stage 8 (``s8_set``).
  The plan did not list this register. It is needed because the windows
  of the two sets pass stage 8 in turn: set 0's tail window, set 1's tail
  window, then set 0's second window, which must chain on the first.
- ``engine_ctrl``. ``stream1_step``, ``stream1_word``, ``stream1_gen`` and
  ``slot_set`` for stages 5 to 8. ``stream_issue`` is now stage 4 empty and
  ``more[0]`` (after the stops of stage 8), and ``stream_issue1`` is stage 4
  empty, no ``more[0]`` and a lane of set 1 with windows left. The common
  tail condition (``tail_ready``) loads set 0 (``stream_tail``) when set 0
  has no lane busy and else set 1 (``stream_tail1``) when set 1 has none.
  ``stream_inject`` also needs no fetch from set 1. Write-backs choose
  between a start and the hold on ``more[0]``. Stops, drops, the current
  generation and the slot's step and word follow the window's set, and
  ``empty`` waits for both sets. A core reset clears set 1's alive bits,
  counts, chain bits and generation.
- ``lane_extend``. The delay line keeps only the target offsets. The query
  offset of a lane that extends is the target offset less the diagonal, and
  the last delay stage forms it from the word there (``returning_word``).
  This removes 156 flops and pays for set 1 in the floorplan (see
  Synthesis and layout).

The set 1 registers add 163 flops (36 in each lane and 19 in the control),
four more than the plan's 159 because of ``chain1``. The plan now gives
163, ``chain1`` and the delay line's form.

Checks
------

Each new or changed assertion was run on copies of the RTL with one fault
(none committed). The twelve bench runs of ``make sim`` were run on each.

=========================================================  ===============================  ======================================
assertion                                                  fault                            runs that failed
=========================================================  ===============================  ======================================
a current window of set 1 in stage 8 has set 1's step and  set 0's tail window flagged as   6 of 12 by the assertion
word (``engine_ctrl``, new)                                set 1
                                                           ``stream1_step`` loaded in       6 of 12 by the assertion
                                                           every cycle (mutant 92)
the two sets never stream one word (``engine_ctrl``, new)  a tail start from a streamed     ``directed``, ``ring``, ``review``
                                                           window in stage 5
each lane's set 1 count at a tail start equals the count   set 1 loads one window fewer     6 of 12 by the assertion
of its window's own write-back (``lane_fetch``, new)
set 1's count equals the windows from its address to the   lane 0 counts down when set 1    6 of 12 by the assertion
nearer end while the lane is alive (``lane_fetch``, new)   does not fetch (mutant 100)
every scoreboard bit clear at ``done_valid`` (kept)        set 1's fetched windows never    ``review`` by the assertion
                                                           valid
nothing in flight once the job is done (``streaming1``     ``empty`` ignores set 1          none
added)
=========================================================  ===============================  ======================================

The check on a stream that meets a launched word now reads set 0's windows
alone (``!slot_set[5]``), because a set 1 window with set 0 busy would meet
its terms without a set 0 load. A set 1 form of it was written and dropped.
Set 1 loads only after launching stops, and three faulty copies (set 1
loading while launching, with ``launching`` and with ``launch``, and set 1
fetching over a word in stage 4) failed by job cycles or pause counts but
never fired it. The check on the current generation was split by set, and
the set 0 half keeps its old form.

The ``empty`` fault passes every run. A busy set 1 always has a window of its
own in stage 5 or 6, because it was loaded or fetched in the cycle before, so
the new term of ``empty`` and of the in-flight check cannot decide anything
that the slot terms do not. Both are kept because the plan states the rule.
A copy whose ``stream1_gen`` never counts failed ``directed``, ``ring``,
``long_match``, ``review`` and ``workload`` by job cycles, not by an
assertion. The faults of the first six rows were run on the RTL of 0a4dddf
or 39f924c, before the delay line change or the last assertion, which they
do not touch.

Bench
-----

``signoff run signoff/engine.toml --only design,bench`` passes 16 of 16
bench items, and the same at ``cluster`` 17 of 17, at 34b5276. Every job of
every run takes the model's cycles. Before this change the ``review`` runs
were expected to fail on the U2 job (1,843 against 1,842 cycles).

=========================================  ================  ================
figure                                     0d89c7a           this RTL
=========================================  ================  ================
``bench_diagonals_per_cycle``              14.39             14.39
R5 job, engine cycles                      273               273
identical 4,096-base pair                  202               202
``workload`` cycles                        22,937            22,937
U2 job (seed 8, job 6)                     1,843             1,842
seed 8, job 209 and seed 9, job 47                           2,220 and 1,872
seed 8, job 175                                              2,998
=========================================  ================  ================

Four jobs were added to ``review`` for the mutants below. Each lets set 1
wait while set 0 streams and then fetch windows that still extend, in
lanes 0 to 3 in turn (seed 7, job 26, seed 9, jobs 291 and 205, seed 10,
job 98). They were found with a scratch copy of the model that reports set
1's waits (not committed). ``review`` now has 26 jobs, 48,883 cycles
against a bound of 49,458. The model tests give 139 passed and 9 expected
failures, as before.

Synthesis and layout
--------------------

``make synth-engine`` was run on each form, and ``make final-engine`` with
``make check-floorplan-engine`` on the rolled-in RTL and on the first and
last forms (0a4dddf and cba22f7). Synthesis of 34b5276, whose RTL differs
from cba22f7 only in a check, gives the same figures. The first form placed over the floorplan's rule::

    FAIL placed utilization is 0.727, over 0.72

Passing the issuing set's address through one set of adders gave 19,235
cells and 7,557.4 um2, no smaller, so the delay line was cut instead.

===================================  ==============  ==============  ==============
figure                               0d89c7a         first form      this RTL
===================================  ==============  ==============  ==============
cells (registers)                    17,729 (4,262)  19,037 (4,425)  18,656 (4,269)
synthesized area, with macros        7,398.2 um2     7,551.8 um2     7,504.7 um2
clock estimate before placement      missed by 3 ps  missed by 1 ps  missed by 1 ps
utilization synthesized              0.604           0.639           0.629
utilization placed (rule 0.72)       0.688           0.727           0.713
setup WNS at SS (flow)               +23.5 ps        +28.2 ps        +26.9 ps
hold WNS at FF (flow)                +10.7 ps                        +9.3 ps
===================================  ==============  ==============  ==============

Cells are summed over the units of ``cells.tsv``, which leaves out the 20
macros that the synthesis totals count (18,676 for this RTL). The latest
path of the estimate is still the one from ``done_valid``'s flop to its
port (-1.3 ps). The worst internal path of the estimate ends at
``stream_left`` (+6.7 ps) and then ``stream1_left`` (+8.6 ps), both
through the tail count. In the routed
engine the worst path into the stage 5 address registers has +36.6 ps at
SS, and the worst from a stage 8 match through the new fetch select into
them +49.6 ps, against +26.9 ps on the engine's worst path, so the select
was not moved. Global routing left 27 gcell edges over their adjusted
capacity (36 at 0d89c7a), and detailed routing no DRC.

Coverage and mutants
--------------------

``signoff run signoff/engine.toml --only coverage,mutants`` was run at
cba22f7 (first run), 39f924c and 34b5276 (last run, the same figures as at
39f924c), and the same at ``cluster`` at 39f924c. Branch coverage misses the same branches as before (the wait
for ``done_ready`` in the done state, plus two in the top).

=================================  ==============  ==============  ==============
figure                             release 1.2     first run       last run
=================================  ==============  ==============  ==============
engine lines                       653 of 653      696 of 696      705 of 705
engine branches                    244 of 245      268 of 269      272 of 273
engine mutants, all                25 of 30        23 of 30        24 of 30
engine mutants, control            18 of 20        16 of 20        16 of 20
cluster lines                      1,260 of 1,260                  1,303 of 1,303
cluster branches                   509 of 512                      533 of 536
cluster mutants, all               30 of 30                        30 of 30
cluster mutants, control           17 of 20                        16 of 20
=================================  ==============  ==============  ==============

The draw follows the design, so the mutants differ from release 1.2's.
The engine's first run left three survivors in changed lines:

- 26, ``stream1_stop`` inverted in lane 3's alive bit. The added ``review``
  jobs catch it (``review``).
- 92, ``stream1_step`` and ``stream1_word`` loaded in every cycle. Set 1's
  next window then takes the word that stage 5 held a cycle before, which
  after a wait is set 0's. The check on set 1's current windows fires in 6
  runs on a copy, but the sign-off's mutant runs do not count assertions,
  and no job shows it at the ports: the wrong word's write-back falls in
  the last step and leaves a scoreboard bit set at the job's end.
- 100, lane 0 counting down in the cycles in which set 1 does not fetch.
  Set 1 fetches only in slots that nothing else wants, so the windows it
  fetches past a lane's end cost no cycle and write nothing. The new count
  check fires on it in 6 runs, and as for 92 the sign-off does not count
  that.

The cluster's run left one survivor in a changed line, control mutant 98
(``stream1_left != '0`` stuck at 1 in lane 3's ``stream1_busy`` of engine
0). With it a lane of set 1 that is alive with no window left reads as busy until its tail window's stage 8. A copy with that fault in lane 3 of every engine passes all 12 runs, the new count check included. A scan of the model (scratch, not committed) found no job among the 8,100 random repeat jobs of seeds 7 to 33 in which set 1 fetches, or a tail start meets set 1, while such a lane is alive, so no job was added.

The other survivors lie outside the change: the clock-gate enables (4, 8
and 17, which ``scripts/gate_enable_mutants.py`` covers), the acknowledge
synchronizer (15), survivor 29 of release 1.2 (bit 12 of the at-once
stream address), a register file's ``test_mode`` (98), the ring reset
synchronizer (106), and at the cluster ``read_oe`` (94), ``hit_q``'s reset
(95) and the dispatcher's ``kend`` (96). Engine survivor 5 (bit 5 of an
even address in lane 3's window source) lies in the package function that
every stream branch calls. It needs a window of set 0 or set 1 past base
2,016, which no vector set has in a stream after launching has stopped, and
no test was added.

Not met or not run
------------------

- The engine's mutants stay short of the bar of 26 of 30, as in release
  1.1 and 1.2, and the pending row's text names survivors of the old draw.
  Survivors 92 and 100 are caught by assertions only.
- The added term of ``empty`` and of the in-flight check has no fault that
  can reach it.
- Equivalence, gate-level runs, the cluster's layout, the engine's views
  and the sign-off's timing, power and layout checks were not run. The
  layout figures are the flow's own.
- The four added ``review`` jobs stay within their bound. The 6 jobs over
  the bound and the 11 jobs slower than release 1.1 in the model's wide
  draws are unchanged open items.
- ``doc/design_review.rst`` still says for U3 and U10 that no register is
  added, which held for release 1.2.
