=================
Integration notes
=================

The cluster is handed to chip integration as one hard block,
``dungun_cluster``, with the four ``wfa_engine`` partitions and the analog
team's PLL inside it. These notes give its outline and pins, the budgets it
was timed against, its supplies and what the chip must provide, followed by
the figures we assumed for the PLL and the views that we deliver.

Every figure measured on the layout comes from the clean sign-off run r7 of
release 1.1, whose ``make views`` wrote and checked the views from the final
databases. The outline, placement and pins were read from r7's routed DEF.


Outline and pins
================

The outline is 445.504 x 237.6 um, with its origin at the south-west corner
(LEF ``SIZE`` and DEF ``DIEAREA``). Its derivation is in the
specification, Dungun-WFA cluster, section Cluster outline. Signals are
routed on M2 to M7 with pin access on M1, and M8 and M9 carry the power grid
alone, so the abstract obstructs M1 to M9 over the whole outline.

.. list-table:: Placement inside the outline, run r7
   :header-rows: 1
   :widths: 30 70

   * - item
     - position, um
   * - ``u_engine0`` to ``u_engine3``
     - x = 44.928, 144.72, 244.512 and 344.304, y = 118.8, orientation N,
       each 90.126 x 117.72
   * - ``u_pll`` abstract
     - (2.16, 2.16) to (42.16, 42.16), its 30 um body 5 um inside that
   * - ``ring_top`` and ``clock_ctrl``
     - west strip above the PLL

Signal pins are 24 x 84 nm, on M5 along the south edge and on M4 along the
west and east edges. Positions are the pin centres along the edge, from
r7's routed DEF. They follow from ``flow/cluster/pins.tcl``, which
gives each interface a region of its edge and lets the pin placer order the
pins inside it, so a later layout can move them within their region.

.. list-table:: Pins by interface, run r7
   :header-rows: 1
   :widths: 30 8 10 30 22

   * - interface
     - pins
     - edge
     - position, um
     - region in ``pins.tcl``
   * - ``ref_clk``
     - 1
     - south
     - x = 42.684
     - 0.5 to 2.5 um east of the PLL
   * - job port (``job_valid``, ``job_data``, ``job_ready``)
     - 258
     - south
     - x = 234.972 to 296.892
     - middle 240 um of the edge
   * - result port (``res_valid``, ``res_data``, ``res_ready``)
     - 66
     - south
     - x = 174.3 to 194.076
     - middle 240 um of the edge
   * - ``fabric_clk``, ``fabric_rst_n``
     - 2
     - south
     - x = 213.084, 198.012
     - middle 240 um of the edge
   * - ``core_rst_n``, ``scan_en``, ``test_mode``
     - 3
     - south
     - x = 45.18, 90.204, 388.284
     - east of the PLL
   * - scan chains 32 to 39 (top)
     - 16
     - south
     - x = 45.276 to 442.428
     - east of the PLL
   * - scan chains 8i to 8i+7 (engine i)
     - 16 each
     - south
     - x = 78.684 to 100.956 for engine 0, to x = 378.108 to 400.38 for
       engine 3
     - under the channel between the engine's backtrace macros
   * - ring in (``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data``)
     - 19
     - west
     - y = 72.348 to 120.828
     - 3 um above the PLL to 3 um below the north edge
   * - ring out (``ring_out_valid``, ``ring_out_data``)
     - 17
     - east
     - y = 120.828 to 124.764
     - 3 um from either corner

The north edge has no pins. The supply pins are described under Power.


Clocks, resets and test
=======================

Chip integration must provide the clocks below. They are asynchronous to
each other in ``func``, and every crossing inside the cluster is
synchronized, so no phase relation is needed.

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - port
     - ``func``
     - ``shift``
     - notes
   * - ``ref_clk``
     - 100 MHz
     - 100 MHz
     - PLL reference, and the core clock in ``shift`` and until lock
   * - ``fabric_clk``
     - 1.0 GHz
     - 100 MHz
     - job and result ports
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - register ring

The core clock of 1.1 GHz is made by the PLL from ``ref_clk`` (mult 11) and
never leaves the cluster.

