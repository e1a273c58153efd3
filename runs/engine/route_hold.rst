Engine hold as routed, and the set-1 stream paths
=================================================

Run r10 left the engine two figures below release 1.1 (r7): hold at FF
+7.0 ps against +9.7 ps, and flat setup at SS +24.6 ps against +29.1 ps.

Hold at FF
----------

The worst paths were ring-domain ports into the ring node::

  scan_in[7]       -> u_ring_stop.u_node.second_local/SI   +7.0 ps (sign-off)
  ring_in_data[5]  -> u_ring_stop.u_node.req_data[5]/D      +8.5 ps

The repair on the global routes keeps 10 ps of hold. On the global routes
the ``scan_in[7]`` net read 5.5 fF and its path +12.5 ps, as extracted
3.0 fF and +7.3 ps: the estimate prices the short port wire high, which
makes the port path slower than it is. A larger margin for every path on
the global routes would pad hundreds of paths that extraction does not
touch, so the last misses are mended on the routed database instead, in a
stage of its own (``flow/engine/route_hold.tcl``, ``route_hold.odb``).
It extracts the routed layout, gives every register input under 11 ps of
hold at FF one BUFx2 in front of its pin (9 to 13 ps), keeps inputs with
under 100 ps of setup out, and routes the split nets again. The report
``build/engine/reports/route_hold.rpt`` lists each input with its slacks.

The flow's route report read the routed database before this stage, so it
now reads the final database.

Flat setup at SS
----------------

Since the second stream register set, flat timing's worst setup path is
inside the engine, from ``u_ctrl.end_word[3]`` through 25 levels, five of them
full adders, into ``g_lane[1].u_lane.u_fetch``'s
``stream_left`` and ``stream1_left``. The engine's repair keeps 5 ps of
setup on the global routes, where those paths read +17.8 ps, and was
never asked to work on them. We tried two ways:

- A setup margin of 25 ps on every path: +30.8 ps as routed, for 195 more
  setup repair cells (rebuffer and remap, 952 to 1,147).
- A bound 20 ps under the period on those paths alone, read only in the
  global-route stage (``set_max_delay 889`` from ``end_word`` to the
  stream counts): +31.3 ps as routed for 17 more cells. Kept.

Trials
------

Both trials rebuilt the engine from r10's tree database (``cts.odb``) in a
separate tree. Figures are the flow's (``route_wns.rpt``, func mode).

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - margin 25 ps, routed hold stage
     - bound on the stream paths, routed hold stage (kept)
   * - setup at SS
     - +23.9 (sign-off +30.9)
     - +30.8
     - +31.3
   * - hold at FF
     - +7.3 (sign-off +7.0)
     - +11.1
     - +11.1
   * - inputs buffered as routed
     - none
     - 14
     - 11
   * - setup repair cells (rebuffer, remap)
     - 952
     - 1,147
     - 969
   * - hold cells of the repairs
     - 345
     - 361
     - 353

The first run of the routed hold stage on r10's own routed database
buffered 13 inputs; the route report then still read the old database
(+7.2 ps), which is how its reading was found. With the kept change, flat
timing of the trial top gave func SS setup +35.4 ps and func FF hold
+11.1 ps. The engine's Liberty view at SS still gives ``ring_in_valid``
11.2 ps more setup than flat timing (``make views`` fails on it, as in
r10). Sign-off was not run on the trials.
