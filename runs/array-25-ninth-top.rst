Ninth top: both levels rebuilt from an empty build folder through make, and a second slew repair at global route
================================================================================================================

This record covers a rebuild of both levels from an empty build folder on a new machine, through make at eight
threads with the flow's defaults of ``5d4b898`` (``make abstract-tile``, then ``make finish-array``), and the sign-off
and project checks on the result, which is called the ninth top below. It then judges two changes of the top's global
route in a scratch build folder that started from the ninth top's clock tree stage.

CI
--

``.ci/run`` on a clean clone of ``5d4b898``, with an empty HOME, passed in 26 minutes (``make ci THREADS=8``: bench
16 of 16, coverage 3 of 3, mutants 2 of 2, the tile's and the top's early sign-off checks and the floorplan check).

Tile
----

The tile came out of make with the figures of ``runs/tile-06-signoff.rst``: setup +20.4 ps at SS, hold +13.0 ps at FF,
19,247 cells, 1,650 SLVT (8.6%), 0 router violations. ``make signoff-tile THREADS=4 SIGNOFF_ARGS=--record`` read
``SIGNOFF PASS vdiv_tile: 26 passed``; the 18 recorded figures equal those in ``runs/signoff.csv``.

Stages of the ninth top
-----------------------

Placement and clock tree equal the seventh top's (``runs/array-22-seventh-top.rst``): 20,779 cells and setup +20.3 ps,
hold +16.8 ps at placement; 22,335 cells and setup +7.6 ps after the tree. The global route does not: its repair found
333 slew violations where the seventh top's record reads 325, and inserted 494 buffers in 381 nets where it reads 466
in 364. The global route stage and every input to it are unchanged since that record (``git diff f652828`` touches
none of them), and the same stage run again at four threads from the same clock tree gave the same 333 and 494; the
seventh top's stage ran on another machine. From there on every stage differs from the eighth top's.

.. code-block:: text

   stage              setup SS   hold FF   notes
   global route       -20.9      +4.0      23,432 cells; overflow 3 / 1 / 5; 44 pins over the slew limit at SS in
                                           the stage's report
   detailed route     -          -         48 min; 14,813 markers after pass 0, then 2,591, 2,148, 398, 171, 108,
                                           ... 4 left (M6 shorts of net1393 and net1413 into the edges of tiles 2,
                                           3 and 4, as on every top)
   extracted          -21.9      -15.3     hold TT -6.9; 76 slew pins in the flow's mode
   ECO                +13.7      +6.1      13 cells to SLVT, 10 wire repeaters, 55 load buffers, 3 hold buffers
                                           taken out; 78 new or resized cells, 687 nets to route; route 22 min,
                                           7,881 markers after pass 0, 1 from pass 6 to 12, 2 at pass 18
   first mending      -          -         2 edge windows, 18 nets drawn again; 638, 50, 21, ... 3 left
   second mending     -          -         3 edge windows, 6 nets drawn again; 227, 21, 16, 16, then 3 left
   swaps              +15.4      +6.2      extracted before the swaps: setup -17.9 ps at SS, 71 slew pins
   final              +15.6      +6.2      23,507 cells; 102 SLVT (0.4%), 142 RVT

The three markers that stay are all at tile 0's south-east corner, as on the eighth top:

.. code-block:: text

   Short            M3  _02997_ and net7850      (89.856, 25.861) to (89.874, 26.051) um
   Short            M3  _05859_ and net7808      (89.892, 25.867) to (89.910, 26.087) um
   Metal Spacing    M4  net4909 and tile 0       (89.640, 26.640) to (89.701, 26.664) um

The ECO route's two markers were M3 shorts there too (``tile_in_b[4]`` and ``tile_out_retired[0]`` at x 90.04 um,
``_05859_`` and a wire repeater's net at x 89.78 um). Both mending rounds drew the marker nets again there and ended
with three. The spot is the mouth of the 1.08 um channel between tile 0's east edge (x 89.64 um) and the spine's first
cells (x 90.72 um), just above the channel under the tile (y 24.84 to 25.92 um), where the nets that climb from the
south band into the spine pass the tile's first east-edge pins (M4, y 26.03 to 26.99 um).

Sign-off
--------

``make signoff-array THREADS=4 SIGNOFF_ARGS=--record`` on the ninth top's final (signoff 1.6d), with the eighth top's
pending rows:

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, equiv, crossings, rtl, grid, placement, coverage, slack (36 of 36),
         corners, bench, macros, power (69.86 mW), clocks, constrained, exceptions, sdc, ir, gatesim (24 of 24),
         mutants, drc (203,756 markers on 208 of 1,040 windows, all in 17 rules that stock blocks break), levels,
         goals
   OPEN  lvs          6 of 7 items: 2 shorts, _02997_ to net7850 and _05859_ to net7808
   OPEN  electrical   slew over 0.32 ns: 66 pins at SS, 37 at TT, 32 at FF, both modes; worst _07654_/A 0.504 ns
                      and u_issue.g_operand[11].b_held[52]_reg/SI 0.480 ns at SS, wire4892/A 0.420 ns at TT
   OPEN  routing      Short/M3 2 (the two above, at 89.865 25.956 and 89.901 25.977 um); Metal_Spacing/M4 1
                      (g_tile[0].u_tile and net4909 at 89.671 26.652 um); Corner_Spacing/M4 1 (VSS and _00542_ at
                      100.689 374.244 um, in the spine head)
   OPEN  parasitics   112 of 26,629 loaded nets without parasitics at each corner (the tool: row)
   SIGNOFF OPEN vdiv_array (not signed off): 26 passed; open: routing, lvs, parasitics, electrical

