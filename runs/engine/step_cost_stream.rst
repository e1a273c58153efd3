Engine step cost: streamed extension windows
============================================

The requirement allows a score step 32 cycles of an engine plus one cycle
per extra window on any lane. We stated that as a bound on every job (Cost
of a step and Step-cost bound in the plan) and made the testbench fail any
job whose cycles exceed it. The engine of 2047caa failed it in four runs at
both levels::

    fail run/test=long_match: BENCH FAIL tag 00003000: the engine takes 242
      cycles, over the 209 that the step-cost rule allows
    fail run/test=directed: BENCH FAIL tag 00000004: the engine takes 674
      cycles, over the 635 that the step-cost rule allows

The runs ``random`` seed 2 and ``ring`` failed the same way. Case R5 of the
review took 430 cycles against a bound of 305.

Cause
-----

A word that extended went round in groups of four windows, with four
cycles between groups, or through the delay line at nine cycles a window.
A long exact run therefore cost about 2 cycles a window in the group route
and 9 in the delay line, where the requirement allows one.

Fix
---

- The second window still takes the delay line, in the bubble of its own
  write-back. From there a word that still extends streams one window a
  cycle into stage 5, and stage 8 stops each lane at its first mismatch.
  Windows fetched ahead of that decision write nothing and are dropped
  once the last lane stops.
- Each lane counts the windows left before its sequence end, so launching
  resumes in time for a stream that runs to the end, and is held only while
  the stream's remaining windows exceed the stage 5 slots left free.
- One word streams at a time. The next waits in a hold register and takes
  over without a gap, and any further word takes the delay line again.
- After launching has stopped, a launched word streams from its first
  window.

The first version missed the bound by 5 cycles on the band-edge pair of
4,096 and 4,033 bases, whose last launched word extends 126 windows, until
the last two items were added. The stream assertion in ``engine_ctrl`` then
found a launch in the cycle in which a word entered the hold, which the cost
rule already held.

=====================================  =================  =================
figure                                 2047caa            stream
=====================================  =================  =================
R5, engine cycles (bound)              430 (305)          273 (273)
identical 4,096-base pair (bound)      364 (234)          202 (202)
R5 alone, header to result, core       594                437
workload, rule cycles                  69,401             71,742
``diagonals_per_cycle``                14.92              14.39
jobs over the bound, all sets          30                 0
engine cells, synthesis                16,301             17,613
engine registers                       3,961              4,240
engine cell area                       2,422.5 um2        2,608.0 um2
die from the floorplan script          90.126 x 117.72    92.988 x 117.72
setup at placement (flow)              +12.7 ps           +15.5 ps
=====================================  =================  =================

Both placements ran on today's flow, the former from a synthesis of the
2047caa sources. The header-to-result figure is measured at the ports and
moved by 157 cycles, as the rule's figure did. The workload costs 3% more,
because a word whose run passes its second window now pays for the windows
fetched ahead of its last decision, which the former group route hid
between launches.

Not met or not run
------------------

- Mutants at the engine: 25 of 30 against a bar of 26. Survivor 26 is bit
  12 of the tail stream's third-window target. It can only be set when the
  lane's window lies within 64 bases of a 4,096-base end, and then the lane
  has no third window to fetch, so no job of at most 4,096 bases can show
  it. The other four survivors are those of 2047caa (clock-gate enables
  and a synchronizer stage).
- The die no longer fits the 10,610 um2 outline fixed at RTL freeze
  (the die-area goal of the limits). In that outline the cells would take
  59.9%.
- The bench holds the engine to the cost rule through its launched steps
  and pause cycles. The cycle figures themselves are the rule's. Only the
  header-to-result times of the jobs run alone are measured at the ports.
- Clock tree, routing and the layout sign-off of the changed engine were
  not run. Timing at placement is the flow's estimate with ideal clocks.