Resets
------

``core_rst_n``, ``fabric_rst_n`` and ``ring_rst_n`` are active low. Each is
asserted asynchronously and released through a two-flop synchronizer of its
own clock. The flops take their reset synchronously, so the clocks must run
while a reset is asserted. Any assertion of a reset acts in full, because its
synchronizer clears at once and holds the reset for at least two edges of its
clock after the release. The only lower limit on its length is the minimum
pulse width of the synchronizer flop's clear (``RESETN`` of
``DFFASRHQNx1_ASAP7_75t_L``), which the kit's Liberty gives as at most 33.0 ps
at SS for transitions up to 20 ps and about the transition time itself for
slower edges.

- At power-on, all three resets are asserted together with every clock
  running. ``core_rst_n`` and ``ring_rst_n`` must overlap, because only
  then are ``clock_ctrl`` and the PLL registers reset. The testbench holds
  them for 95 ns and releases ``ring_rst_n``, ``fabric_rst_n`` and
  ``core_rst_n`` in that order, a few ns apart. No other order or length has
  been simulated.
- The host then starts the PLL over the ring by writing 0 to PLL control in
  ``ring_top``. The core stays in reset until the PLL has locked and the core
  clock has moved to it, so the job port opens only after that.
- Later, ``fabric_rst_n`` and ``ring_rst_n`` can each be asserted alone,
  and ``core_rst_n`` only together with ``fabric_rst_n``. The effect of each
  reset on jobs, results and the ring is given in Dungun-WFA cluster, section
  Resets, and at the ports in Dungun-WFA ports and registers, section Resets
  at the ports.
- The host must know of every core reset, since nothing at the fabric ports
  tells a port closed by one from back-pressure. PLL control is therefore
  written only while both fabric ports are idle, whoever writes it, and a
  loss of lock is a fault after which all three resets are asserted before
  the cluster is used again.

Test
----

``test_mode`` and ``scan_en`` are held at 0 in ``func``. For scan shift
both are held at 1, every clock runs at 100 MHz from the tester, and the
three resets are held released (high) while the chains shift. ``test_mode``
moves the core clock onto ``ref_clk``. The cluster has 40 chains of
23,432 flops in all (stitched chain lists of run r7), each on one clock.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 30 20 20

   * - chains
     - clock in ``func``
     - shift clock
     - flops a chain
   * - 8i to 8i+6 (engine i)
     - core clock
     - ``ref_clk``
     - 594, and 593 for 8i+1 and 8i+5
   * - 8i+7 (engine i)
     - ``ring_clk``
     - ``ring_clk``
     - 100
   * - 32 to 35
     - core clock
     - ``ref_clk``
     - 1,082
   * - 36, 39
     - ``fabric_clk``
     - ``fabric_clk``
     - 978
   * - 37
     - ``ring_clk``
     - ``ring_clk``
     - 113
   * - 38
     - ``ref_clk``
     - ``ref_clk``
     - 11

Every chain inverts once for each flop, as ASAP7's scan flops have only an
inverted output. ``scripts/scan_shift.py`` flushes every chain in
simulation.


Port budgets
============

These are the budgets in ``constraints/cluster_func.sdc`` and
``constraints/cluster_shift.sdc``, which the hand-off SDC carries. Each
figure is the delay outside the cluster, as a maximum, with a minimum of 0.
It is measured from the mean clock arrival at the domain's registers inside
the cluster (a ``-reference_pin`` in the hand-off SDC). Every input is
driven by a ``BUFx2_ASAP7_75t_L`` and every output loaded with 10 fF.

.. list-table:: ``func``
   :header-rows: 1
   :widths: 40 18 14 14 14

   * - ports
     - clock
     - period, ps
     - outside, ps
     - share
   * - ``job_valid``, ``job_data``, ``job_ready``
     - ``fabric_clk``
     - 1,000
     - 450
     - 45%
   * - ``res_valid``, ``res_data``, ``res_ready``
     - ``fabric_clk``
     - 1,000
     - 400
     - 40%
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 10,000
     - 4,000
     - 40%
   * - scan chains 36, 39
     - ``fabric_clk``
     - 1,000
     - 300
     - 30%
   * - scan chains 8i to 8i+6, 32 to 35
     - core clock
     - 909
     - 273
     - 30%
   * - scan chains 8i+7, 37
     - ``ring_clk``
     - 10,000
     - 6,000
     - 60%
   * - scan chain 38
     - ``ref_clk``
     - 10,000
     - 6,000
     - 60%

