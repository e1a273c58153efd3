Engine: resets in mid-stream
============================

Row U9 of the design review found no fault in a core reset during a tail
start, but no bench run reset the core or the ring while a tail stream was
loaded, started or fetching, nor while a ring read of an engine waited for
its acknowledge (the case behind mutant survivors 15 and 108). We added two
runs that strike a reset in exactly those cycles of engine 0 and then check
the jobs that follow against the model.

Where the runs live
-------------------

The cycles can only be found from inside the engine. The sign-off's bench may
not reach inside the design and may hold at most twelve runs, and it already
holds twelve. Its mutant and gate-level runs also replace the engine with a
flattened netlist, in which the probed signals do not exist. The runs are
therefore in ``tb/tb.sv`` beside the others, but their probes are a block of
their own, ``tb/tb_stream_probes.sv``, that only a build with
``STREAM_PROBES`` holds. ``make sim-probed`` builds and runs it, and
``make ci`` runs that target. The sign-off's bench and the design json files
are unchanged, and in that build the two runs fail at once because they have
no probes.

Every name inside the design is in the probe block, so that the second stream
register set that is coming to ``engine_ctrl`` and ``lane_fetch`` needs
changes there alone. The block reads ``stream_tail``, ``stream_inject``,
``stream_issue``, ``stream_start``, ``stream_move``, ``launching``, each lane's
``stream_alive`` and ``stream_left``, and the handshake's ``waiting`` and
toggles in ``u_ring_stop``.

Cases and triggers
------------------

Each trigger is sampled 0.1 ns after a core clock edge. The reset is asserted
at that moment, so the engine's synchronous reset acts at the edge that ends
the trigger's cycle. The core reset is held for two fabric cycles only,
because a stream that a reset fails to clear counts its windows down in every
cycle of a longer one. The ring reset is held for about 40 ns.

========================  ===============================================================
trigger                   condition in engine 0
========================  ===============================================================
later-form wait           a tail stream loaded in the later form has windows left and
                          has not fetched yet, and no issue or load in this cycle
at-once start             ``stream_inject``
tail stream fetch         a stream loaded by a tail start fetches a window
ring read request         a read of a core register waits, its request toggle not yet
                          taken by the core side
ring read acknowledge     the core side has taken it and flipped the acknowledge, which
                          the ring side has not yet seen
========================  ===============================================================

For the three stream triggers the run sends four copies of a ``long_match``
job, one to each engine, and tries the set's jobs in order until engine 0
reaches the trigger. The first that does is the 4,096 and 4,034-base pair on
the band edge (tag 0000300b), whose last word streams 124 windows. Its two
reads are of engine 0's steps computed (0x12) with every engine idle.

After a core reset the host offers a copy of the job at once, so the header
is taken in the first cycle in which ``job_ready`` is high, which the run
checks. Three more copies follow, and the counters of every engine (steps,
pause cycles and job cycles, all cleared by the reset) must equal the model's
figures for the jobs taken since the release. The results and transcripts are
checked as in every run, and no job in flight at the reset may return.
After a ring reset the first request that must be served (flit A at the
fourth ring edge after the release) reads engine 0's jobs done, and a job is
offered at the release. The struck jobs run on, and every engine's counters
must equal the model's sums since power-on. A read across a core reset must
be answered with an error, and one across a ring reset must get no reply, and
the ring monitor fails any reply that no access is waiting for.

Results
-------

Both runs pass at 7a43220 with the probed build (``make sim-probed``)::

    test=stream_core_reset         0.62 s  BENCH PASS
    test=stream_ring_reset         0.54 s  BENCH PASS

Each simulates about 50 us. The triggers fired as follows. A trigger can
hold in many cycles of a run, since the struck job also runs after each
reset, and each run strikes at the first cycle after arming.

========================  ===========================  ===========================
trigger                   ``stream_core_reset``        ``stream_ring_reset``
========================  ===========================  ===========================
later-form wait           22 cycles, 1 reset           15 cycles, 1 reset
at-once start             7 cycles, 1 reset            5 cycles, 1 reset
tail stream fetch         621 cycles, 1 reset          620 cycles, 1 reset
ring read request         68 cycles, 1 reset           93 cycles, 1 reset
ring read acknowledge     867 cycles, 1 reset          1,051 cycles, 1 reset
========================  ===========================  ===========================

``stream_core_reset`` took 76 headers and returned 64 results, 16 on each
engine, none for the 12 jobs in flight at its resets. ``stream_ring_reset``
took 61 headers and returned 61 results. Every engine's counters matched the
model after every case, for example after the core reset in the at-once
start::

    engine 0: 1 jobs, 64 steps, 125 pause cycles, 2309 job cycles against 2309

With the runs in place, the sign-off's ``design`` and ``bench`` items pass at
both levels (engine 14 and 16 of 16 items, 43 s of bench runs; cluster 14
and 17 of 17, 44 s), so the twelve runs of the sign-off's bench are as
before.

Faults
------

The runs were seen to fail on a copy of ``toggle_handshake`` whose ring side
fails a waiting read only on its own reset, not on the core's::

    ERROR read across a core reset in a ring read request crossing got no reply
    BENCH FAIL read across a core reset in a ring read request crossing got no reply

The existing ``ring`` run fails on that copy as well, at node 0 and at
engine 0 (node 1). The copy was not committed.

A copy of ``lane_fetch`` whose core reset leaves ``stream_alive`` and
``stream_left`` as they were was not caught, by these runs or by
``core_reset``, ``ring_reset`` and ``ring``. A trace of lane 0 in that copy
showed the at-once start's stream surviving the reset with 121 windows left
and ``stream_issue`` high, and then ``stream_issue`` falling about 130 ns later
with the engine idle and its pipeline clock gated. The next job on engine 0
took exactly the model's 2,309 cycles. Why the stale stream did not reach
that job was not found.

We also built copies with the two survivors' changes made by hand in
``toggle_handshake`` (all four engines, not ``ring_top``): the acknowledge
synchronizer's first stage inverted (survivor 15) and the destination side's
second reset stage without its reset (survivor 108). Both new runs,
``core_reset``, ``ring_reset`` and ``ring`` passed with each, which agrees
with the reasoning in Engine mutants: survivors and the tail stream.

Not met or not run
------------------

- The runs are not part of the sign-off's bench, so the sign-off's coverage,
  mutants and gate-level items do not see them. The engine's mutants item
  run at 7a43220 (``--only mutants``, 146 s) gave the figures it had before,
  25 of 30 over all modules (83.3%, bar 26) and 18 of 20 in control logic
  (90%), with survivors 3, 7, 15, 17, 29, 101 and 108 listed. Survivor 29 is
  the stream target bit listed as 26 in Engine mutants: survivors and the
  tail stream.
- Each trigger is struck once a run, in one job. Other jobs, lanes and
  engines 1 to 3 were not probed.
- The stream fault above was not caught, and the reason was not found.
- The runs were not tried in the four-state simulator.
