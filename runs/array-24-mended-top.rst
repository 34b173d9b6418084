Eighth top: slew repeaters in the ECO and a second mending round
================================================================

This record covers the top's route stages from the seventh top's detailed route (``runs/array-22-seventh-top.rst``),
which the build folder still held, so that placement, clock tree, global and detailed route are those of that
record. It first tries to clear the one M3 marker that the trial ECO's mending left (``runs/array-23-wire-eco.rst``),
then adds slew repeaters to the ECO and makes the trial's settings the flow's defaults. The result is called the
eighth top below.

The M3 marker at tile 0's south-east corner
-------------------------------------------

The trial's mending ended with one router marker, a short on M3 (the earlier record calls it a spacing; the
router's report reads ``Short``) between ``_02970_`` and ``_03382_`` at (89.712, 25.753) to (89.730, 25.934) um.
The point lies 0.07 um east of tile 0's east edge (x 89.64 um) and at its south edge (y 25.92 um), in the 1.08 um
channel between the tile and the spine's tap cells at x 90.72 um. Tile 0's first six east-edge pins are M4 shapes
at y 26.03 to 26.99 um, just north of the point. ``_02970_`` runs from ``u_issue.g_operand[0].a_held[39]_reg/QN``
at (82.4, 22.1) um east to ``_08863_`` at (91.7, 26.2) um: on M4 to x 89.69 um at y 25.50 um, up M3 on the first
track outside the tile (x 89.685 um) to y 25.92 um, then east on M2.

Four rounds ran on the trial's mended route, each a mending stage reading that route's report
(``MEND_OUT=5_1_mend2``, ``STAGE_IN=5_1_mend``, 8 threads, about 17 minutes each):

.. code-block:: text

   round                                 nets   markers by pass                 end
   both nets of the marker, 10 passes    2      33, 6, 6, 1 ... 1 (pass 10)     1 short, _02970_ and net7848, same point
   keep-out on M3 0.1 um round the       10     176, 23, 35, 19, 19, 16, 16,    11 shorts, all at x 89.6 to 90.6 um,
   marker, nets at it drawn again               14, 14, ... (pass 10)           y 25.7 to 26.2 um
   both nets, the full schedule          2      33, 6, 6, 1 ... 1 (pass 38)     stopped at pass 39
   the longer net alone (_03382_,        1      8, 8, 2, 2, 1 ... 1 (pass 10)   1 short, _02970_ and _03382_, same point
   27.4 um of pin span), 10 passes

``net7848`` is a wire repeater's net from ``wire7857`` at (39.2, 13.5) um to ``wire4880`` at (90.8, 128.0) um,
which climbs the same M3 track from y 25.83 um, and ``_03382_`` runs from ``u_issue.dnan_held_reg`` at (70.0, 24.6)
um to ``_11481_`` at (90.8, 28.4) um. Each of the three nets crosses from the south band into the channel at the
tile's corner, and each route put two of them on that first M3 track; a keep-out there pushed the ten nets that pass
the corner into each other. The second round stays in the flow (``make mend2-array``, ``vdiv_array_SWAP_IN`` is now
``5_1_mend2``), capped at 10 passes and drawing only the longer net (``vdiv_array_MEND2_ONE_NET=1``), since it is
the cheap next step for a marker that the first round leaves; the keep-out stays an option
(``vdiv_array_MEND2_KEEPOUTS``, empty by default). The loads ``_08863_`` at (91.7, 26.2) um and ``_11481_`` at
(90.8, 28.4) um sit just north-east of the tile's corner, and every route so far reached them up the channel's first
M3 track from the south band; placing such loads south of the corner is a placement step, which was not tried.

Slew on the trial top
---------------------

Sign-off read 73 pins over 0.32 ns at SS on the trial's final (``runs/array-23-wire-eco.rst``). A probe of the
trial's final database and SS parasitics put them on a few nets of five kinds:

- wire repeaters of the global route's repair in the south band driving 100 to 170 um of wire up the spine to the
  next repeater at x 90.8 um (``wire7857`` to ``wire4880``, ``wire7859`` to ``wire4904`` at 0.477 ns, and seven more);
- the scan enable branch ``net8244``, one ``BUFx24`` at (62.5, 21.3) um to 34 loads 40 um east, and ``net4606``,
  from the spine at y 93.7 um down 70 um to nine registers of the issue unit;
- five ``INVx1`` in the south band at (83 to 88, 17 to 22) um driving inputs of tiles 0 and 1;
- outputs of operand registers at x 160 um (``SDFHx1`` and ``SDFHx2``) that drive their logic and the next
  register's scan input far off;
- a few repeater inputs of the global route's repair fed from the south band.

Slew repeaters in the ECO
-------------------------