The three resets are bounded at 5 ns from their port, with no hold check,
because their release passes the synchronizers. ``scan_en`` and
``test_mode`` are held at 0. The scan ports carry no data in ``func``.

.. list-table:: ``shift``
   :header-rows: 1
   :widths: 52 18 15 15

   * - ports
     - clock
     - period, ps
     - outside, ps
   * - fabric ports, scan chains 36 and 39
     - ``fabric_clk``
     - 10,000
     - 6,000
   * - ring ports, scan chains 8i+7 and 37
     - ``ring_clk``
     - 10,000
     - 6,000
   * - scan chains 8i to 8i+6, 32 to 35 and 38
     - ``ref_clk``
     - 10,000
     - 6,000

In ``shift`` the resets are held at 1 and ``scan_en`` and ``test_mode`` at
1. The setup uncertainty is 30 ps and the hold uncertainty 10 ps on every
clock in both modes.


Power
=====

The supplies are VDD (0.7 V typical), VSS and VDDA (0.7 V). VDDA feeds the
PLL alone and is never joined to VDD. VSS is shared by the core and the PLL.

.. list-table:: Supply pins, run r7
   :header-rows: 1
   :widths: 12 88

   * - pin
     - shapes
   * - VDD
     - 44 M9 straps, 1.6 um wide, at x = 7.16 um and every 10 um to 437.16,
       running from y = 2.151 to 236.529 (from y = 43.16 over the PLL)
   * - VSS
     - as VDD, 5 um further east, at x = 12.16 to 442.16
   * - VDDA
     - two M9 straps, 1.6 um wide, at x = 17.16 and 37.16 um, from
       y = 13.16 to 31.16, over the PLL

Bump plan
---------

The bump plan is our assumption, for chip integration to confirm. It is
written by ``flow/scripts/cluster_bumps.py`` onto the M9 straps.

.. list-table:: Bumps, run r7 (``build/cluster/bumps.toml``)
   :header-rows: 1
   :widths: 14 14 72

   * - rail
     - bumps
     - placement
   * - VSS
     - 65
     - 16 um pads on a 40 um lattice, x = 17.16 to 417.16 um and y = 20 to
       220 um, less the VDDA bump at (17.16, 20)
   * - VDD
     - 50
     - 16 um pads on its own 40 um lattice, x = 42.16 to 402.16 um and
       y = 40 to 200 um, offset by 25 um in x and 20 um in y from VSS
   * - VDDA
     - 2
     - 16 um pads at (17.16, 20) and (37.16, 20) um, over the PLL

The IR check takes the strap area under each pad as its source.

IR drop
-------

Static drop on VDD and VSS is limited to 3% from the bumps to the cells. The
cluster takes 2.25% of it, from its bumps to the engines' pins, and each
engine 0.75% inside. The chip's own share, from the package to the bumps,
is not part of this budget. VDDA is held to 2% (14 mV at 3 mA), so the
path from the VDDA bumps to the PLL's pins may have at most 4.7 ohm.

.. list-table:: Static drop, run r7
   :header-rows: 1
   :widths: 20 20 60

   * - net
     - limit
     - measured
   * - VDD
     - 2.25%
     - 2.14%
   * - VSS
     - 2.25%
     - 1.63%
   * - VDDA
     - 2%
     - 0.11%

The memories' power rests on their typical-only views, so these are
estimates. Each memory is taken at the specification's power (2 mW for a
register file, 6 mW for a backtrace SRAM, 208 mW of macros in the cluster).


PLL
===

