Engine step cost: wide low-complexity pairs (model)
===================================================

The random repeat draws of the step-cost checks use short jobs (40 to 400
bases, up to three edits), and the worst of them goes 2 cycles over the
bound. Two longer low-complexity jobs, each sent alone to an idle cluster
with ``res_ready`` high, go further. We confirmed their figures in the
reference model, added them to a new check with a seeded draw of pairs of
their kind, and ran a larger draw once to find the worst figure. The model
is that of r14's design (no change to ``model/wfa.py`` since 94b2ed5). No
RTL was changed.

Jobs and draw
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 8 8 8 8 10

   * - job
     - (x, o, e)
     - kend
     - tend
     - steps
     - cycles
     - bound
     - release 1.1
   * - C run: target 562 C, G, 40 C (603 bases), query 126 C, A, 420 C, T, 115 C (663 bases)
     - (6, 0, 6)
     - -60
     - 183
     - 184
     - 5,969
     - 5,965
     - 5,969
   * - TGT repeat: target TGT to 898 bases with base 772 changed to A, query TGT to 956 bases
     - (4, 4, 2)
     - -58
     - 62
     - 63
     - 2,252
     - 2,249
     - 2,250

The draw takes a period of one to four bases and a random unit, a target
of 170 to 1,270 bases and an end diagonal of -63 to 63, the query in a
random phase of the unit, and zero to eight edits (substitution, insertion
or deletion) on either sequence, with any legal penalty set. It keeps a
pair that still has those lengths and end diagonal, ends with status 0 and
has a valid M at step tend in the band's lowest two words and in its
highest two. Both fixed jobs pass that test. A draw is numbered whether or
not it is kept, so ``drawn_lowcomplexity_jobs(seed, [number])`` gives it
back. Seeds 101 to 106 took 50,911 draws to keep 6,000 pairs. Of these,
89% end on a diagonal of magnitude 53 or more, and half end below 0.

Results
-------

=============================================  ===========================  ==========================
figure                                         check, seeds 101 to 106      larger draw, 101 to 148
=============================================  ===========================  ==========================
pairs                                          6,000                        48,000
pairs over the bound                           17                           127
by 1 / 2 / 3 / 4 cycles                        8 / 8 / 1 / 0                75 / 40 / 10 / 2
end diagonal below 0, of those over            14                           110
slower than release 1.1 (``--release``)        155, by 1 to 6               not run
time, processes                                2 min 33 s, 6                15 min 48 s, 8
=============================================  ===========================  ==========================

The commands, from the repository root::

    make check-step-cost-lowcomplexity
    python3 -m model.repeat_bound --lowcomplexity --seed $(seq 101 148) --jobs 1000 --processes 8
    python3 -m model.repeat_bound --lowcomplexity --release --seed $(seq 101 106) --jobs 1000 --processes 6

The check prints, among its lines::

    over by 4: C run, 603 and 663 bases (6, 0, 6), 5969 cycles against 5965
    over by 3: TGT repeat, 898 and 956 bases (4, 4, 2), 2252 cycles against 2249
    over by 3: seed 105, job 6632, 993 and 1052 bases (2, 2, 4)
    all seeds: 17 of 6000 jobs over the bound

and the larger draw ends with::

    over by 4: seed 119, job 6474, 615 and 677 bases (2, 0, 2)
    over by 4: seed 135, job 425, 246 and 306 bases (6, 0, 4)
    all seeds: 127 of 48000 jobs over the bound

The worst figure is 4 cycles, reached by the C run and by the two drawn
pairs above. No pair went over by more.

Worst jobs
----------

All three jobs over by 4 end on diagonal -60 or -62, and release 1.1's
tail rule misses them too, by 4 cycles in the C run and by 3 in seed 119,
job 6474 and seed 135, job 425 (5,969, 2,156 and 4,252). We traced them and the TGT repeat in a scratch copy of the model
that printed each load, fetch, stop and write-back after the last launch.
In the C run:

=====  ================================================================
cycle  event
=====  ================================================================
5951   word 31 of step 183 launched, the last launch
5954   word 29 takes set 0 in stage 5 (lane 1 has one window left)
5955   word 30 takes set 1 (lane 3 has one window left)
5956   set 0 fetches word 29's window 2, and word 31 in stage 5 finds
       both sets taken
5957   set 1 fetches word 30's window 2, and stage 8 stops every lane
       of word 29, whose window 2 is dropped
5960   word 31's first window written back, lane 0 matched in full, so
       it starts set 0
5961   set 0 fetches word 31's window 2
5966   word 31's window 2 written back, ``done_valid`` high in 5,969
=====  ================================================================

Seed 135, job 425 follows the same pattern with words 29, 30 and 31. In
seed 119, job 6474 word 28 takes set 0 and stops in its first window,
words 29 and 30 take set 1 in turn, and word 31 streams from its
write-back. The TGT repeat differs: word 29 takes
set 0 and extends, word 30 takes set 1 and stops in its first window, and
word 31 again streams from its write-back, behind word 29's windows.
Release 1.1 starts word 31 at once there and takes 2,250 cycles.

Model tests pin both fixed jobs (kend, tend, cycles, launched steps, bound
and release 1.1's cycles) and the two drawn pairs over by 4, with strict
expected failures for the bound and for the TGT repeat against release
1.1. ``make ci-model`` gives 147 passed and 12 expected failures.

Checks seen to fail
-------------------

- ``make check-step-cost-lowcomplexity`` fails (the two fixed jobs and 17
  of 6,000 pairs), and so does its copy on the ECO's patched sources,
  ``make check-step-cost-lowcomplexity-eco``, with the same lines (2 min
  52 s on 6 processes).
- The random repeat draw prints what it printed before the change
  (``python3 -m model.repeat_bound`` on seeds 7, 8, 9, 16, 23 and 24,
  compared line by line). ``make check-step-cost-random``, ``make
  check-step-cost-wide`` and ``make check-step-cost-release`` were not
  run again.

Not run
-------

- Neither fixed job nor any drawn pair was run on the RTL bench, and none
  was added to the vector sets, so the cycles are the model's only.
- The larger draw was not compared with release 1.1, and the 127 misses
  other than the three above and the TGT repeat were not traced.
- No rule change was tried. Synthesis, layout and sign-off were not run.
