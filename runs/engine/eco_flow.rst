Engine ECO flow: a functional change on the released routed engine
===================================================================

Release 1.2 carries a functional change into release 1.1's routed engine
without rebuilding it. The released RTL and flow stay as they are, so make
still rebuilds the released database, and the change stands as a patch in
``eco/`` that ``make eco-source`` applies to a copy in ``build/eco/src``. The
ECO flow then works from that copy and the released database alone. Its
outputs carry the names of ``build/engine`` under ``build/engine_eco``.

The flow was developed on a stand-in change of our own, which is not
committed. It changes the launch condition of a tail stream in
``engine_ctrl``: the two terms on stage 4 and the recirculation delay leave
the condition, and two new flops (``tail_armed``, ``tail_seen``) hold it off
for a cycle after a tail stream. All figures below are from that stand-in.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - target
     - output
     - what it does
   * - ``synth-engine-eco``
     - ``synth/wfa_engine.v``, ``synth/stages``
     - synthesis of the patched copy with the released script and settings,
       from the copy's own file list
   * - ``cones-engine-eco``
     - ``cones/patch.tsv``, ``cones/cones.rpt``
     - ``flow/scripts/eco_cones.py``: changed endpoints, replaced nets and the
       cells to add, one edit a line
   * - ``final-engine-eco``
     - ``final/wfa_engine.{odb,def,v,gds,lef,sdc}``,
       ``final/wfa_engine_{SS,TT,FF}.{lib,spef}``,
       ``scan_chains_tree.txt``, ``reports/eco.rpt``,
       ``reports/route_wns.rpt``
     - ``flow/engine/eco.tcl`` on a copy of the released database, then the
       timing report, the GDS and the three corners' views as the release
       writes them
   * - ``equiv-engine-eco``
     - ``equiv/``
     - the equivalence macro on the ECO's netlist against the patched RTL
       (see below: it does not settle a routed netlist)

All paths are under ``build/engine_eco``. The scan check and the floorplan
check on the ECO run as ``make check-scan-engine-eco`` and
``make check-floorplan-engine-eco``.

Finding the change
------------------

Synthesis is not incremental. The stand-in moved 2,460 of the engine's
endpoints structurally, against 385 that really changed, so a comparison by
structure alone would have copied half the engine. The comparison therefore
works in three tiers:

- An endpoint whose fan-in cone has the same structure in both netlists (up
  to registers, ports, macro outputs and constants) is unchanged.
- Both netlists are simulated on 2,048 random patterns. An endpoint whose
  values differ is changed.
- The rest are handed to ABC's combinational equivalence check (``cec``),
  with registers, ports and macros as inputs. Each difference it finds comes
  back as a pattern, which joins the simulation, and the check runs again
  on what is left. Only a proof makes an endpoint unchanged.

Of the 2,460 endpoints that looked different, 2,075 were proved equal and
315 were shown to differ by 63 patterns of ABC's. These 315 differ only where
a tail stream would start, which random patterns rarely reach.

Carrying the change
-------------------

