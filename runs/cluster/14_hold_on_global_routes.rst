Top's hold repaired on the global routes
========================================

Run r10 put 3,166 hold cells in the top against 2,381 in release 1.1 (r7),
although the top's netlist and flow were unchanged. The cell table gave
1,063 of them to functional paths (398 in r7), and 251 chains started at
the ``collect`` registers of ``g_store[1].u_bt_writer``. Each sat between a
``collect`` register's QN and the inverter that drives both the next
``collect`` register and ``wd_in`` of the store's two backtrace macros.

Cause
-----

We timed r10's databases stage by stage. On the tree stage's placement
estimates, ``g_store[1]``'s macros were clocked after their write-data
registers at FF, not ahead of them as planned::

  collect[245] CLK 306.1 ps, u_lower.u_macro clk 354.0 ps (FF, estimate)
  collect[245] -> u_lower.u_macro wd_in[245]   -7.8 ps   (hold, FF)
  collect[245] -> u_upper.u_macro wd_in[245]   -3.1 ps

The macro hangs on ``clkbuf_leaf_2_core_clk`` and its clock buffer showed
87.5 ps, most of it the estimated wire from that leaf. As routed, the same
macros arrive 40 to 50 ps ahead of the ``collect`` registers
(250.2 / 301.3 ps against 290.1 / 351.1 ps, early / late at FF), and the
path through the hold cell kept 52.5 ps of hold. The hold repair after the
tree (margin 15 ps) had buffered about 250 paths that no routed path needed.
Which macros the estimate misplaces depends on the tree net each macro is
hung on, which is why r7 and r10 differ.

Change
------

- The repair after the tree repairs setup only. Hold is repaired once, on
  the global routes (margin 10 ps), where the macro clocks read as routed.
- The routed ECO's fast-path target rose from 10 to 14 ps, so that the top
  keeps release 1.1's hold margin at FF. Inputs just above the target lose
  up to 1 ps when the split nets are routed again.

Trials
------

The trials rebuilt the top in a separate tree from r10's synthesis
netlist, on the engine views of the engine trial in the run record
Engine hold as routed. Figures are the flow's (route_wns.rpt and the
final netlist), func mode.

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (sign-off)
     - no hold repair after the tree, target 10 ps
     - target 13 ps
     - target 14 ps (kept)
   * - hold cells after the tree, on the global routes
     - 1,484, 1,187
     - 3, 1,270
     - 3, 1,270
     - 3, 1,270
   * - routed ECO buffers (ring ports and fast paths)
     - 38
     - 55
     - 116
     - 532
   * - worst hold at FF, any clock
     - +12.3 (+12.8 flow)
     - +10.4
     - +11.9
     - +13.8
   * - worst setup at SS, core_clk_pll
     - +81.0 (+68.8 flow)
     - +103.6
     - not read
     - +103.3

A target of 15 ps put 800 buffers in, and 14.5 ps 701: about 600 register
inputs lie between 13 and 15 ps after the repair on the global routes.

What got worse
--------------

Setup repair buffers rose from 1,629 to 2,187. With no hold repair in
the tree stage its setup repair was taken back in full (``job_ready``,
-44 ps against the placement stages' tightened reset bound), and the
repair on the global routes then met the reset paths to ``job_ready`` and
``res_valid`` (-13.8 ps) and a dispatcher clock-gate enable (-22.5 ps)
with 612 buffers. Most of them hang on the top's synthesized logic. We did
not find a setting that keeps both counts low and did not try one.

Flat timing on the trial layout (``make check-flat-timing``) passed in
both modes: func SS setup +35.4 ps, func FF hold +11.1 ps, shift FF hold
+11.7 ps. Sign-off was not run on the trial; the release run gives the
signed figures.
