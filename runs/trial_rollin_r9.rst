Trial build of the rolled-in sources (r9)
=========================================

Run r9 built both levels once from a fresh clone of commit e580583, the
first commit with release 1.2's tail-stream change in ``rtl/``, ``model/``
and ``tests/cases/``, with ``build/`` linked to an empty folder and the
pinned thread counts, by ``make -k -j2 signoff`` (no ``--record``). It is a
trial of the full flow on the rolled-in engine, not a release.

Failures and fixes
------------------

The top's flow stopped twice in the shift-hold stage, which mends the hold
of the top's own chains in front of their output buffers by name::

  [ERROR STA-0132] there is no pin 'scan_out_buffer_33/A'.

On the rolled-in engine's views the placement's setup repair took a
different course and removed seven of the eight ``scan_out_buffer_*``
cells (32 to 37 and 39), each of which drove only a port buffer. Commit
6b59ffd keeps them from repair in the placement stage. The stage then
stopped on the kept cell itself::

  [ERROR RSZ-3017] ... scan_out_buffer_33 is under dont_touch

and d351822 frees them in the shift-hold stage before it inserts. Both
commits were pulled into the same tree and the top rebuilt from its
placement. The engine was not rebuilt. The engine's sign-off ran three
times, once for each make call, with the same figures.

Verdicts as printed::

  SIGNOFF OPEN engine (not signed off): 28 passed; open: mutants
  SIGNOFF OPEN cluster (not signed off): 28 passed; open: lvs, levels

Every own check passed except ``check-step-cost-random`` (2 of 900 random
repeat jobs over the bound, the rolled-in model's open item at that commit).

Figures
-------

=====================================  ==============  ==============  ==============
figure                                 r7 (1.1)        r8 (1.2 ECO)    r9 (rolled in)
=====================================  ==============  ==============  ==============
engine cells, synthesis                17,827          17,751          17,729
engine placed utilization (rule 72%)   68.9%           73.0%           68.8%
engine setup SS / hold FF              +16.1 / +9.7    +13.6 / +9.7    +28.9 / +10.5
top func setup SS / hold FF            +56.8 / +12.8   +56.8 / +12.8   +56.0 / +13.4
top shift hold FF                      +4.8            +4.7            +11.6
flat func setup SS / hold FF           +29.1 / +10.6   +11.0 / +10.6   +23.9 / +10.7
engine hold-fix cells                  380                             310
engine setup / slew repair cells       680 / 432                       645 / 474
top hold-fix cells                     2,381                           2,475
top setup + slew repair cells          2,318                           2,546
engine / cluster power, TT             51.35 / 261.99                  51.32 / 261.90 mW
engine / top IR drop (worst rail)      0.48% / 2.14%                   0.48% / 2.13%
``diagonals_per_cycle``; R5; pair      14.39; 273; 202 14.39; 273; 202 14.39; 273; 202
=====================================  ==============  ==============  ==============

Slacks are in ps, from the sign-off runs (engine and top) and
``scripts/flat_timing.tcl`` (flat). The cell counts come from
``scripts/cell_table.py``. The r8 column gives the ECO levels' figures.

The top's hold-fix cells (+94), its setup and slew repair (+228) and the
engine's slew repair (+42) rose over r7 while every slack passed. They are
not yet mended, and the release's targets ask for figures no worse than r7's.
The figures of the memories and the PLL are estimates as before.

Not run
-------

- ``--release`` runs and ``--record`` were not made. The pictures and the
  sign-off excerpts of this run were not copied.
- The second stream register set was not in this build.
