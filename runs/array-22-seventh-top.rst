Seventh top: both levels rebuilt from an empty build folder, output load limits, ties and a 30% slew margin
===========================================================================================================

This record covers a rebuild of both levels from an empty build folder at eight threads through make, with four
changes: CI's early tile views now get their Liberty (``7977c05``), the tile views carry a 20 fF load limit on every
output (``c065ea3``), the top puts a tie cell beside each constant load at placement and repairs slew after the global
route with a 30% margin (``f19476c``), and the top's mending stage now draws again the ECO route's own markers
(``aa424f0``). Sign-off ran on the result through ``make signoff-array SIGNOFF_ARGS=--record`` at four jobs.

CI
--

The last CI run stopped at the top's floorplan check: ``abstract.tcl`` writes ``write_timing_model``'s arcs and the
measured tables, and only ``view_tables.py`` writes ``vdiv_tile_<corner>.lib``, which the CI rule for early views
never called. The rule now calls it. ``make ci-physical THREADS=8`` from an empty build folder then passed in about
30 minutes: the tile through global placement, early views at three corners (592 check tables each), the top's
floorplan check (every check PASSED) and sign-off's early checks on the placed top (lock, placement, exceptions,
constrained, sdc). ``.ci/run`` on a clean clone of ``aa424f0``, with an empty HOME, passed in 32 minutes.

Tile
----

The tile was built again through make from synthesis to its views in about 45 minutes. Its figures are those of
``runs/tile-06-signoff.rst``: setup +20.4 ps at SS, hold +13.0 ps at FF, 19,247 cells, 0 router violations.
``make signoff-tile SIGNOFF_ARGS=--record`` read ``SIGNOFF PASS vdiv_tile: 26 passed`` in 37 minutes at four jobs,
with the same 18 figures in ``runs/signoff.csv``. ``make clock-tree-tile``: insertion 160.4 to 213.7 ps and skew
53.3 ps at SS, 44.0 ps at TT, 39.5 ps at FF. ``make vt-tile``: SLVT 8.6%.

Output load limit in the tile views
-----------------------------------

Flat timing of the fifth top missed 10 ps at FF on four tile outputs that drove about 35 fF of top wire with no
buffer: the view's output arcs time the tile's driver into the load at the pin and leave out the tile's own wire from
driver to pin (about 575 ohm at ``out_data[34]``). ``view_tables.py`` now gives every output pin
``max_capacitance : 20``, so that the top's repair buffers such nets near the pin. On CI's early views and the CI
top's global placement, the top's placement repair then found 892 capacitance violations (1 before) and inserted
7,427 buffers (7,290 before), with setup and hold at placement unchanged (+20.3 and +16.8 ps).

Stages of the seventh top
-------------------------

