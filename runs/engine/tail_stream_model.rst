Engine step cost: tail streams that start at once (model)
=========================================================

Release 1.1 takes 29 of the 900 random repeat jobs of ``make
check-step-cost-random`` (seeds 7, 8 and 9) over the step-cost bound::

    seed 7: 11 of 300 jobs over the bound
    seed 8: 11 of 300 jobs over the bound
    seed 9: 7 of 300 jobs over the bound

This record covers the reference model of the ECO for release 1.2, which
is applied to the routed engine of release 1.1. The RTL of the ECO is not
part of it.

Cause
-----

In every one of the 29 jobs the lost cycles lie after the last launch. We
traced the stage 5 slots of each job after the last launched word and
found empty slots before a window that the bound counts.

- In 26 jobs a word launched among the last four or five of the job
  extends. Its first window passes stage 5 while stage 4 still holds a
  later launched word, so the tail start of release 1.1, which needs an
  empty stage 4, does not take it. The word learns in stage 8 that it
  extends and starts its stream at its write-back, and its next window
  reaches stage 5 up to five slots behind the last launched word.
- In the other 3 the late window is a delayed one. A word's second window
  took the delay line while launching was still on, reached stage 5 behind
  the last launches, and its third window had to wait for the write-back
  of the second (four empty slots in the job of 106 and 80 bases).

Rule
----

Once launching has stopped, a launched word's first window or a delayed
window in stage 5 starts the tail stream at once, if no lane of the stream
has windows left, no word waits in the hold and no stream starts in that
cycle. With a launched word and an empty stage 4 it is the start of
release 1.1, with the second window taken from the first. Otherwise the
stream is loaded with the window after the one in stage 5 and fetches it in
the first free slot. The plan gives the rule cycle by cycle (Cost of a
step) and its hardware form (Extension windows). It needs no new register,
only a select on the values that each lane loads into its stream registers,
and the select comes from control registers.

We tried three other forms in a scratch copy of the model and kept none:

==================================================================  ========
form                                                                 over
==================================================================  ========
release 1.1                                                          29
launched words only, stage 4 taken or not                            5
the same with delayed windows (kept)                                 2
the same, delayed windows also fetched at once with stage 4 empty    2
the same, a later word takes over a stream that fetched nothing      8
the same, a word meeting a taken stream enters the hold in stage 5   6
==================================================================  ========

The second row matches the variant that was built and not kept in
release 1.1 (5 of 900 over). The fourth row gives every one of the 900
jobs the same cycles as the kept form, so the kept form fetches a delayed
window's next window only through the stream registers and keeps the one
injection into stage 5 of release 1.1.

Results
-------

================================================  ================  ================
figure                                            release 1.1       ECO model
================================================  ================  ================
random repeat jobs over the bound (of 900)        29 (11, 11, 7)    2 (0, 1, 1)
excess of those jobs                              1 to 5 cycles     3 cycles each
random repeat jobs faster, slower                                   47, 4
R5, engine cycles (bound)                         273 (273)         273 (273)
identical 4,096-base pair (bound)                 202 (202)         202 (202)
``workload``, cycles (bound)                      71,742 (74,069)   71,742 (74,069)
``review``, 17 jobs, cycles (bound 30,087)        30,042            30,013
``review`` jobs over the bound                    9                 0
other vector sets                                 all within bound  unchanged
most loads between a fetch and its stage 8        2                 2
jobs with loads in consecutive cycles (of 900)    0                 165
================================================  ================  ================

The ``review`` row counts the set with the twelve repeat jobs that the ECO
adds to it. Its first five jobs keep their cycles. The four slower random
jobs take one to four cycles more and stay within their bounds. The
workload keeps every job's cycles, so the model gives no reason for
``diagonals_per_cycle`` to move from the 14.39 that the bench measured for
release 1.1.

The two jobs still over are these::

    over by 3: 296 and 247 bases (4, 4, 2)     seed 8, 2,223 cycles, bound 2,220
    over by 3: 142 and 91 bases (2, 4, 2)      seed 9, 1,875 cycles, bound 1,872

In both, word 28 of the last step takes the tail stream because one of its
lanes ends more than a window away, and stops in its first window. Word 29
extends to its sequence end but passes stage 5 while the stream is taken,
so it streams from its write-back, three slots behind the last launched
word. The one stream register set limits them. The bound is unchanged.

Patches and checks
------------------

The model and the vectors stay as released in ``model/`` and
``tests/cases/``. The ECO's changes are ``eco/model.patch`` (the rule in
``model/wfa.py``, twelve repeat jobs in the ``review`` set of
``model/gen_cases.py`` and the model tests) and ``eco/cases.patch``, which
``model/gen_cases.py`` of the patched model generated. ``make
eco-source`` applies both to a copy in ``build/eco/src``, ``make
ci-model-eco`` runs the model tests there (124 passed) and ``make
check-step-cost-random-eco`` runs the three seeds there. The last still
fails on the two jobs above.

Checks seen to fail
-------------------

- With the released ``model/wfa.py`` and the patched tests, six model tests
  fail: the late-extension repeat test (1,942 cycles against a bound of
  1,941), the four cases of the new tail start test and the generator
  check of the new ``review`` vectors.
- ``make check-step-cost-random-eco`` exits 1 on the two jobs above.

Not met or not run
------------------

- Two of the 900 random repeat jobs still exceed the bound, by 3 cycles
  each. The pending row of the random repeat check stands, with new
  figures once the ECO is in the RTL.
- No RTL was written. The hardware form in the plan, its cell count and
  its timing are estimates that synthesis has not checked.
- The generation argument in the plan and the count of loads in the table
  come from the model and from reasoning. No assertion has checked them.
- The bench, the four-state runs, gate-level runs and sign-off were not
  run. The twelve new ``review`` jobs add about 21,000 engine cycles to the
  ``review`` run, which took 1.6 s of the 7.3 s of the engine's runs in
  release 1.1's sign-off.
- ``diagonals_per_cycle`` was not measured with the ECO.
