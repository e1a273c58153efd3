Engine mutants: jobs for the stream survivors
=============================================

The engine's mutant draw of the RTL with two stream sets caught 24 of 30 over
all modules, two short of the bar of 26, and 16 of 20 in control logic. We
added two jobs to the ``backpressure`` set, whose run is the shortest of the
bench, and they catch survivors 5 and 100. Survivors 15 and 29 change no
port by the reasoning below, and survivor 92 is still not caught. RTL, bench
and the mutant draw are unchanged.

Method
------

A scratch copy of the model (not committed) recorded, for every tail start
that fetches its second window at once, the word, the lanes that take it and
each lane's offset before extension. It also recorded every cycle in which
lane 0 of set 1 is alive with windows left. Candidate jobs were written into
scratch copies of the vector sets and run on the mutated bench that the
sign-off's mutants item had left built in the last full sign-off run, with
the chosen mutant switched on. That bench was built from a0f1d0f, whose
testbench differs from this one only in the mid-stream reset runs. The
verdicts below are from fresh sign-off runs. A candidate was kept only when the unmutated bench
passed on the same vectors.

The engine-level bench places the engine four times in the cluster, and every
instance carries the mutant, so a job catches it on whichever engine the
dispatcher gives it.

Survivor 5
----------

The mutant clears bit 5 of the even target address that lane 3 forms for the
window a tail start fetches at once (``stream_inject``). The bit is set only
for a window at bases 2,016 to 4,063, so the tail start must come from a word
whose lane 3 offset is 1,984 or more, after launching has stopped. Lane 3 of
the last launched word is diagonal 63, the band's upper edge.

The new job is a random 4,096-base target (generator seed 5100) against its
copy without the first 63 bases, with base 2,000 of the query changed, under
penalties (2, 0, 2). Diagonal 63 matches up to the change, and in step 65 the
last launched word starts its tail stream at once. The scratch model gives:

=================================  ==========
figure                             value
=================================  ==========
step and word of the tail start    65, 31
lane 3 offset before extension     2,064
lane 3 windows                     64
injected window, even address      33
engine cycles (bound)              2,317 (2,317)
=================================  ==========

With the mutant, the injected window reads the even word 2,048 bases lower,
the stream stops there and the engine finishes 62 cycles early::

    ERROR engine 1 took 2395 job cycles, the model gives 2457 for its 2 jobs

No job of the sets before this change had a tail start at once at base
2,016 or more in any lane.

Survivor 100
------------

With this mutant, lane 0 of set 1 counts its windows down in every cycle in
which set 1 does not fetch, so a lane that waits loses windows. We ran 300
random repeat jobs of seed 40 (the draw of ``model/repeat_bound.py``) with the
mutant. The run failed, and splitting the jobs into four parts three times, then
running the last five one by one, left job 223 alone
(289 and 285 bases, penalties (2, 2, 4), 568 engine cycles). In the scratch
model, set 1 holds word 17 of step 14 with lane 0 alive and one window left in
cycle 559, in which neither set fetches, and fetches that window in cycle 560.
The mutant takes one cycle more::

    ERROR engine 0 took 901 job cycles, the model gives 900 for its 2 jobs

Survivor 92
-----------

The drawn mutant loads ``stream1_step`` in every cycle from stage 5, and not
``stream1_word``. A window of set 1 then takes the step of the window that
stage 5 held a cycle before, which differs from its own only when set 1 waits
while set 0 streams a word of another step. The scratch model found no such
wait in any vector set, in 1,800 random repeat jobs (seeds 40 to 45) or in
900 random pairs of 300 to 1,500 bases with one to five edits. With the
mutant, the bench passed on the 300 jobs of each of seeds 40 to 45, less
those over the cycle bound, and no test was added.

A scratch copy of the RTL that loads the word as well in every cycle hung the
``review`` run with its assertions switched off::

    BENCH FAIL watchdog: 3 jobs without result, nothing moved on the job or result port for 100000 ns

Most likely the write-backs of set 1 then go to another word, and its own
scoreboard bit outlives the job and blocks a later launch on that engine.
This copy is not the drawn mutant.

Survivor 29
-----------

The mutant clears bit 12 of ``s5_target + 64``, the address that lane 0's set
0 loads for its third window at a tail start at once. The bit is set only when
``s5_target`` is 4,032 or more. The bases left to the nearer end are then 64
or fewer, so the lane loads ``stream_left`` as floor((R - 33) / 32) = 0 and is
never busy until set 0 loads again. Until then:

