Engine stream: generation, assertions and measured cycles
=========================================================

The review of the streamed extension path (design review rows T1 to T5)
worked failing jobs through the engine of 16f9ba3 and the cost rule. We
took its five jobs into a ``review`` vector set, which runs at both levels
with every engine busy and then each job alone on every engine.

Causes and fixes
----------------

- Hang (T1). A window stays three cycles between its fetch in stage 5 and
  its stop decision in stage 8. With one generation bit, two stream loads in
  that time made a window of the first stream look current for the third,
  and it stopped a lane early. The word stayed pending and its reader
  stalled for good. The generation is now two bits, counted on at every
  load. Loads never come in consecutive cycles, and an assertion checks that
  in every run.
- Assertion against a legal job (T3). The stage 4 assertion also fired on a
  stream that was loaded after the word's launch, which the launch rule
  cannot see. It now exempts streams loaded in the three cycles after the
  launch.
- Rule against engine (T2). Commit 344a498 had already stopped the launch in
  the cycle of a hold entry. The remaining difference was a word held in the
  cycle of the stream's last fetch, which the rule moved at once and the
  engine one cycle later. The rule now follows the engine.
- Unmeasured cycles (T5). Ring register 0x14 counts each engine's job
  cycles, and the bench holds every job run alone to the rule and the bound
  with it. The R5 and identical-pair figures now come from that count.

Results
-------

=====================================  ==================  ==================
figure                                 16f9ba3             now
=====================================  ==================  ==================
review jobs that hang                  2 of 5              0
review jobs stopped by an assertion    1 of 5              0
review jobs off the rule's cycles      2 of 3 that finish  0 of 5
review jobs over the bound             4 of 5              4 of 5
R5, engine cycles (bound)              273 (273), rule     273 (273), counted
identical 4,096-base pair (bound)      202 (202), rule     202 (202), counted
``diagonals_per_cycle``                14.39               14.39
engine cells, synthesis                17,613              17,720
engine registers                       4,240               4,262
engine cell area, macros aside         2,608.0 um2         2,617.1 um2
=====================================  ==================  ==================

The 22 registers are the job cycle count (16), the wider register select of
the ring node and the second generation bit of the stream and of stages 5 to
8. The cell area grows by 0.35%.

Not met or not run
------------------

- The four repeat jobs still exceed the step-cost bound (the plan, Step-cost
  bound). They stand in the pending list, and the bench fails them.
- While the review run fails, sign-off measures neither coverage nor
  mutants. We ran the engine's mutants once from an uncommitted copy of the
  configuration without the review run, on the bench of 0a28644 (before the
  job cycle sums became an equality). The draw did not move: 25 of 30
  caught, one short of the bar, and 17 of 20 in control logic, with the same
  five survivors as before (two clock-gate enable terms, a clock-gate enable
  stuck at 1, a synchronizer stage and bit 12 of the tail stream's target).
  No better test was written for them. Coverage was not measured.
- The assertions were seen to fail on bad copies of ``engine_ctrl``. With
  every streamed window counted as a load, the load-spacing assertion fired
  at 517 ns of the ``long_match`` run. With launches that ignore the
  stream's remaining windows, the stage 4 assertion in its new form fired at
  517 ns of ``long_match`` and at 578 ns of ``review``. The spacing argument
  for two generation bits rests on that assertion and on the bench, not on
  a proof.