Setup is +16.6 ps at SS and hold +6.2 ps at FF in sign-off (``runs/signoff.csv``), where the eighth top read +5.7 and
+6.2 ps. No check fails outside a pending row; the rows now describe the ninth top.

Project checks
--------------

.. code-block:: text

   make vt-array           SLVT 0.4% (102 of 23,479 cells; 142 RVT), PASS
   make check-abutment     26,517 routed signal nets, 112 joined by abutment, 0 other nets without wire, PASS
   make clock-tree-array   insertion 366.9 to 436.3 ps at SS, skew 69.4 ps at SS, 56.3 at TT, 51.5 at FF, PASS
   make scan-array         16 of 16 top chains shift (21,577 scan flops, each on a chain), PASS
   make ir-array           tile 0.307%, top 1.113% (VSS, at TT), sum 1.420%, PASS
   make flat-timing        setup and hold differ by at most 8.8 and 8.7 ps at SS, 6.4 and 6.7 at TT, 6.1 and
                           5.5 at FF, on 3,628 pins, PASS

These ran at two threads beside sign-off. Flat timing meets 10 ps at every corner again, where the eighth top
missed at SS by 0.2 ps. ``array-25-routed.png`` is the ninth top's layout (``make picture-array``).

A second slew repair at global route
------------------------------------

The slew pins that sign-off reads on every top sit on a few nets that the global route's repair had already buffered or
that timing repair then resized, and that legalization and the incremental route left long. A probe of the ninth top's
global route (``5_1_grt.odb``, SS alone) listed 36 pins over the limit on 12 nets: the QN outputs of operand registers
at x 164 to 168 um (``SDFHx1``, 38 to 67 um to the farthest load), the ``INVx1`` drivers of tile 0's and tile 1's
operand inputs at (82 to 88, 16 to 22) um (60 to 75 um), and two ``BUFx24`` wire repeaters (134 and 158 um). A second
``repair_design`` at the same margins on that route, then legalization and the incremental route, inserted 237 buffers
and resized 52 cells and left no pin over the limit at that estimate; setup at SS went from -20.9 to -0.4 ps.

The global route stage now does that when ``vdiv_array_GRT_SLEW_AGAIN=1`` (off by default, recorded in the stage's
stamp). A second option, ``vdiv_array_GRT_CORNER_ADJUST=1``, keeps 40% of M3 and M4 in the global route's count over
2 um of the spine's foot beside tile 0 and tile 8, for the markers above. The stage ran from the ninth top's clock tree
in a scratch build folder: the first option alone at four threads, both options through make at eight:

.. code-block:: text

   global route                  cells    setup SS   hold FF   overflow        slew report lines
   ninth top (defaults)          23,432   -20.9      +4.0      3 / 1 / 5       44
   GRT_SLEW_AGAIN=1              23,682   -5.0       -1.6      3 / 3 / 12      8
   both options                  23,780   -61.0      -27.8     6 / 11 / 36     3

With both options the global route read M4's room as 1,289,334 where the other runs read 1,027,384, and M3's as
1,349,526 against 1,349,807: the region adjustment lowered M3 as meant, while on M4 it seems to have replaced the
layer's general adjustment of 0.25 rather than added to it (not examined further), and the route went differently
everywhere. Its detailed route was stopped at its start, and ``vdiv_array_GRT_CORNER_ADJUST`` stays off; a
region adjustment on M3 alone was not tried.

The first option's detailed route was started in the scratch folder beside sign-off and was killed by the kernel for
want of memory four minutes in, when sign-off's simulator builds ran (18.6 GB for the route); no detailed route of
it has run, so whether the repair carries through the route to sign-off's slew is not known. It stays an option until
a full top run judges it.

Outcome
-------

Both levels rebuild from an empty build folder through make: the tile with its recorded figures and SIGNOFF PASS,
the top through the ECO and both mending rounds with no stage put in by hand. The ninth top meets setup (+16.6 ps) and
hold (+6.2 ps) in sign-off, passes DRC, clocks, IR, power, gate simulation and the logic checks, and meets flat timing
at every corner. It is not signed off: two M3 shorts and an M4 spacing to tile 0 at that tile's south-east corner
(LVS and routing), an M4 corner spacing to VSS in the spine head, slew on 66 pins at SS, and the parasitics
``tool:`` row stay open in ``signoff/pending``. The corner has now held the last markers of four tops through every
mending round; the next steps are the second slew repair judged through a full route, and room at that corner at
placement or in the tile's pin order rather than in the router's settings.

Open
----

- M3 shorts and an M4 spacing at tile 0's south-east corner (LVS and routing); an M4 corner spacing in the spine head.
- Slew, 66 pins at SS; ``vdiv_array_GRT_SLEW_AGAIN=1`` judged at global route only.
- The parasitics ``tool:`` row (signoff 1.6d again).
