Engine mutants: survivors and the tail stream
=============================================

The engine's mutants caught 25 of 30 over all modules, one short of the bar
of 26, and 17 of 20 in control logic. Sign-off measures mutants only when
every run passes, so we ran the engine's bench and mutants from an
uncommitted copy of the configuration without the ``review`` run, on
d8e0a30 and after each change. The eight survivors of d8e0a30 were::

    note: survivor 3 (all): rtl/engine/wfa_engine.sv:205: '!core_rst_n' stuck at 1
      in 'pipe_active || !core_rst_n', in the logic of u_pipe_gate.enable
    note: survivor 7 (all): rtl/engine/seq_loader.sv:54: '!rst_n' stuck at 1
      in 'open || !rst_n', in the logic of u_loader.u_data_gate.enable
    note: survivor 15 (all): rtl/common/sync_2ff.sv:13:
      u_ring_stop.u_handshake.u_ack_sync.stage1 inverted
    note: survivor 17 (all): rtl/common/icg.sv:9: u_pipe_gate.enable stuck at 1
      at pin ENA of u_pipe_gate.u_cell
    note: survivor 26 (all): rtl/engine/lane_fetch.sv:144: bit 12 of
      's5_target + 13'(2 * WINDOW_BASES)' stuck at 0
    note: survivor 92 (control): rtl/engine/lane_fetch.sv:176:
      g_lane[0].u_lane.u_fetch.s5_fetch inverted in 's5_fetch && tail_more'
    note: survivor 101 (control): rtl/common/rf_128x64.sv:17: ... test_mode
      stuck at 0 in '!test_mode', in the logic of u_store.u_d.rdata
    note: survivor 108 (control): rtl/common/reset_sync.sv:15:
      u_ring_stop.u_handshake.u_dst_remote.stage2 is never reset

Method
------

The bench sees only the cluster's ports, so we first asked which survivors
change an engine port at all. A copy of the bench, built beside the mutated
engine and not committed, printed every change of the four engines' load,
origin, done and ring ports. With each survivor switched on, all eleven
runs and the ``review`` run printed the same lines as the unmutated engine.
None of the eight had yet reached an engine port.

The sign-off's proof model of the engine observes 594 bits, while the
engine's ports have 108. The rest fits the input pins of the register files
and clock gates, which the proof cuts out as boxes. Survivors 3 and 17
differ in the first frame and survivor 7 in the fifth. A second copy of the
bench printed the enable pins of both clock gates of engine 0 and, in every
core cycle, the pins of lane 0's even target memory and the read pins of its
even query memory and of the D memory. In the ``directed`` run survivors 3, 7 and 17 changed
only the enable pin of their own gate, and survivors 26 and 101 changed
none of these pins. The output that the proof found for the three gate
survivors is most likely the gate's enable pin, not a port.

Tail streams
------------

Once launching has stopped, the last launched word streams from its first
window, and its second window is taken in the next cycle by every lane
whose first window was fetched (the plan, Cost of a step). With survivor
92, lane 0 skips that read when its first window matched, compares its
second window against the words still held from the first, stops there and
writes a null offset. The job's result is unchanged, since nothing reads the
last step, but the stream ends early. No job had lane 0 still matching after
its second tail window, so the cycle count never moved.

We first added four jobs to ``long_match`` (c258027). Each target has a
period of 60 to 63 bases and its query has one base changed every 128, so
diagonal 60 + l matches 127 bases after every change, and in the last
launched step lane l alone takes four tail windows. The bench already holds
every job run alone to the model's engine cycles, so survivor 92 failed::

    ERROR tag 0000300c took 2788 engine cycles on engine 0, the model gives 2790

