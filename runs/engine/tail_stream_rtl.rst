Engine: tail streams that start at once (RTL)
=============================================

This record covers the RTL of the release 1.2 ECO and the fixes of its
design review (cases U1 to U10). The RTL stands as ``eco/rtl.patch`` on the
released ``rtl/``, beside the model and case patches, and ``make
eco-source`` applies all three to ``build/eco/src``. All runs below are on
that copy, at the levels ``engine_eco`` and ``cluster_eco``. No layout was
built.

Change
------

The tail start of release 1.1 took only a launched word's first window with
stage 4 empty. The patch follows the rule of the plan (Extension windows,
Cost of a step).

- ``engine_ctrl``. ``stream_tail`` drops its terms for a delayed slot and
  for an empty stage 4. A new output, ``stream_inject``, is ``stream_tail``
  with a launched window in stage 5 and stage 4 empty, and takes over every
  use of ``stream_tail`` that concerns the injected second window (stage 5
  valid, step and word, streamed, first and generation flags). The window
  in stage 5 is marked as streamed and takes the new generation in both
  forms, as before.
- ``lane_fetch``. On ``stream_tail`` each lane loads its stream address
  with the address in stage 5 plus 2W at once or plus W later, and its
  windows left with floor((R5 - W - 1) / W) at once or floor((R5 - 1) / W)
  later, both masked by R5 > W. R5 is the released end distance of stage 5.
  The injected window's source is selected by ``stream_inject``.
- ``lane`` and ``wfa_engine`` pass ``stream_inject`` on.

No register is added or renamed. The scoreboard needed no change for U1:
every write-back already sets or clears its word's bit by ``s9_extend``,
whatever the window's kind or generation, so a window taken with no window
left clears its word's bit. The plan now states this rule.

The first form of the count selected between the quotient and the quotient
less one after the divide. Synthesis estimated the load of ``stream_left``
2 ps short of the clock on it, against 14.9 ps of slack in release 1.1.
Subtracting W + 1 before the divide in the at-once form gives the same
count in one subtract, and the path then has 6.7 ps.

Checks
------

The release 1.1 assertion that two stream loads never fall in consecutive
cycles would fire under the new rule and was removed. Four assertions were
added, each seen to fail once on an engine with one fault put into the
patched copy (not committed):

======================================================  =========================  ===================================
assertion                                               fault                      runs that failed
======================================================  =========================  ===================================
a current-generation window in stage 8 has the          generation compared on     ``directed``, ``review``, ``ring``
streaming word's step and word (``engine_ctrl``)        one bit
nothing in stages 5 to 9, the delay line, the hold or   ``empty`` ignores          11 of 12, by the assertion or by
the stream, and no end hit, while the job is done       stage 9                    job cycles
(``engine_ctrl``)
every scoreboard bit clear at ``done_valid``            a streamed first window    10 of 12, by the assertion or by
(``engine_ctrl``)                                       never clears its bit       the watchdog
a lane's tail count equals its window's own count,      the at-once form counts    ``directed``, ``long_match``,
less one at once (``lane_fetch``)                       like the later one         ``fabric_reset``, ``ring``,
                                                                                   ``workload``
======================================================  =========================  ===================================

The last fault was also run on the first form of the count, with the same
result. The model patch adds two jobs to the ``review`` set and pins them in
the model tests (U1: seed 21, job 132 of the random repeat draw; U2: seed 8,
job 6), and two jobs to ``long_match`` for a mutant (see Mutants). The two
random repeat jobs over the bound are model tests marked as strict expected
failures, with their cycles and bounds. ``make ci-model-eco`` gives 128
passed and 2 expected failures.

Results
-------

``signoff run signoff/engine_eco.toml --only design,bench`` and the same for
``cluster_eco`` pass, 16 of 16 bench items at each level. Every job of every
run takes the model's cycles and stays within its bound.

=======================================  ================  ================
figure                                   release 1.1 (r7)  ECO RTL
=======================================  ================  ================
``bench_diagonals_per_cycle``            14.39             14.39
R5 job, engine cycles                    273               273
identical 4,096-base pair                202               202
``workload`` cycles                      22,937            22,937
U1 job, engine cycles (bound)                              1,169 (1,286)
U2 job, engine cycles (bound)            1,842 (model)     1,843 (1,846)
simulation time, 12 runs, engine         7.2 s             9.3 s
simulation time, 12 runs, cluster        8.0 s             8.2 s
lines covered, engine                    645 of 645        653 of 653
branches covered, engine                 236 of 237        244 of 245
lines covered, cluster                   1,252 of 1,252    1,260 of 1,260
branches covered, cluster                501 of 504        509 of 512
engine mutants, all modules              25 of 30          25 of 30
engine mutants, control logic            18 of 20          18 of 20
cluster mutants, all modules             30 of 30          30 of 30
cluster mutants, control logic           17 of 20          17 of 20
synthesized cells (registers)            17,827 (4,262)    17,751 (4,262)
synthesized cell area                    2,635.4 um2       2,631.7 um2
=======================================  ================  ================