``repeaters`` (new in ``ECO_REPAIRS``) puts one ``BUFx12f`` halfway between the driver and the farthest load over
the slew limit of each such net, driving every load over the limit (``add_slew_repeaters``, the clock tree stage's
repeaters, with one round). A first run with the clock tree stage's four rounds put 79 repeaters in: after the first
round the driver keeps its net's extracted load, so each later round read the same slew at the outputs of the five
inverters and seven register outputs and put another repeater in a row on their nets (1,304 nets to route). With one
round:

.. code-block:: text

   ECO (make finish-array, 8 threads)
   extracted, before the ECO     setup SS -18.0 ps, hold FF -20.4 ps, 84 slew pins in the flow's mode
   Vt swaps                      setup SS -13.5 ps, hold FF -8.9 ps
   wires                         setup SS +16.3 ps
   loads                         77 tile outputs given a buffer
   repeaters                     43 nets given a repeater; setup SS +16.3 ps
   hold                          hold FF -0.1 ps
   after the repairs             setup SS +13.2 ps on the estimate of the new nets; 24 slew pins: the outputs
                                 of the five inverters and seven registers, and the inputs of the 12 repeaters
                                 that they now drive, whose nets keep their extracted load until routed
   to route                      1,085 nets (740 without the repeaters)

With the repeaters, ``make finish-array`` ran the ECO route (capped at 19 passes) from that placement. It read
14,441 markers after pass 0, then 631, 316, 128, 94, 78, 78, 70, 70, 68, 68, 64 and 64 to pass 12, where the same
route without the repeaters had read 8,793, 205, 65, 15, 14, 14 and then 9 (``runs/array-23-wire-eco.rst``). Of the
68 markers after pass 10, 61 lay in the south band's corner by the spine's foot (x 80 to 100 um, y below 30 um), 3
by the operand registers at x 161 um, y 24 to 28 um, and 4 on M6 at tile edges in the spine (x 89.5 um). The run was
stopped at pass 13: the repeaters that the slew needs land in the one corner that the ECO route already finds
hardest, where no mending round above cleared even the one marker left.
``repeaters`` stays an option of ``vdiv_array_ECO_REPAIRS``, not in the default.

This is the third approach to the top's slew that the route could not carry: the design-wide repair in the ECO on
the fifth top (78 violations after 117 minutes, ``runs/array-21-slew-eco-and-views.rst``), the tie cells and the
30% slew margin at the global route on the seventh (136 pins to 75, ``runs/array-22-seventh-top.rst``), and these
repeaters. The slew target stays open, at 73 pins at SS; what limits it is the routing room in the south band's
corner by the spine's foot, where the issue unit's registers, the result spine's foot, the scan enable tree and the
broadcast drivers of tiles 0 and 1 meet.

Eighth top
----------

The flow's defaults are now the trial's settings: ``vdiv_array_ECO_REPAIRS="wires loads hold"``, the ECO route capped
at 19 passes, the first mending at 10 passes with bars at every tile-edge pin of a marker net
(``vdiv_array_MEND_NET_PINS=1``), the second mending at 10 passes with the longer net alone, then the Vt swaps on the
second mending and the finish. The stage stamps now record these settings (``flow/lib/stamp.sh``, ``--set``), so a
change of one redoes the stage.

How the build folder came to hold it: the ECO stage (``5_1_eco``) and the first mending (``5_1_mend``) are the
trial's own databases (``runs/array-23-wire-eco.rst``), made by the same scripts at 8 threads with the same settings,
run by hand then; their stamps were written for the new defaults and the databases copied in. ``mend.tcl`` changed
after that first mending only by options that it does not use (``MEND_OUT``, ``MEND_KEEPOUTS``, ``MEND_ONE_NET``) and
a guide source for the ECO's nets on a second round; its stamp was written again without running it. The second
mending, the swaps, the finish and the GDS were run by ``make finish-array``. A rebuild of the ECO and first
mending from the detailed route by ``make`` was not run in this record.

