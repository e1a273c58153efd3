Fabric ports at a core reset
============================

``job_ready`` and ``res_valid`` fell between ``fabric_clk`` edges when a core
reset began. Each FIFO side took the far side's reset through a
``reset_sync`` whose output fell at once with the far reset, and
``job_ingress`` and ``result_path`` ANDed that into the ports with no
``fabric_clk`` flop between. The same held for the ring side of both ring
handshakes, whose ``done`` and ``failed`` fed the ring nodes' reply
registers. A router stop that samples the ports in its own flops could go
metastable, and it could count a beat that the cluster dropped.

Change
------

A reset link of its own (``rtl/common/crossing_reset.sv``) serves both FIFOs
and both handshakes. The port side takes the far reset through its
``reset_sync`` and two plain flops and closes and clears at its own edge.
The inner side stops at once and clears its pointer or toggles only while
the port side is down. It reports the clear back through two flops, and
after its own reset it waits for one such clear. The flow's 869 ps bound
from ``clock_ctrl``'s hold to the two ports went with the path, and so did
the engine's move of its ring-side clear pins onto the port net.

Bench
-----

The bench gained a monitor of both ports against ``fabric_clk`` edges in
every run and sweeps of a core reset and of a PLL control write over the
``fabric_clk`` cycle (commit f0326c1). On a3d9b12, before the link, the
sweeps failed at every point but the one on an edge, and three runs
failed::

  test=core_reset  BENCH FAIL res_valid fell at 10812.900 ns, 0.100 ns after a rising edge of fabric_clk
  test=ring        BENCH FAIL job_ready fell at 44712.700 ns, 0.900 ns after a rising edge of fabric_clk
  test=pll         BENCH FAIL job_ready fell at 2035.000 ns, 0.200 ns after a rising edge of fabric_clk

With the link all 12 runs pass, and both ports fall at the second edge after
the assertion, or 2.0 ns later when it falls on an edge::

  core_rst_n 300 ps after a fabric_clk edge: job_ready fell 1.700 ns later at an edge, res_valid fell 1.700 ns later at an edge
  PLL hold 300 ps after a fabric_clk edge: job_ready fell 1.700 ns later at an edge, res_valid fell 1.700 ns later at an edge

The workload's figure moved from 14.39 to 14.40 diagonals per cycle, since
the job port opens a few cycles later after power-on.

Trial layout
------------

A layout of 9d2316b in the working tree, with the sign-off command run on
both levels, found four faults, each mended before the release run.

- The top's electrical check found ``job_valid`` on an AND gate with no
  port buffer. Timing-driven global placement had put 82 buffers on port
  nets, ``buffer_ports`` passed those ports by, and a later repair took
  ``job_valid``'s buffer out again. The place stage now removes them first
  (08fe4ef), which gives 292 input buffers instead of 282.
- Every gate-level run failed from the third random start on "job_ready or
  res_valid high while the core is held in reset" at 0.8 ns. The resets
  start low with no falling edge, so a netlist from a random start clears
  its reset synchronizers only at their first clock edge. The bench judges
  no port before the second edge (74bff86).
- Two new exceptions matched no path in any mode, because the core reset
  passes ``u_core_reset`` only through its clear. The core reset is now
  bounded in two parts, into ``u_core_reset``'s clears (350 ps) and from it
  into the fabric side (450 ps). The trial read 313, 184 and 259 ps on
  these paths at SS.
- The probed run ``stream_core_late`` failed on a ``lane_fetch`` assertion
  that compares a value with one four pipeline edges back. The pipeline
  clock stops while the engine is idle, and a scratch copy printed
  ``rst_n past 1..4 = 0 0 0 0`` at the failing edge, so the check read
  values from the reset. Those two checks now wait until all four edges
  follow a reset (f2ea028). The job's cycles and results matched the model
  throughout.

On the trial the engine caught 26 of 30 mutants (control 18 of 20), so the
engine's mutant rows left ``signoff/pending``, and the top caught 29 of 30
and 14 of 20.

Review
------

A review of the link after the trial found X1 to X3 (design review, section
Release 1.5), all mended in a2d4176: the port side's two-edge wait now runs
during its own reset, so the ring port opens at the fourth edge after
``ring_rst_n`` rises as the interface says, and the core side flips the
acknowledge one edge after it loads the read value. Run r15, started on
a90ebf9, was stopped in its engine sign-off when the review reported, and
judged nothing. The release run r16 built 8edc94d.

Left
----

- The port side's wait and the first stage of each new synchronizer change
  nothing in a zero-delay bench, so their mutants can survive (the trial
  engine's survivor 5, the top's survivor 28). X1 and X2 were shown only in
  scratch simulations with wire delay and enable skew.
- At a fabric reset the core side still stops at once, between core edges,
  as before this change. The worst effect found by the review is a dropped
  job counted in ``jobs_accepted``.