The U1 and U2 jobs run on every engine in the ``review`` run, busy and
alone, and the twelve random repeat jobs that the model patch added there
take the model's cycles too. The ``review`` run grew with those fourteen
jobs and ``long_match`` with two, which is most of the longer simulation
time. The uncovered branches are the same as in r7 (the wait for
``done_ready`` in the engine's done state, plus two in the top).

Mutants
-------

The engine's mutants are the same 50 as in r7 with the same verdicts, so the
mutants check fails at ``engine_eco`` as it does at ``engine``, one short of
the bar of 26. A pending row for ``engine_eco`` now gives the reason, and
the check reads as open. Survivor 29 lies in a changed line::

    note: survivor 29 (all): .../lane_fetch.sv:149: bit 12 of
      's5_target + 13'(2 * WINDOW_BASES)' stuck at 0, in the logic of
      g_lane[0].u_lane.u_fetch.stream_target

It is survivor 26 of release 1.1 (run record Engine mutants: survivors and
the tail stream), now behind the ``stream_inject`` select. The bit is set
only when the window in stage 5 lies within 64 bases of a 4,096-base end,
and the lane then has no window left to fetch, so no job can show it and no
test was added. The other survivors are release 1.1's: the three clock-gate
enables (3, 7 and 17), the acknowledge synchronizer (15) and control
survivors 101 and 108.

A second draw (``--seed 2``) put three mutants into the changed lines, the
``stream_inject`` branches of ``slot_word`` and ``next_query`` and an
operand of the at-once stream address, and the bench caught all three. That
draw passes both bars, 28 of 30 and 17 of 20. Its survivors lie outside the
ECO: a clock-gate enable and a memory's write enable under ``test_mode``,
a ring handshake flop, the reset of ``delay_valid``, and one term of
``empty`` in ``engine_ctrl`` (``!slot_valid[i]`` stuck at 1). No test was
added for them here. The sign-off draws no mutant inside an assertion, so
the new assertions do not count towards these figures.

At ``cluster_eco`` the first mutant run passed both bars with one survivor
in a changed line, control mutant 96::

    note: survivor 96 (control): .../lane_fetch.sv:181:
      u_engine1.g_lane[1].u_lane.u_fetch.tail_query[1] stuck at 1 in
      'end else if (stream_inject) begin', in the logic of
      u_engine1.g_lane[1].u_lane.u_fetch.next_query

With it, the injected second window of lane 1 compares the query two bases
on whenever bit 1 of its query offset is clear. A scan of every vector set
in the model found at-once tail starts with that bit clear and a run into
the second window only in lanes 2 and 3 (the 4,096-base pairs on diagonals
62 and 63). We added two jobs to ``long_match``: a 400-base random target
against itself without its first 60 or 61 bases (x = 2, o = 0, e = 2),
whose last launched word takes its tail at once in lane 0 or 1 with the
bit clear.
Mutant 96 then fails::

    ERROR tag 00003010 took 2038 engine cycles on engine 1, the model gives 2046

The second cluster run catches it and gives 30 of 30 and 17 of 20, as in
r7. Its three control survivors lie outside the ECO.

Synthesis
---------

The patched engine was synthesized as ``$(ENGINE_NETLIST)`` is, from
``build/eco/src/rtl/engine.f``, and the released RTL again for the same
tool build (17,847 cells with the macros and 7,405.3 um2, as in r7). ``make
synth-engine-eco`` of the ECO flow, merged later, gives the same netlist
figures (17,771 cells with the macros, 7,401.6 um2). The
ECO keeps all 4,262 registers, with the same names and the same fates in
the register table. The cell count and area fall slightly, which is within
what synthesis moves between runs of different logic, so we read the ECO as
free in area. With 60.6% synthesized and 68.9% placed in r7, the placed
utilization should stay near 68.9%, against the rule of 72%.

Not met or not run
------------------

- The step-cost bound is missed by 2 of the 900 random repeat jobs of seeds
  7 to 9 (3 cycles each) and by 39 of 7,200 jobs of seeds 10 to 33, 17 of
  which release 1.1 meets. ``make check-step-cost-random-eco`` fails. The
  plan keeps the bound and gives the cause.
- No run resets the core in a later-form wait or in an at-once injection
  cycle. A probe in a copy of the RTL (not committed) found core resets
  with work in flight only in ``core_reset`` (3) and ``pll`` (9), and none
  in those cycles. The tests need bench changes, and ``tb/`` is locked.
- Gate-level runs, equivalence, the ECO layout and its floorplan, scan and
  timing checks were not run here. They belong to the layout flow of the
  ECO.
- The engine's mutants stay one short of their bar, as in release 1.1, and
  the survivors of the second engine draw outside the ECO have no test.
- No model check compares each random job's cycles under release 1.1 and
  release 1.2. The wider sample above was run from scratch copies of both
  models, which are not committed.
- The synthesis timing figures are the tool's estimates before placement.