- every window of set 0 in lane 0 has no fetch and no write, and its offset
  comes from ``stream_target``;
- the chain bit of lane 0 is clear from the injected window on, because that
  window has 32 bases or fewer left (``s8_more`` low), so these windows do not
  extend and write nothing, and their stops are the same with the mutant as
  without;
- the value they pass on is the null offset, since ``s8_fetch`` is low, and
  ``s9_target`` and ``s9_left`` are taken into a stream, the hold or the delay
  line only at the write-back of a window that is not a stream window
  (``extending`` in ``engine_ctrl``).

The next load of set 0 replaces ``stream_target`` whole. What differs is then
only the read address of lane 0's target memories while their read enable is
low, and offsets that no unit reads, so no port can change. This is an
argument from the RTL, not a proof. The sign-off's proof did not replace the
mutant, and that proof observes the register files' input pins (run record
Engine mutants: survivors and the tail stream). The mutant passed every bench
run of the sign-off runs below and the 300 jobs of seed 43.

Survivor 15
-----------

The mutant inverts the first flop of the acknowledge synchronizer on the ring
side, so ``ack_sync`` is the inverse of the acknowledge toggle. ``ack_changed``
compares ``ack_sync`` with its value a cycle before, so the inversion shows
only once, in the first cycle after the source side leaves reset, as a false
change. It could end a read only if ``waiting`` were set in that cycle, and it
never is. The ring reset clears ``waiting`` directly, and a core reset holds
the source side in reset through its reset synchronizer for two ring edges or
more, in which ``src_failed`` clears it. ``src_ready`` is low in that cycle,
so no read can start either.

We checked this on the handshake alone with a scratch testbench (not
committed) that drives the RTL and a copy with the mutant from one set of
inputs, with the engine's parameters. The ring clock is 10 ns, random requests
come in one ring cycle of four, and ring resets of 1 to 5 cycles and core
resets of 1 to 41 cycles fall at random. The outputs (``src_start``,
``src_done``, ``src_failed`` and ``held_value``) were compared at every edge
of both clocks.

====  ==========  ===========  ======  ===========
seed  core clock  ring cycles  resets  differences
====  ==========  ===========  ======  ===========
1     0.91 ns     200,000      2,044   0
2     0.91 ns     200,000      2,114   0
3     0.91 ns     200,000      2,163   0
4     0.91 ns     200,000      2,053   0
5     2.468 ns    200,000      1,447   0
6     8 ns        200,000      1,133   0
====  ==========  ===========  ======  ===========

To see the comparison fail, both copies were then given a ``waiting`` flag
that the ring reset does not clear. In that pair the mutant ended a read as
done where the RTL failed it, 4 times in 20,000 ring cycles (seed 1).

Results
-------

``signoff run signoff/engine.toml --only design,bench,mutants`` and the same
at ``cluster`` were run on the jobs of this record, into
``build/signoff/mut-5`` and ``build/signoff/mut-cluster``. The figures before
are those of the last full sign-off run of a0f1d0f.

=====================================  ==============  ==============
figure                                 before          this change
=====================================  ==============  ==============
engine mutants, all modules            24 of 30        25 of 30
engine mutants, control logic          16 of 20        17 of 20
cluster mutants, all modules           30 of 30        30 of 30
cluster mutants, control logic         16 of 20        16 of 20
``backpressure`` jobs                  6               8
``backpressure`` simulated time        7 us            9 us
=====================================  ==============  ==============

Both levels pass every bench item (16 of 16 at the engine and 17 of 17 at the
cluster). ``make sim`` passes all twelve runs in 10.3 s, of which
``backpressure`` took 0.12 s. The model tests give 140 passed and 9 expected
failures. The expected results of the six earlier ``backpressure`` jobs and of
every other set are unchanged.

Not met or not run
------------------

- The engine's mutants stay one short of the bar of 26 over all modules. The
  five survivors are the three clock-gate enables, 15 and 29, and the last two
  change no port by the reasoning above. Control logic is at 17 of 20
  against its bar of 14.
- Survivor 92 has no test. Survivors 98 and 106 were not worked on.
- The argument for survivor 29 was checked by reading the RTL and by the
  bench runs named above, not by a proof. The check of survivor 15 is a
  random simulation of one module, not a proof.
- No model test holds the two new jobs to the conditions that they reach, so
  a change of the model or of the engine's tail rule could move them without
  a failure.
- The mid-stream reset runs, the ECO levels, coverage and gate-level runs were
  not run. The mid-stream reset runs read only the ``long_match`` set, which
  is unchanged.