.. code-block:: text

   stage              setup SS   hold FF   notes
   placement          +20.3      +16.8     12 TIEHIx1 beside their loads; 20,779 cells in the stage's count
   clock tree         +7.6       -0.0      22,335 cells; clock latency at SS 448.8 to 502.2 ps
   global route       -21.9      +1.3      30% slew margin: 325 slew and 147 capacitance violations, 466 buffers in
                                           364 nets, 186 cells resized; overflow 3 / 2 / 19; 23,392 cells;
                                           54 pins over the slew limit in the flow's mode (fifth top: 80)
   detailed route     -          -         60.1 min, peak 28.6 GB; 14,111 violations after pass 0, 2,359, 1,829,
                                           294, 186, 96, 67, then 24 to 12 by pass 48; 2 left (M6 shorts of
                                           net1393 into tile 2's edge, as every top route has left)
   extracted          -18.0      -20.4     hold TT -10.2; 84 slew pins in the flow's mode
   ECO                -13.5      +6.2      46 cells to SLVT, 154 to RVT, 8 hold buffers; 39 nets to route;
                                           route 27.6 min, peak 23.8 GB, ended with 15 markers
   mending            -          -         7 nets drawn again on the first global route's guides, 14 min, 0 left
   final              -13.8      +5.9      after the swaps; 23,372 cells, 101 SLVT, 154 RVT; flow's own port budgets

The ECO route left 15 markers in one spot of the spine (x 93 to 100 um, y 215 to 220 um): M2 and M4 shorts and
end-of-line spacing among 7 nets, none of them new. ``mend.tcl`` stopped on the first version of this top because
those nets had no guides: the ECO keeps guides only on the nets that it changes. It now takes the guides of the first
global route from ``5_route.odb`` for a marker net that has none, and the flow mends the ECO's route before the swaps
(``vdiv_array_MEND_IN=5_1_eco``, ``vdiv_array_SWAP_IN=5_1_mend``). The mending above ran in a scratch folder from the
committed script and was put into the build folder under its stamp; the swaps, finish and GDS then ran through make.

The setup on the extracted wires is 17.5 ps worse than the fifth top's (-0.5 ps), on input paths from ``res_ready``
and ``iss_valid`` (500 ps of external delay) whose cells the swaps had already taken to SLVT:

.. code-block:: text

   res_ready (in)                    931.9
   input60/Y (BUFx4 SL)         32.5 964.4
   wire7094/Y (BUFx16f SL)      33.4 997.8
   wire7093/Y (BUFx16f SL)      78.9 1076.7
   wire7092/Y (BUFx16f SL)      88.7 1165.4    52.9 fF
   rebuffer7403/Y (BUFx2 SL)   138.1 1303.6
   ... six gates ...                1471.0   ready_held_reg/D, required 1457.5, slack -13.5 ps (flow's budget)

Flat timing
-----------

``make flat-timing`` on the seventh top's final, with the views that carry the load limit:

.. code-block:: text

   corner   setup difference (pins over 10 ps)   hold difference (pins over 10 ps)
   SS       9.3 (0)                              9.9 (0)
   TT       7.6 (0)                              7.6 (0)
   FF       6.8 (0)                              7.0 (0)

Every corner passes; the fifth top had missed at FF (12.3 and 10.3 ps). The largest differences are now at SS on the
chain pins at the columns' ends (``scan_out`` of tiles 7 and 15, ``scan_in`` of tiles 0 and 8), within 0.7 ps of the
limit on hold, where the model is the pessimistic side, and 9.3 ps on setup, where the model is 9.3 ps early on pins
with over 200 ps of slack. That margin is small and is listed as a weakness.

Clock, Vt, scan and IR drop
---------------------------

``make clock-tree-array``: root to flop 362.7 to 439.5 ps at SS (limit 595), skew 76.7 ps at SS, 66.1 ps at TT and
60.4 ps at FF (limit 100). ``make vt-array``: 23,372 cells, 101 SLVT (0.4%), 154 RVT. ``make check-abutment``: 26,410
routed signal nets, 112 joined by abutment, 0 other nets without wire.
``make scan-array``: 16 of 16 chains shift through the routed netlist (25 checks passed); ``make scan-tile``: 4 of 4.
``make ir-array``: 1.123% at the top (VSS, at TT, 136.5 mW with the sixteen tiles), 0.307% in the tile, 1.430% in
all.

Sign-off
--------

``make signoff-array SIGNOFF_ARGS=--record THREADS=4`` on the seventh top's final (``build/signoff/vdiv_array``):

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, equiv, crossings, rtl, lvs (7 of 7), grid, placement, macros,
         coverage, bench, corners, clocks, constrained, exceptions, sdc, gatesim (24 of 24)
   OPEN  parasitics   112 of 26,522 loaded nets without parasitics at each corner: the nets that join two tiles of
                      a column by abutment (the tool: row; make check-abutment: 112 abutted, 0 others)
   OPEN  electrical   slew: 75 pins over 0.32 ns at SS, 31 at TT, 30 at FF (worst wire4904/A 0.478 ns,
                      g_tile[1].u_tile/in_b[3] 0.456 ns); capacitance: 13 tile output pins at SS, 14 at TT, 16 at
                      FF over the views' 20 fF (worst g_tile[9].u_tile/out_data[6] 25.3 fF); both modes alike
   FAIL  slack        setup/func/SS -11.9 ps, res_ready to u_issue.ready_held_reg/D, 7 of 9,496 endpoints miss,
                      26.8 ps in all; the other 35 items pass
   OPEN  routing      1 M4 corner spacing, VDD and _02069_ at (109.231, 20.817) um in the south band

The slack miss is new: the fifth top met it at +4.8 ps on the same kind of path. The slew pins fell from 136 to 75
and lie where they did, in the south band by the spine's foot: a wire buffer's input, the broadcast inputs of tiles 0
and 1, and scan enable pins of the top's counters. The capacitance pins are the new limit's: the global route's repair
held those nets to 16 fF on its estimate, and their routed wires come out longer.

DRC passed on 208 of the die's 1,040 windows (204,299 markers, all in 17 rules that stock blocks break too), and
LVS 7 of 7. In this run the power and IR checks stopped with an error: Verilator was killed (signal 9) while it built
the activity bench, at a time when the gate simulation's build, three flat-timing sessions and the clock-tree script
ran beside it on the 47 GB machine. They were run again on their own with ``signoff run --only power,ir``
(``build/signoff/power-s12``): ``PASS power`` (69.847 mW, each tile counted at the 4.013 mW of its own run) and
``PASS ir`` (static, VDD at 80 and VSS at 77 feed points).

Open
----

- Setup at SS, -11.9 ps on 7 input paths from ``res_ready`` and ``iss_valid``. Their cells are SLVT already, so the
  swaps cannot reach them; the next step is the placement of ``u_issue.ready_held`` and the operand clock gates
  nearer those ports, or useful skew on their clocks, at placement rather than after the route.
- Slew, 75 pins at SS, and the 13 tile output pins over the new load limit; both sit on wires that the detailed route
  drew longer than the global route's estimate.
- The M4 corner spacing to VDD in the south band.
- The parasitics ``tool:`` row.
- Flat timing passes, but at SS only 0.1 ps inside the limit on hold and 0.7 ps on setup, at the column ends' chain
  pins. The view's output arcs still leave out the tile's own port wire; the load limit bounds the error instead of
  removing it.
