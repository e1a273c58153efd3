Ring reset budget of the engine
===============================

The ring reset leaves the top's ``u_ring_reset`` in the west strip, enters
each engine at ``ring_rst_n`` and clears the core side of the engine's ring
handshake (``u_ring_stop.u_handshake.u_dst_remote.stage1`` and ``stage2``).
The top bounds the whole path by one core period (``reset_bound``, 909 ps in
func). The engine's own constraints bounded it by 10 ns from any
``ring_clk`` launch, which left 4 ns after the port's 6 ns input budget. The
engine's layout stages then added a bound of their own, 30 ps after the
port's arrival at SS, so the layout was built against one budget and signed
off, handed over and modelled against another.

Fix
---

The engine's constraints (``constraints/engine_crossings.sdc``) now give the
path its share of the top's bound, and the layout stages add nothing. The
split and its derivation from the r7 layouts are in the plan (Timing): the
top keeps 809 ps to bring the reset to the farthest engine, and the engine
has the other 100 ps from its port. The port's arrival counts from the mean
``ring_clk`` arrival plus its 6 ns budget, so the engine's bound is that sum
plus 100 ps (6,148.0 ps at SS and 6,129.0 ps at FF on this layout). The
bound is read only where the engine is the top level. Flat timing sources
the file under each engine's instance prefix, and there the top's own bound
from ``u_ring_reset.stage2`` takes the whole path. The path from the ring
side's copy of the core reset (``u_src_remote.stage2``), which lies inside
the engine, keeps its ring period.

The engine was rebuilt from synthesis, since synthesis reads the same
constraints, and then the cluster on its views.

Path at the engine level
------------------------

From ``signoff run signoff/engine.toml --only timing --out
build/signoff/s1-engine-timing``, which passed all eight groups, and the
same figures in the whole sign-off that followed. Startpoint ``ring_rst_n``,
endpoint ``u_ring_stop.u_handshake.u_dst_remote.stage1`` (recovery).

.. list-table::
   :header-rows: 1

   * - figure
     - r7 (6e51d75)
     - now
   * - bound in the engine's sign-off
     - 10,000 ps from ``ring_clk``
     - 6,148.0 ps from ``ring_rst_n`` at SS
   * - slack at SS
     - +3,920.9 ps
     - +50.2 ps
   * - slack at FF
     - +3,948.6 ps
     - +71.7 ps
   * - port to clear at SS, flow parasitics
     - 55.7 ps (buffer, AND2)
     - 77.8 ps (buffer, inverter, NOR2)
   * - recovery of the clear at SS
     - -31.6 ps
     - -34.0 ps

The path now at SS, on the flow's parasitics::

    6052.9   input external delay (reference register u_ring_stop.u_node.out_data[4])
    6054.9 ^ ring_rst_n (in)
    6087.1 ^ input_buffer5544/Y (BUFx4_ASAP7_75t_L)
    6102.0 v rebuffer6069/Y (INVx3_ASAP7_75t_L)
    6132.3 ^ _20710_/Y (NOR2x1_ASAP7_75t_SL)
    6132.7 ^ u_ring_stop.u_handshake.u_dst_remote.stage1$_DFF_PN0_/RESETN
    6148.0   max_delay, 6182.0 with the recovery time: slack 49.3

The hand-off constraints (``make views-engine``) carry the bound, 6,148.0 ps
in func and 15,239.0 ps in shift, where the shift bound of 10 ns replaces
the core period. The timing views do not: the router writes its timing
models without path exceptions that name an end point, so their
``ring_rst_n`` check against ``core_clk`` is the clear's plain recovery
(first table entry -115.3 ps at SS and -69.4 ps at FF, against -136.4 ps
and -77.9 ps in r7). The top's own sign-off therefore still times this
path against that recovery, and only flat timing checks the split.

Flat timing
-----------

``make check-flat-timing``, four engines' netlists and parasitics, setup and
hold WNS in ps. r7 is the release's run. The first rebuild had this change
alone, the second all three changes of this branch (this record, the
design repair scope and the setup repair's last step), with the same engine.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - r7
     - first rebuild
     - second rebuild
   * - func, SS
     - +29.1 / +28.9
     - +39.8 / +28.6
     - +39.8 / +28.6
   * - shift, SS
     - +479.6 / +28.9
     - +426.1 / +28.6
     - +426.1 / +28.6
   * - func, FF
     - +350.9 / +10.6
     - +330.2 / +10.4
     - +342.2 / +10.4
   * - shift, FF
     - +686.5 / +10.6
     - +665.2 / +0.1
     - +665.2 / +6.4
   * - verdict
     - PASS
     - PASS
     - PASS

The ring reset path itself, from the clock pin of ``u_ring_reset.stage2`` to
``u_engine3``'s clear, the farthest engine, at SS in func:

.. list-table::
   :header-rows: 1

   * - figure
     - r7
     - first rebuild
     - second rebuild
   * - output of the top's last buffer before the engine
     - 515.1 ps
     - 550.9 ps
     - 538.0 ps
   * - clear
     - 604.4 ps
     - 655.2 ps
     - 650.8 ps
   * - engine's part less the recovery, against its 100 ps
     - 57.7 ps
     - 70.3 ps
     - 78.8 ps
   * - slack against the top's bound
     - +336.2 ps
     - +287.8 ps
     - +292.2 ps

What moved and what was not checked
-----------------------------------

- Synthesis read the new bound too, so the engine's netlist and layout
  changed throughout. Its sign-off setup slack at SS rose from +16.1 to
  +36.0 ps, and its hold at FF from +9.7 to +10.4 ps. The placed density
  rose from 71.9% to 72.0% against the floorplan rule's 72%.
- In the first rebuild, shift hold at FF in flat timing fell from +10.6 to
  +0.1 ps, from ``scan_in[2]`` into ``u_engine0/u_ring_stop.jobs_done[2]``,
  the first flop of the new engine's chain 2. It passes.
- In flat timing the engine's part takes 70 to 79 ps of its 100 ps, against
  44 ps at the engine level, because the top's edge at the port (74 ps of
  slew at SS) is slower than that of the driving cell in the engine's
  constraints (9 ps), and the top's last wire runs on into the engine. r7's
  engine took 58 ps in flat timing against a bound of its own of 30 ps.
