Engine step cost: a second stream register set (model)
======================================================

Release 1.2 leaves 2 of the 900 random repeat jobs of ``make
check-step-cost-random`` over the step-cost bound, by 3 cycles each, and
39 of 7,200 further jobs (seeds 10 to 33). This record covers the
reference model of a second stream register set that takes tail starts
while the first set streams. No RTL was written.

Cause
-----

In both misses of seeds 7 to 9, word 28 of the last step takes the one
stream set in stage 5, because a lane ends more than a window away, and
then stops in its first window. Word 29, which extends to its sequence
end, passes stage 5 while the set still has windows left. It learns in
stage 8 that it extends and streams from its write-back, three slots behind
the last launched word. The bound counts no slot for a word whose lanes
all stop in their first window, so the three slots go over it.

Rule
----

Stream set 1 is a second copy of the lanes' stream registers (alive bit,
windows left, target and query addresses) with its own step, word and
two-bit generation in ``engine_ctrl``. Once launching has stopped, a tail
start loads set 0 if set 0 has no windows left, as in release 1.2, and
otherwise loads set 1 if set 1 has none, always in the later form. Set 0
fetches first in every free slot. Set 1 fetches when no lane of set 0 is
alive, unstopped by stage 8 in that cycle and with windows left, so it
takes the very slot that set 0's last stop frees. Each window in stages 5
to 8 carries its set and generation, and stops and drops act on that set
alone. A write-back reads set 0's lanes after the stops of stage 8 when it
chooses between a start and the hold. Write-back starts and the hold use
set 0 only, and set 1 is idle while launching. The plan gives the rule
cycle by cycle (Cost of a step) and its hardware form (Extension windows):
159 flops, 35 in each lane and 19 in the control.

We tried these forms in a scratch copy of the model. The figures count jobs
over the bound of seeds 7 to 9 and of seeds 10 to 33, and jobs of all 8,100
that take more cycles than under release 1.1's tail rule.

========================================================================  ====  =====  ======
form                                                                      900   7,200  slower
========================================================================  ====  =====  ======
release 1.1                                                               29    215    0
release 1.2, one set                                                      2     39     52
set 1 for tail starts, set 0 first, write-back reads set 0 before stops   0     21     50
the same, set 1 also takes write-back starts                              0     7      14
the same as the third row, write-back reads set 0 after stops (kept)      0     6      11
kept form, set 1 injects at once ahead of set 0, at-once set first        2     17     3
kept form, a set whose start window passed stage 8 first                  0     6      11
kept form, younger set first                                              7     38     15
kept form, set 1 in the hold registers, moving into set 0 as it fetches   2     12     23
kept form, an unconfirmed set fetches one window, then yields             2     16     11
kept form, tail starts also read set 0 after stops                        0     6      11
========================================================================  ====  =====  ======

The set that passed stage 8 first and the tail start after stops give the
kept form's counts, so we kept the simpler order. The form in the hold
registers would save the 140 lane flops, but a move into set 0 overwrites
set 0 while its last windows may still be in stages 5 to 7. In the one of
its two misses in seeds 7 to 9 that we traced (seed 8, job 275) such a
window could no longer be dropped, and its write-back ended the job a
cycle late. Putting the at-once set first brings the slower jobs down to 3
but leaves 17 over. We did not trace those.

Results
-------

``make check-step-cost-random``, ``make check-step-cost-wide`` and ``make
check-step-cost-release`` give, with the vector figures from ``python3 -m
model.gen_cases`` and the model's ``engine_cycles``:

=============================================  ================  ================  ================
figure                                         release 1.1       release 1.2       two sets
=============================================  ================  ================  ================
random repeat jobs over the bound, of 900      29                2                 0
random repeat jobs over the bound, of 7,200    215               39                6
jobs slower than release 1.1, of 8,100                           52 (4 of 900)     11 (1 of 900)
R5, engine cycles (bound)                      273 (273)         273 (273)         273 (273)
identical 4,096-base pair (bound)              202 (202)         202 (202)         202 (202)
``workload``, cycles (bound)                   71,742 (74,069)   71,742 (74,069)   71,742 (74,069)
``review``, 22 jobs, cycles (bound 40,489)     40,156            40,121            40,114
=============================================  ================  ================  ================