We have no views of the PLL, only its datasheet figures, so the abstract,
the timing view and the stub (``views/pll/``) are written from them. The
table lists every figure those views rest on, whether it comes from the
datasheet or is our assumption, and what a change would mean for the
design. We need the analog team to confirm each row.

.. list-table:: Figures the PLL views rest on
   :header-rows: 1
   :widths: 20 30 12 38

   * - item
     - figure
     - source
     - effect of a change
   * - body
     - 30 x 30 um
     - datasheet
     - A larger body grows the abstract and the 45 um west strip, which
       moves the engine row east and widens the cluster.
   * - pin side
     - signal pins on the north side
     - datasheet
     - Another side needs a new abstract. The south side faces the die edge
       and could not be reached.
   * - keep-out
     - 5 um around the body, no cells and no signal routing on M1 to M7
     - datasheet
     - A wider keep-out grows the abstract as the body does. A keep-out on
       M8 or M9 would collide with our supply straps over the PLL.
   * - analog supply
     - VDDA 0.7 V, 3 mA, on its own bumps, never joined to VDD
     - datasheet
     - The IR check and the 4.7 ohm limit rest on 3 mA. A higher current
       lowers that limit in proportion, and a supply joined to VDD would
       remove the VDDA bumps and straps.
   * - reference pin
     - ``ref_clk``, 2 fF
     - datasheet
     - Loads the ``ref_clk`` port's net. A few fF more changes little at
       100 MHz.
   * - configuration
     - ``mult`` and ``trim`` change only while ``reset`` is 1, and are
       static while the PLL runs
     - datasheet
     - The bounds and false paths on ``mult``, ``trim`` and ``reset`` rest
       on it, with the ring interlock that refuses writes while the PLL
       runs. Pins that must also settle before ``reset`` falls, or be timed
       to a clock, would need arcs and a new interlock.
   * - lock
     - asynchronous to every clock
     - datasheet
     - ``lock`` goes only into a two-flop synchronizer on ``ref_clk``. A
       lock that glitches would need a filter there.
   * - pin order and positions
     - ``ref_clk``, ``reset``, ``mult[0]`` to ``mult[5]``, ``trim[0]`` to
       ``trim[3]``, ``lock``, ``clk_out``, at x = 6.0 um of the abstract and
       every 2.016 um after it
     - assumption
     - Another order or pitch needs a new abstract and a new route of the
       short nets above the PLL. The floorplan is unchanged.
   * - leads through the keep-out
     - one lead a pin, on M5, 24 nm wide, from the body's north edge
       (y = 35 um) to the abstract's edge (y = 40 um)
     - assumption
     - Without leads the top cannot reach a pin on the body, since it has
       no signal layer above M7. Leads on another layer need a new abstract
       and via stacks at its edge.
   * - abstract outline
     - 40 x 40 um, the body with its keep-out drawn as an obstruction on M1
       to M7
     - assumption
     - A 30 x 30 um LEF from the analog team would need our own 5 um halo
       and routing blockage, and ``scripts/keepout.py`` a new outline.
   * - pin loads
     - ``reset``, ``mult`` and ``trim`` 1 fF each, ``clk_out`` and ``lock``
       at most 20 fF, no timing arcs
     - assumption
     - Larger loads slow the configuration nets, which have a 10 ns bound.
   * - ground
     - VSS shared with the core, reached on M8 stripes over the body
     - assumption
     - A separate analog ground needs its own bumps, straps and pin.
   * - supply pins
     - VDDA on M8 at y = 11, 19 and 27 um, VSS on M8 at y = 7, 15, 23 and
       31 um, 2 um wide, x = 5 to 35 um of the abstract
     - assumption
     - Other layers or positions need new vias from our M9 straps.
   * - bump positions
     - two VDDA bumps at (17.16, 20) and (37.16, 20) um of the cluster
     - assumption
     - Bumps moved away from the PLL lengthen the VDDA path and eat into
       the 4.7 ohm.
   * - output clock
     - ``clk_out`` has no slew in the view, so ``core_clk`` starts ideal at
       the pin
     - assumption
     - A slow edge adds delay in the clock mux and the tree's first
       buffers, which the latency and skew figures do not include.
   * - jitter split
     - 12 ps of PLL jitter inside the 30 ps setup uncertainty, none in the
       10 ps hold uncertainty
     - assumption
     - More jitter takes the difference from every core path's setup
       slack, of which the least was +29.1 ps in flat timing at SS in run
       r7.
   * - lock timing in the testbench
     - ``lock`` rises at the 17th ``ref_clk`` edge after ``reset`` falls
       (170 ns), and the output then runs at ``ref_clk`` x ``mult``
       (1.1 GHz at mult 11).
       ``reset`` drops ``lock`` and stops the output at once, and mult 0
       never locks.
     - assumption
     - A longer lock only delays bring-up. An output that runs or glitches
       before ``lock`` reaches the mux's PLL-side synchronizers, which the
       testbench does not cover.