We then added three pairs of a 4,096-base target and its copy without the
first 60, 61 or 63 bases, beside the existing pair without 62 (13dcf46).
Their last word's tail runs 126 windows to the sequence end in lane 0, 1, 2
or 3, and each job is at its cycle bound. Survivor 92 failed on the lane 0
pair with a larger miss, and at the cluster, control mutant 91 (bit 5 of lane
0's tail window count inverted, in ``u_engine0``), which had survived the
periodic jobs, failed as well::

    ERROR tag 0000300c took 2121 engine cycles on engine 2, the model gives 2245
    ERROR tag 0000300c took 2213 engine cycles on engine 0, the model gives 2245

With both groups, ``long_match`` simulated 299 us, and mutants 3 and 17,
which keep the pipeline clock running, used 15 to 16 s of the 19 s CPU limit
of a mutant run. A run stopped by that limit counts as caught, so the
figure would have depended on the machine's load. The periodic jobs caught
nothing that the pairs miss, and we dropped them (a74f8ac). ``long_match``
now simulates 213 us, and those two mutants use about 9 s.

The pairs cover lanes 0 to 3, so the check does not rest on the lane of one
mutant. A model test requires a ``long_match`` job whose last word takes
three or more windows in one lane alone, for each lane. It fails with the
jobs file of d8e0a30, where only lane 2 has one.

Results
-------

=====================================  ==========  ==========  ==========
figure                                 d8e0a30     c258027     a74f8ac
=====================================  ==========  ==========  ==========
engine mutants, all modules            25 of 30    25 of 30    25 of 30
engine mutants, control logic          17 of 20    18 of 20    18 of 20
cluster mutants, all modules           not run     30 of 30    30 of 30
cluster mutants, control logic         not run     14 of 20    15 of 20
``long_match`` jobs                    12          16          15
``long_match`` simulated time          156 us      242 us      213 us
=====================================  ==========  ==========  ==========

The bars are 26 of 30 and 14 of 20. At 13dcf46, with both groups, the
engine gave 25 of 30 and 18 of 20. The engine's verdict on mutants stays
open under its pending row, with the all-modules item below its bar. Every
run but ``review`` passes at both levels, and the eleven runs took 8.6 s at
the engine and 8.5 s at the cluster. The cluster's five control survivors
at a74f8ac are in ``engine_ctrl``, ``lane_fetch`` and the dispatcher::

    note: survivor 90 (control): ... u_engine2.g_lane[0].u_lane.u_fetch.stream_start
      stuck at 0 in 'stream_start || stream_move'
    note: survivor 95 (control): ... 'word == 5'd31' inverted ... u_engine1.u_ctrl.read_oe
    note: survivor 96 (control): ... u_engine0.g_lane[0].u_lane.u_extend.rst_n stuck
      at 1 in 'if (!rst_n) begin', in the logic of u_engine0.u_ctrl.hit_q
    note: survivor 98 (control): rtl/top/dispatcher.sv:260: 'state == CHECK' stuck at 1
    note: survivor 105 (control): rtl/engine/lane_fetch.sv:152: 'stream_left != '0'
      stuck at 1, in the logic of u_engine0.g_lane[0].u_lane.u_fetch.stream_busy

What stays a survivor
---------------------

- 3 and 17: the pipeline clock runs between jobs. Every valid bit of the
  lanes and the control stages is then clear, and the lane registers that
  load without one are read only under one, so the extra edges load values
  that nothing reads. In the ``directed`` run only the gate's own enable pin
  moved.
- 7: the load data register also loads while the engine is closed. The top
  offers a beat only after it has seen ``load_ready``, which rises the cycle
  after the engine opens, so every beat taken finds a fresh register in both
  versions. The load data also holds between beats, because the top's load
  stage is gated as well, so in the ``directed`` run only the gate's enable
  pin moved.
- 15: the ring side's acknowledge synchronizer is inverted, which gives one
  false acknowledge in the first cycle after a reset of either side. No
  read can be waiting in that cycle, because a read in flight is failed
  during the reset and a new one cannot start before ``src_ready``. The
  probed runs ``stream_core_reset`` and ``stream_ring_reset`` later struck
  each reset while a read of engine 0 crossed each way, and passed on a copy
  with this change made by hand (run record Engine: resets in mid-stream).
- 26: the bit can only be set when the lane's window lies within 64 bases of
  a 4,096-base end, and the lane then has no third window to fetch.
- 101: the bench holds ``test_mode`` low, as in ``func``. With it high the
  register files have no function to check, and the mutant changes only
  the read enable pin of one of them.
- 108: on a ring reset the core side of the handshake enters reset one core
  edge late. In that edge it can take a request that the reset drops, which
  changes only the held read value, and every later read loads that value
  again before its acknowledge. The same probed runs passed on a copy with
  this change as well. They are not in the sign-off's bench, so its mutants
  item cannot count them.

Not met or not run
------------------

- The engine stays one short of its bar over all modules. We found no
  behaviour at the cluster's ports that the five survivors there change,
  and no test was added for them. The sign-off's help says that a proof
  covers a power-saving enable whose extra loads nothing uses, but survivors
  3, 7 and 17 were not proved, seemingly because the gate's enable pin is
  itself observed. Idle pin changes of RAMs are set aside only for the pin
  names of fakeram, OpenRAM and IHP, not for the kit's ``fakeregfile``
  macros. These are matters for the sign-off's owners, and no pending row
  was added here. A port trace check of survivors 3, 7 and 17 was added
  later (Engine mutants: port trace of the clock-gate enable survivors).
- The cluster's five control survivors were not worked on, and its control
  item is one above its bar.
- Coverage, gate-level runs and the ``review`` run were not part of these
  measurements.
- The analysis of survivors 15 and 108 is by reasoning over the two clocks
  of the bench. A printed port trace covers only the runs listed, and the
  proof gave no answer for either.