The 6 jobs over the bound in the wide draw::

    over by 2: seed 23, job 85, 271 and 212 bases (2, 4, 2)
    over by 2: seed 24, job 193, 227 and 169 bases (4, 4, 2)
    over by 1: seed 16, job 134, 197 and 143 bases (4, 4, 2)
    over by 1: seed 17, job 64, 207 and 154 bases (2, 4, 2)
    over by 1: seed 30, job 166, 270 and 216 bases (2, 4, 2)
    over by 1: seed 32, job 68, 139 and 85 bases (2, 4, 2)
    all seeds: 6 of 7200 jobs over the bound

Release 1.1 misses the bound on the last four as well. The 11 slower jobs
take 1 to 5 cycles more (seed 22, job 284: 2,254 against 2,249). Two of
them are the first two above, the other 9 meet their bound. We traced two
jobs, seed 16, job 134 under the form of the fourth row of the forms
table, which gives it the same cycles, and seed 17, job 265 under the kept
form. In the first, word 29 of the last step takes set 0 and word 30
set 1, set 0 fetches a window before stage 8 stops it, and word 30's
windows follow one slot late. In seed 17, job 265, word 30 takes set 0 and
word 31 set 1, and set 0's two windows are dropped where release 1.1 took
word 31's second window at once. Which tail word extends is not known
before stage 8, so no order of the sets wins every job.

Only ``review`` changes among the vector sets. Its U2 job (seed 8, job 6)
takes 1,842 cycles as under release 1.1 (1,843 under release 1.2), and
three jobs are added: seed 8, job 209 and seed 9, job 47 (the former
misses, now at their bound, in which set 1 streams while set 0 stops in its
first window) and seed 8, job 175, in which a third word of the last step
meets both sets taken (2,998 cycles, bound 3,178). Every job of every set
meets its bound. The workload keeps every job's cycles, so the model gives
no reason for ``diagonals_per_cycle`` to move from 14.39.

Checks seen to fail
-------------------

- ``make check-step-cost-wide`` fails on the kept rule (6 of 7,200).
- ``make check-step-cost-release`` fails on the kept rule (11 of 8,100).
  On a scratch copy whose engine was release 1.2's rule (not committed) it
  printed every slower job and failed with 52 of 8,100, 4 of them in seeds
  7 to 9. Release 1.2's figure of 17 counts the jobs over the bound that
  release 1.1 meets, not the slower ones.
- ``make check-step-cost-random`` passes on the kept rule. On the same
  scratch copy it failed with the 2 jobs of release 1.2.
- The model tests give 139 passed and 9 expected failures: the 6 misses of
  the bound and 3 of the slower jobs, pinned with their cycles by passing
  tests beside them.

Not met or not run
------------------

- The bound is missed by 6 of the 7,200 jobs of seeds 10 to 33, and 11 of
  8,100 jobs are slower than under release 1.1. Both are pending rows.
- The area estimate (about 450 cells for 159 flops and the selects) exceeds
  the 300 cells that the floorplan's utilization rule leaves at 68.9%
  placed. Synthesis has not checked it, and the path from the stage 8
  stop through the new issue select into the stage 5 addresses has not
  been timed.
- No RTL was written, and the bench, gate-level runs and sign-off were not
  run. The RTL is still release 1.2's, and the bench compares exact cycles
  with ``tests/cases``, so the ``review`` runs should fail on the U2 job
  (1,843 against 1,842) and on the two former misses (3 cycles each) until
  the RTL takes the rule. The generation argument for set 1 comes from reasoning and the
  model, not from an assertion.