Power-on values of ``reset`` (1), ``mult`` (11) and ``trim`` (8) are our
choice and are driven by the cluster.

.. list-table:: PLL pins in the cluster
   :header-rows: 1
   :widths: 20 10 70

   * - pin
     - dir
     - use in the cluster
   * - ``ref_clk``
     - in
     - from the ``ref_clk`` port beside the PLL on the south edge
   * - ``reset``
     - in
     - from ``clock_ctrl``, 1 holds the PLL in reset
   * - ``mult[5:0]``
     - in
     - from ``ring_top`` register 0x02
   * - ``trim[3:0]``
     - in
     - from ``ring_top`` register 0x03
   * - ``clk_out``
     - out
     - to the glitch-free core clock mux in ``clock_ctrl``
   * - ``lock``
     - out
     - to a two-flop synchronizer on ``ref_clk``
   * - VDDA
     - supply
     - the two VDDA bumps over the PLL
   * - VSS
     - ground
     - the core VSS grid

Abstract
--------

A wire to a pin on the body would cross the keep-out, and the top has no
signal layer above M7. Our LEF abstract is therefore 40 x 40 um. It holds
the body, and around it the keep-out drawn as an obstruction on M1 to M7.
The signal pins are carried out to the outer north edge by the macro's own
leads, so the top connects at the edge. Its wires enter the abstract only
where they land on a lead's own pin shape. We need the analog team to
confirm that the macro provides these leads, or to tell us the pin
positions on the body.

Timing view and stub
--------------------

The Liberty view gives ``ref_clk`` its 2 fF and has no timing arcs on
``lock``, ``mult``, ``trim`` or ``reset``. ``clk_out`` is defined in the
constraints as the source of ``core_clk``. The stub has the pins only, and a
behavioural model in the testbench multiplies ``ref_clk`` by ``mult``, raises
``lock`` after a set number of reference cycles, and drops it in reset.

The configuration inputs get a false path. This is valid because the ring
node refuses writes to ``mult`` and ``trim`` while the PLL is out of reset,
so they change only while the PLL is held in reset, as the datasheet
requires. The testbench asserts this in every run. ``lock`` is taken only by
its synchronizer.


Engine budgets
==============

The engine is timed in context by a flat run of the cluster, and alone
against these budgets, which are set in ``signoff/engine.toml``. Every
functional engine port is registered on both sides, so 60% of each period is
given to the top, for inputs and for outputs, and 40% to the engine, which
holds a flop and its buffer. Every port is driven by a ``BUFx2_ASAP7_75t_L``
and loaded with 10 fF, and the minimum external delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 18 18

   * - ports
     - mode
     - period
     - outside
     - inside
   * - ``ring_*`` (``ring_in_*``, ``ring_out_*``, ``ring_rst_n``)
     - ``func``
     - 10 ns
     - 6 ns
     - 4 ns
   * - every other port (load, origin, done, ``bt_free``, ``core_rst_n``,
       scan)
     - ``func``
     - 0.909 ns
     - 545 ps
     - 364 ps
   * - every port
     - ``shift``
     - 10 ns
     - 6 ns
     - 4 ns

``scan_en`` and ``test_mode`` are held constant in each mode. The setup
uncertainty of 30 ps comes out of the inside share. The engine's reset
inputs are already synchronized and are used synchronously, so they carry
ordinary budgets, and the engine's reset buffer tree has to fit its 40%.