.. code-block:: text

   5_1_eco     from the trial: 91 new or resized cells, 740 nets routed, 12 router markers after pass 18
   5_1_mend    from the trial: 7 bar windows, 13 nets drawn again, 1 router marker (M3 short, _02970_ and
               _03382_)
   5_1_mend2   1 net drawn again (_03382_), 1 router marker, the same short
   5_1_swap    extracted: setup SS -4.1 ps, hold FF +5.8 ps, 81 slew pins in the flow's mode;
               6 cells to SLVT, 1 to RVT: setup SS +4.3 ps, hold FF +6.0 ps
   6_final     setup SS +4.4 ps, hold FF +6.0 ps (the flow's budgets as sign-off reads them); 107 SLVT cells
               (0.5%); clock latency at SS 387.7 to 461.6 ps, skew 73.9 ps

A first sign-off run, on a final built from the second mending that drew both nets again (with its short between
``_02970_`` and ``net7848``), was stopped after its LVS check, which read ``1 shorts: _02970_ to net7848`` (6 of 7
items), so that the one-net round could run first.

``array-24-routed.png`` is the eighth top's layout (``make picture-array``); ``array-24-repeater-markers.png`` maps
the 68 markers of the repeater ECO's route after pass 10 over the die (``flow/scripts/marker_map.py``), nearly all at
tile 0's south-east corner and at the right column's south-west corner.

Sign-off
--------

``make signoff-array SIGNOFF_ARGS=--record THREADS=4`` on the eighth top's final (signoff 1.6d,
``build/signoff/vdiv_array``), with the pending rows of the seventh top:

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, equiv, crossings, placement, power (69.86 mW), rtl, grid,
         coverage, corners, bench, macros, ir, clocks, constrained, exceptions, sdc, gatesim (24 of 24),
         drc (203,901 markers on 208 of 1,040 windows, all in 17 rules that stock blocks break), mutants,
         levels, goals
   FAIL  lvs          6 of 7 items: 1 shorts: _02970_ to _03382_
   FAIL  slack        36 of 37 items: "nothing fails under the pending row vdiv_array:slack: remove the row";
                      setup +5.7 ps at SS (func), hold +6.2 ps at FF
   OPEN  electrical   slew 73 pins over 0.32 ns at SS, 31 at TT, 31 at FF, both modes (worst wire4904/A
                      0.477 ns, g_tile[1].u_tile/in_b[3] 0.454 ns); capacitance passes
   OPEN  routing      Short/M3: _02970_ and _03382_ at 89.721 25.843 um; Corner_Spacing/M4: VDD and _02069_
                      at 109.231 20.817 um (the sign-off router count: 2)
   OPEN  parasitics   112 of 26,603 loaded nets without parasitics at each corner (the tool: row)
   SIGNOFF FAIL vdiv_array (not signed off): 25 passed; failed: lvs, slack; open: routing, parasitics, electrical

The slack check's only failing item is the pending row itself: nothing fails under the seventh top's slack row, which
is therefore removed. The electrical check's failing items are all slew; capacitance passes at every corner in both
modes. The routing check reads the M3 short and the seventh top's M4 corner spacing, which the ECO did not touch.
LVS reads the same short; the seventh top passed LVS. The pending rows now describe the eighth top: a new ``lvs`` row
for the short, the short added to the ``routing`` row, the ``electrical`` row reduced to slew with the third
approach, the ``parasitics`` row's counts brought up to date.

The project's own checks on the same final:

.. code-block:: text

   make vt-array           SLVT 0.5% (107 of 23,453 cells; 155 RVT), PASS
   make check-abutment     26,491 routed signal nets, 112 joined by abutment, 0 other nets without wire, PASS
   make clock-tree-array   insertion 362.4 to 439.6 ps at SS, skew 77.2 ps at SS, 66.2 at TT, 60.4 at FF, PASS
   make scan-array         16 of 16 top chains shift (21,577 scan flops, each on a chain), PASS
   make ir-array           tile 0.307%, top 1.123% (VSS, at TT, 136.5 mW with the tiles), sum 1.430%, PASS
   make flat-timing        SS: setup differs by up to 10.2 ps on 15 of 3,628 pins, FAIL; hold 8.9 ps;
                           TT 7.1 and 8.1 ps, FF 7.0 and 6.9 ps, PASS

The flat-timing miss lies on the scan pins at the columns' ends: ``scan_in[1:3]`` of tile 0 (flat 10.0 ps faster
than the model) and ``scan_out[0:3]`` of tiles 7 and 15 (flat up to 10.2 ps slower). The seventh top read at most
9.3 ps there. The views' output arcs leave out the tile's own port wire. Of these pins the ECO gave a buffer to
``g_tile[7].u_tile/scan_out[3]`` alone (21.1 fF before), so the load buffers do not explain the rest; the paths were
not examined further in this record.

Outcome
-------

The eighth top is the flow's default: it meets setup and hold in sign-off, where the seventh top missed setup by
11.9 ps, and the load limit at every corner, where the seventh top had 13 pins over; slew is 73 pins where it was 75.
It adds one M3 short, which LVS and the routing check both read, and it misses the flat-timing check at SS by
0.2 ps, which the seventh top met. The short is a defect that no setting of the route stages has removed; it is the
first item to clear, by a scripted ECO on the routed database that takes one net off that track or by placement of
the two nets' loads south of the tile's corner.

Open
----

- The M3 short between ``_02970_`` and ``_03382_`` at (89.721, 25.843) um (LVS and routing).
- Slew, 73 pins at SS; three approaches missed it, and the routing room in the south band's corner limits it.
- The M4 corner spacing to VDD in the south band.
- Flat timing at SS, 0.2 ps over on the column ends' scan pins.
- The parasitics ``tool:`` row (signoff 1.6d again).
- A rebuild of the ECO and the first mending by ``make`` from the detailed route, to show that the flow's defaults
  give these databases again.