- The engine's sign-off fails its ``record`` check, because its exceptions
  and figures moved from those of ``runs/signoff.csv`` (16 exceptions
  against 14, 160 excepted end points against 152, the sum of bounds 32.3 ns
  against 10.9 ns, setup slack +36.0 against +16.1 ps). The figures were not
  recorded on this branch.
- The new engine's views moved the top's placement. In the second rebuild
  the cluster's sign-off failed hold in shift at FF by 0.6 ps, at
  ``u_engine1/scan_in[5]`` from ``scan_in[13]``, which the top's shift hold
  stage had read at +27.9 ps. The diagnosis and the mend are in the run
  record Sign-off after the review fixes.
- The top's constraints were not changed. Its own sign-off still times the
  top's part against the engine views' plain recovery.

Hand-off
--------

The engine's views were written again from the routed engine of commit
d351822, whose engine RTL and constraints are those of this branch. The
three Liberty views came out byte for byte as the layout's own, and
``make views-engine`` then wrote the hand-off SDCs and ran its checks, which
passed. The layout flow was not run again.

The hand-off SDC already carried the bound, as a bare number that the timer
had resolved. Its generator now puts a line above it that gives the split,
and stops if the bound is missing::

    # Ring reset: the engine's 100 ps of the top's 909 ps bound, from the port's arrival (mean ring_clk arrival at SS plus the 6000 ps input budget, 6062.2 ps). The timing views leave it out.
    set_max_delay -ignore_clock_latency\
        -from [get_ports {ring_rst_n}]\
    ...
               [get_cells {u_ring_stop.u_handshake.u_dst_remote.stage2$_DFF_PN0_}]] 6162.235413

The Liberty views have no recovery or removal arc on ``ring_rst_n``. The
router's timing model writes the clears' recovery as ``setup_rising`` and
``hold_rising`` against ``core_clk``. Its log notes that path exceptions
naming an end point are dropped, which takes both the bound and the false
hold path. The first table entries:

.. list-table::
   :header-rows: 1

   * - arc on ``ring_rst_n``
     - SS
     - FF
   * - setup against ``core_clk``
     - -113.2 ps
     - -63.9 ps
   * - hold against ``core_clk``
     - 165.2 ps
     - 93.8 ps
   * - setup against ``ring_clk``
     - 607.4 ps
     - 284.5 ps

Two checks were added to the hand-off. The SDC check fails a mode whose
SDC has no max-delay bound from ``ring_rst_n`` to ``core_clk``, and the
view check compares the pin's arc with flat timing of the engine, rebuilt
from the bounded path::

    handoff_sdc: PASS wfa_engine func: ... ring_rst_n to core_clk bounded at 6162.2 ps
    handoff_sdc: PASS wfa_engine shift: ... ring_rst_n to core_clk bounded at 15253.2 ps
    view_timing: ok   wfa_engine SS ring_rst_n setup: flat -113.2 ps, view -113.2 ps, +0.0 ps
    view_timing: ok   wfa_engine SS ring_rst_n bound: flat 6150.9 ps, left out of the view, checked in the hand-off SDC

Each was seen to fail once, on a copy of the func hand-off SDC without the
bound (``has no max-delay bound from ring_rst_n to core_clk``) and on the SS
views SDC sourcing a copy of the engine's crossing constraints without it
(``flat timing has no bound from it to core_clk``). Neither bad input is
committed.

The engine's sign-off timing of the same layout (``signoff run
signoff/engine.toml --only timing``, PARTIAL as only timing ran) bounded the
path at 6,162.9 ps at SS and 6,138.6 ps at FF, with +39.6 ps and +63.4 ps of
slack. The same path timed alone by the engine and by its SS view, under
the top's form of bound (909 ps from the port into ``core_clk``, ignoring
clock latency), gave:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - slack, flat engine
     - 857.6 ps
     - 877.3 ps
   * - slack, view
     - 1,022.2 ps
     - 972.9 ps
   * - ``core_clk`` latency at the clear, flat
     - 164.6 ps
     - 95.6 ps
   * - slack, view, bound 744.4 ps through the pin
     - 857.6 ps
     - 808.3 ps

The view is looser by exactly the engine's insertion delay at the clear,
which its arc has subtracted and the top's ``-ignore_clock_latency`` cannot
give back. The integration notes (Engine budgets) give the integrator the
tighter bound. These two sessions were run by hand and are not part of a
check.

Not done or not checked:

- The bound in the hand-off SDC (6,162.2 ps) is 0.7 ps below that of the
  engine's sign-off at SS. The view check's own flat session resolves it to
  6,150.9 ps, 12 ps lower. The difference lies in the mean ``ring_clk``
  arrival, which each session measures over its own registers, and was not
  traced further.
- The cluster was neither rebuilt nor timed flat on this layout, so there is
  no figure here for the path from ``u_ring_reset.stage2``. The cluster's
  constraints still bound it by the plain 909 ps against the view's arc.
- Nothing checks the top's 809 ps at the engine's port.
