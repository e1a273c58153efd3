Layout pictures
===============

Each level has a placed and a routed picture of the whole block, one
detail at the scale of single rows and one of its spare cells, and the ECO
engine has one of its edits. The flow draws them into ``build/`` with
OpenROAD's viewer, and ``make pictures`` copies all nine here from the build of
the release's sign-off run, which the release record names. The Run column
gives the run that drew each file now here; the release replaces all nine.

We hide the supply nets in every picture, because their straps cover the
cells at block scale. The cluster's pictures also leave out fill cells and
placement regions, so the logic shows where it stands. Rulers in the
cluster's pictures mark the PLL's 30 x 30 um body inside its 40 x 40 um
abstract, and one more ruler spans the 5 um keep-out on the east side.

Pictures
--------

.. list-table::
   :header-rows: 1

   * - File
     - Layout
     - Area (um)
     - um per pixel
     - Drawn
     - Run
   * - ``engine_placed.png``
     - engine, placed
     - whole die
     - 0.05
     - Macros and standard cells. M1, M2 and M6 are hidden.
     - r16 (release 1.5, 8edc94d)
   * - ``engine_routed.png``
     - engine, routed
     - whole die
     - 0.05
     - Macros, standard cells and signal wires on M3 and M4. M1, M2, M5
       and M6 are hidden, because M5's long vertical wires would cover the
       rest.
     - r16 (release 1.5, 8edc94d)
   * - ``engine_lane.png``
     - engine, placed
     - x 12 to 36, y 6 to 30
     - 0.02
     - The east edge of lane 1's ``target_odd`` column, its halo and the
       rows beside it, with every layer and the rows shown. Lane 1's
       standard cells are highlighted.
     - r16 (release 1.5, 8edc94d)
   * - ``engine_spares.png``
     - engine, routed
     - whole die
     - 0.05
     - Macros and the spare cells alone, in eight highlight colours: NAND2,
       NOR2, inverters, AND2 with AOI22, XNOR2, buffers with hold cells,
       flops, ties (the flow's log lists the colour of each kind). Every
       layer and every other cell is hidden.
     - r16 (release 1.5, 8edc94d)
   * - ``engine_eco.png``
     - ECO engine, routed
     - whole die
     - 0.05
     - Macros, and a ruler box round the revision tie pair whose pins the
       ECO's edits moved. The ECO used no spare cell.
     - r16 (release 1.5, 8edc94d)
   * - ``cluster_placed.png``
     - cluster, placed
     - whole die
     - 0.2
     - Engines, backtrace macros, the channels between them, the PLL with
       its keep-out and the standard cells. M8 and M9 are hidden.
     - r16 (release 1.5, 8edc94d)
   * - ``cluster_routed.png``
     - cluster, routed
     - whole die
     - 0.2
     - As the placed picture, with the signal wires up to M7.
     - r16 (release 1.5, 8edc94d)
   * - ``cluster_spares.png``
     - cluster, routed
     - whole die
     - 0.2
     - Macros and the spare cells alone, in the engine picture's eight
       colours, with a ruler under each module that names it. Every layer
       and every other cell is hidden.
     - r16 (release 1.5, 8edc94d)
   * - ``cluster_pll.png``
     - cluster, placed
     - x 0 to 80, y 0 to 80
     - 0.05
     - The south-west corner: the PLL with its keep-out, the rows of the
       west strip above it and of the logic strip to its east, and the
       corner of the first backtrace macro. Rows are shown, and M8 and M9
       are hidden.
     - r16 (release 1.5, 8edc94d)

Size
----

The viewer draws the standard cells with their pins at 0.05 um per pixel,
as bare outlines at 0.06 and as small blocks at 0.2. We draw each picture at
its final scale, because scaling it down afterwards blurs the cells.

To keep each file to a few hundred kB, the flow reduces the colours after
drawing, to 8 for the engine and 64 for the cluster. The engine's spare
picture keeps 16, so that its eight highlight colours stay apart. The engine's routed
picture needs the lower count because wires cover most of its core. The
cluster keeps 64, since fewer colours merge the PLL with the engines and
drop the rulers' labels.