Against these budgets the engine alone has +16.1 ps of setup at SS and
+9.7 ps of hold at FF in run r7. Timed flat inside the cluster, with the four
engines' netlists and parasitics, the whole cluster has +29.1 ps of setup at
SS in ``func`` and +10.6 ps of hold at FF in both modes (``make
check-flat-timing``, same run), so the engine's budgets hold in context. The
worst path of each mode is listed in Clean sign-off of release 1.1, section
Worst paths. The ring inputs' budgets are referenced to the ring clock at an
engine register in flat timing and at a top register in the cluster's own
timing, which are clocked apart, so the cluster's hold ECO gives the top's
paths from those inputs 25 ps at FF.

Ring reset into the engine
--------------------------

Each engine's ``ring_rst_n`` is driven by the top's ``u_ring_reset`` and
clears the core side's reset synchronizer in the engine
(``u_ring_stop.u_handshake.u_reset.u_port_reset``). Into the core side it is not
timed by the ring budget above but by a bound of its own. The top bounds the
whole path, from the clock pin of ``u_ring_reset.stage2`` to the clears, by
one core period (909 ps in ``func``, 10 ns in ``shift``). The top keeps
809 ps of it to reach the farthest engine's port, and the engine has the
rest from its port, 100 ps in ``func`` and 9,191 ps in ``shift``. The split
is derived in the plan, section Timing.

The SDC bounds below were measured on the routed engine of release 1.5
(run r16) with ``make views-engine``, and the engine's slacks come from its
sign-off timing on the same layout. The Liberty table entries are those of
release 1.4's engine (run r14), and were not read again on r16.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - what it gives on ``ring_rst_n``
   * - SDC
     - A ``set_max_delay -ignore_clock_latency`` from the port to the
       clears, at the port's arrival plus the engine's share, with a
       comment line above it that gives the split. The port's arrival is
       the mean ``ring_clk`` arrival at SS plus the 6 ns input budget, so
       the bound is 6,161.1 ps in ``func`` and 15,252.1 ps in ``shift``.
       Hold is a false path, because the release passes the synchronizer.
   * - Liberty
     - No bound and no recovery or removal arc. The clears' recovery check
       is written as a ``setup_rising`` and a ``hold_rising`` arc against
       ``core_clk``, with the engine's path from the port and its own
       ``core_clk`` insertion delay folded in. The first table entries are
       -144.2 ps setup and 201.8 ps hold at SS, and -94.5 ps and 130.4 ps
       at FF. The pin also has setup and hold arcs against ``ring_clk``
       (setup 528.8 ps at SS), which the ring budget covers.

The engine's own sign-off times the bound from the port, with +62.1 ps of
slack at SS and +74.9 ps at FF in ``func``. The hand-off check confirms that
both hand-off SDCs carry the bound and that the Liberty arc against
``core_clk`` agrees with flat timing of the engine within 0.1 ps at every
corner.