Copying the cone of every changed endpoint took 1,407 cells for the stand-in
and left the router with 62,000 markers around the controller. The flow
first looks for released nets that carry a changed signal (here the tail
stream's condition) and gives them a new driver, the patched netlist's cone
of that signal. Candidates are tried by simulation, and a replacement is
kept only where it mends changed endpoints and spoils none. The released
netlist with the replacements is then compared and proved again in full, so
a poor choice costs cells but never a wrong result.

The endpoints still changed after that get their patched cones as new
cells. A net of the patched netlist is taken from the database where a
released net has the same structure, or has equal values and a proof, and
lies at most one level of logic deeper. Without that bound the new cells
sat behind released nets that compute the same signal late, and setup
missed by 330 ps after routing.

.. list-table::
   :header-rows: 1

   * - comparison figure
     - stand-in
   * - changed endpoints (register D pins)
     - 385
   * - released nets given a new driver
     - 2 (4 cells)
   * - endpoints with a copied cone
     - 140
   * - new registers
     - 2
   * - removed registers
     - 0
   * - nets taken from the database
     - 1,472
   * - new cells of the cones
     - 709

The ECO stage
-------------

``flow/engine/eco.tcl`` runs in the router on a copy of the released
database, with the corners and constraints of the routing stages:

- Fill is removed and the incremental global route is opened.
- The replaced nets lose their drivers, the new registers and cells are
  created (prefix ``eco_``) and the endpoints are connected to them. New
  flops become the flow's scan flops as at the floorplan. Constants get tie
  cells of their own.
- Cells that drive nothing are removed, repeatedly, starting from the
  drivers of the nets the edits left. Flops, clock gates, macros, taps and
  cells on clock nets stay.
- Each new cell starts at the middle of the pins that it connects to. A new
  flop takes the leaf clock net of the nearest register behind the same port
  or clock gate, and joins the chain of its clock domain just ahead of the
  nearest flop of that chain. The new chains file is written and checked
  link by link.
- The released cells are locked while the new ones are legalised and
  repaired (setup at SS, hold at FF, as at global route). Released cells and
  nets are held with dont_touch during the repair, so only the new logic
  changes.
- Nets whose pins changed or moved lose their wires. The incremental global
  route and the detailed route follow. A detailed route that leaves markers
  is called again from its wires, up to four calls, and the stage stops if
  markers remain.
- Fill, supply connections, the database, DEF, netlist and each corner's
  SPEF are written as the release writes them.

Two runs of the stage on the stand-in are recorded. The first took proved
nets at any depth; the second bounds their depth as described above.

.. list-table::
   :header-rows: 1

   * - stage figure (flow)
     - first run
     - second run
   * - cells added
     - 585
     - 755
   * - cells removed
     - 390
     - 444
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 13 (one site each)
     - 0
   * - nets rerouted
     - 2,815
     - 3,159
   * - wires removed before the route
     - 1,078
     - 1,137
   * - scan flops added to chains
     - 2 (chain 3)
     - 2 (chain 3)
   * - router markers left
     - 0
     - 50, 48, 31, then 0 on the fourth call
   * - setup WNS after repair, placement estimate (flow)
     - -243
     - -255
   * - setup WNS, extracted (flow)
     - -332
     - -411
   * - placed utilization
     - not run
     - 0.727

Results and what failed
-----------------------

We count the ECO unfinished on the stand-in. The second run was checked by
sign-off (equiv, frozen and slack only, with the ECO level's configuration)
and by our own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off equiv
     - FAIL, 132 of 4,264 registers' next states differ from the patched
       synthesis netlist
   * - sign-off frozen
     - FAIL on placement (444 cells removed) and clock_tree (2 flops added);
       ports, pins, pin order and outline kept
   * - sign-off slack
     - FAIL, setup -378.8 ps at SS, hold +10.3 ps
   * - scan shift on the ECO netlist and chains file
     - PASS, 8 chains, 4,258 flops, chain 3 now 596 long
   * - floorplan rules on the ECO DEF
     - FAIL, placed utilization 0.727 over the rules' 0.72 (0.606
       synthesized)

The causes, as far as we have read them:

- Equiv. Of the 132 registers, 108 are among the 140 whose cones were
  copied, and 24 are lane registers that the replaced nets feed. The copied
  cones and the replacement cones take released nets by the name that the
  released synthesis netlist gives them. The release's repairs rebuilt
  cones of logic and swapped pins after synthesis, so a net of that name in
  the database need not carry the synthesis netlist's signal. The flow's
  proofs compare two synthesis netlists and do not see this. The mend is to
  take the released routed netlist as the old side of the comparison, so
  that every net that the flow reuses or replaces is proved on the logic
  that the database holds. That has not been done.
- Slack. The worst paths run from a lane's stream registers through
  released logic into copied cones of another lane (``s5_query``,
  ``query_even_addr``, ``target_even_addr``). A released net that gains the
  new loads keeps its small driver, because the repair may change only new
  cells and nets::

      _28757_/Y (OA332x1_ASAP7_75t_R)   19.7 fF  174.7 ps  1302.1
      eco_459/Y (OA332x1_ASAP7_75t_SL)           105.1 ps  1407.1
      s5_query[4]/D                                        1510.3   slack -411.2 (flow)

  Freeing the drivers of nets that gain loads for the repair, and placing a
  copied cone near its endpoint rather than at the middle of its pins, are
  the next steps. Neither has been tried.
- Frozen. The removed cells are the dead gates of the old cones and the
  added clock sinks are the two new flops. Both are what an ECO does, so the
  ECO level's [frozen] table needs them under except: every cell of the old
  cones that the stage removes (the names change with the patch, so they are
  best taken from the stage's own list) and the new flops on clock_tree.
- Utilization. The released engine placed 0.72 or less. The ECO adds 755
  cells and removes 444.
- The first run's chains file was written with braces around the port
  names, which the scan check refused. The header is now written plainly,
  and the second run's file passed unedited.
- The equivalence macro does not settle a routed netlist. On the first ECO
  netlist it reported 4,708 differing points, with the 15 clock-gate clones
  of the tree left without partners. The same macro on the released routed
  netlist against the released RTL ended without an answer (exit 2). We
  read both as a limit of the method, and took sign-off's equiv, which pairs
  cloned clock gates, as the check.
- The proof step was seen to find differences that simulation missed: 315
  endpoints with equal values on the random patterns were shown to differ.
- Not run: a stand-in with a removed register (the code that unlinks one
  from its chain has not run), and the rest of the sign-off checks on the
  ECO level.

Running it on the real change
-----------------------------

Put the change in ``eco/`` as a patch against the repository root and run::

    make eco-source
    make final-engine-eco
    make check-scan-engine-eco check-floorplan-engine-eco

``build/engine_eco/cones/cones.rpt`` lists every changed endpoint, every
replaced net and every rebuilt cone, and ``build/engine_eco/reports/eco.rpt``
holds the stage's figures.