At the top, the top's own bound from ``u_ring_reset.stage2`` into
``core_clk`` ends on the view's setup arc. ``-ignore_clock_latency`` removes
only the top's latency, and the arc has the engine's insertion delay already
subtracted, so that check is looser than flat timing by that delay. On the
engine of run r16 alone, with the top's form of bound (909 ps from the port),
the view gave 1,043.2 ps of slack at SS against 880.9 ps flat, and 991.3 ps
at FF against 889.1 ps (``make ring-reset-bound`` on r16's hand-off views).
An integrator who times the top against the views should therefore give the
paths through each engine's ``ring_rst_n`` the bound less the engine's
insertion delay at SS (162.2 ps), for example::

    set_max_delay -ignore_clock_latency -from [get_cells u_ring_reset.stage2*] \
        -through [get_pins u_engine*/ring_rst_n] -to [get_clocks core_clk*] 746.8

On the engine alone this form gave the flat slack at SS within 0.1 ps and
60.0 ps less than flat at FF. It was tried there with the port as the startpoint,
and not in the cluster's constraints, which still give these paths the plain
909 ps. The view's hold arc must be removed as the top already does, by the
false hold path from ``u_ring_reset.stage2`` into ``core_clk``. The top's
809 ps at the port is not checked by either view.

In flat timing (``make check-flat-timing``) each engine's netlist and SPEF
are linked under the cluster, and the engine's crossing constraints are read
under each instance's prefix, where they leave out the bound from
``ring_rst_n``. The top's bound from ``u_ring_reset.stage2`` into
``core_clk`` (909 ps in ``func``, 10 ns in ``shift``) then times the whole
path, from the clock pin of ``u_ring_reset.stage2`` to the ``RESETN`` pins
of ``u_engineN/u_ring_stop.u_handshake.u_reset.u_port_reset.stage1`` and
``stage2`` with their recovery. The split is not checked there either.
In r14 the worst of these paths had +315.8 ps of slack at SS and +582.2 ps
at FF in ``func`` (``u_engine3``). The figures of earlier layouts are in the
run record Ring reset budget of the engine.


Views delivered
===============

``make views`` writes one folder for each level, ``build/handoff/engine/``
and ``build/handoff/cluster/``, from the final databases. ``make signoff``
runs it after the sign-off. It never restarts the layout, since it follows
the final files by their checksums.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - view
     - file
     - notes
   * - GDS
     - ``TOP.gds``
     - copy of the final GDS that sign-off judged, with the engines merged
       into the cluster's and the memories and PLL left as empty cells
   * - LEF
     - ``TOP.lef``
     - abstract with the pins, the supply pins and an obstruction over the
       outline on every metal the level routes (M1 to M6 in the engine, M1
       to M9 in the cluster)
   * - Liberty
     - ``TOP_SS.lib``, ``TOP_TT.lib``, ``TOP_FF.lib``
     - one per corner, each written in a session with that corner alone
       loaded, from the ``func`` constraints without ``set_driving_cell``
   * - netlist
     - ``TOP.v``, ``TOP_physical.v``
     - without physical cells, and with taps, fill and supply connections
   * - SPEF
     - ``TOP_SS.spef``, ``TOP_TT.spef``, ``TOP_FF.spef``
     - extracted from the final DEF by OpenROAD, with the kit's rules and
       via resistances, as sign-off extracts them. The kit has one set of
       rules, so the three hold the same values. In run r7 sign-off read
       44.91 pF of wire capacitance from each of the cluster's three files.
   * - SDC
     - ``TOP_func.sdc``, ``TOP_shift.sdc``
     - each mode's constraints as the timer resolved them, plain SDC that
       needs no helper and no variable

The engine's LEF and Liberty are the views that the cluster was built and
signed off with. The timing views are written without driving cells,
because the top counts its own drivers and would otherwise count them twice.
With several corners loaded in one session, the fast view took the slow
clock-to-output and hid hold misses at the top, which is why each corner is
written alone. The views' arcs are nominal and their checks derated, so the
top must apply its own cell derates (0.95 early, 1.05 late) to them. The
cluster's Liberty has ``pg_pin`` groups for VDD, VSS and VDDA. The timing
model gives every supply the corner's voltage, so the views session sets
VDDA back to 0.7 V.

Each view is checked against its database within ``make views``, as given
in Project checks, section Hand-off views. In run r7 every check passed. The
Liberty views agreed with flat timing of the routed netlists within the
figures below, over the setup or the late and early clock-to-output of six
named port registers at each level. The largest difference in the cluster is
the late clock-to-output of ``job_ready`` at TT, 356.1 ps in the view against
355.5 ps flat.

.. list-table:: Liberty against flat timing, largest difference, run r7
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - SS
     - TT
     - FF
   * - ``wfa_engine``
     - 1.2 ps
     - 0.8 ps
     - 0.7 ps
   * - ``dungun_cluster``
     - 0.5 ps
     - 0.6 ps
     - 0.4 ps

The SRAM macros have typical views only, so the macro timing inside the
Liberty views is an estimate, taken with a 10% derate. Figures that rest on
the PLL abstract are estimates until the analog team confirms it.
