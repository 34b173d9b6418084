Tile 0's south-east corner: its cause at global route, three mending trials, and sign-off under the pending rows
================================================================================================================

The eleventh top (``runs/array-27-eleventh-top.rst``) left three router markers at tile 0's south-east corner, two of
them shorts that LVS reads. This record reads their cause off the eleventh top's own reports, gives the mending
trials made on its second mending round's database, and the sign-off runs of both levels on the present databases.
No stage of either level was run again through make: the tile's and the top's final databases are those of the
eleventh top. Every trial ran at eight threads in a scratch folder, one at a time (each peaked at about 24.7 GB).

Cause: the global route overflows at the corner
-----------------------------------------------

The first global route's overflow report (``5_1_grt_overflow.rpt``) of the eleventh top lists 13 gcells over
capacity, 22 tracks over in all. Twelve of them, 21 tracks over, lie at tile 0's south-east corner, in the gcell
column from x = 88.35 to 88.92 um (the tile's east edge is at 89.208 um, its south edge at 25.92 um) and the two
columns east of it:

.. code-block:: text

   direction    capacity  usage  gcell (um)
   horizontal   17        18     88.35 22.23  88.92 22.80    south band, under tile 0
   horizontal   22        23     88.35 23.94  88.92 24.51
   horizontal   21        22     88.35 24.51  88.92 25.08
   horizontal   26        29     88.35 25.08  88.92 25.65
   horizontal    4         8     88.35 25.65  88.92 26.22    across tile 0's south edge
   horizontal    0         2     88.35 26.22  88.92 26.79    inside tile 0
   horizontal    0         1     88.35 26.79  88.92 27.36    inside tile 0 (slew_repeater_net9087)
   vertical      0         3     88.35 25.65  88.92 26.22
   vertical      0         1     88.35 26.22  88.92 26.79
   vertical     10        11     88.92 25.65  89.49 26.22    the column that the tile's edge splits
   vertical     26        27     89.49 25.08  90.06 25.65    spine foot
   vertical     26        28     89.49 25.65  90.06 26.22

The global route stops its congestion iterations after five (``global_route.tcl``) and leaves this overflow to the
detailed router, so the guides of the nets that leave the south band for the spine cut across the tile's corner,
where the tile obstructs M1 to M6. The guides of the marker nets show it: ``net7829`` has an M5 guide over
(88.92, 25.65) to (89.49, 27.36) um, of which only the 0.28 um east of the tile's edge can carry a wire, and
``_02936_`` and ``_02984_`` have M2 and M4 guides along (88.35 to 89.49, 25.08 to 25.65) um. The detailed route of the
whole die cleared that corner only at its thirtieth pass (70 of its 94 markers at pass 10 lay there); the ECO's route,
capped at 19 passes, and the two mending rounds, at 10, did not.

On the final database, 729 signal nets have a pin in the south band west of tile 0's east edge and a pin east of it;
283 of them are driven by the issue unit's registers. The plan spreads the operand pins, and the operand register
under them, to 47.9 um each side of the spine's centre while the spine is 72.024 um wide, so about 12 um of pins and
registers lie under each column's inner corner, and their wires turn into the spine around the tile's corner (the
plan's *South band, spine head and pocket*). The east column's south-west corner has the thirteenth overflowed gcell
(160.74, 25.08 um). That is a matter of placement and of the pin plan, not of the route's last passes.

Mending trials
--------------

Each trial is a third mending round (``flow/vdiv_array/stages/mend.tcl`` with ``STAGE_IN=5_1_mend2
MEND_OUT=5_1_mend3 GUIDES_FROM=5_route MEND_ONE_NET=0 MEND_NET_PINS=1 MEND_SUPPLY_CHECK=0``) on the second round's
database, whose router report holds the three markers. ``MEND_WINDOW_UM`` and ``MEND_REGUIDE`` are new and empty by
default; the round also takes a net's guides from the ECO's route where that route gave it guides (a net the ECO
changed), ahead of the first global route. None of the nets that the eleventh top's second round copied guides for
has guides in the ECO's route, so that order leaves its result as it was.

.. code-block:: text

   trial                                   nets drawn again      router markers after each pass
   MEND_WINDOW_UM=1.5, 10 passes           4 + 3 at a bar + 207  2,324  183  98  85  85  36  36  15  15  15  15
   MEND_WINDOW_UM=1.5, up to 30 passes     the same              as above to pass 10, then 10  10  9  9;
                                                                 stopped in pass 15
   MEND_WINDOW_UM=0.5, 20 passes           4 + 3 + 85            stopped before its first pass
   MEND_WINDOW_UM=1.0, MEND_REGUIDE=1,     147, new guides       2,207  214  140  79  68  63; stopped in pass 6
   20 passes

With the window, every net with a wire within that distance of a marker is drawn again on the guides of the first
global route. The second trial's last report (pass 15) lists 9 markers, all within 2.5 um of the corner: two shorts
of ``tile_in_b[8]`` to tile 0 at the tile's edge, ``net7829`` shorted to ``tile_in_b[0]`` and to ``_02991_``, two
shorts to VSS in the south band, and three spacing markers, two to tile 0 and one to VSS. With ``MEND_REGUIDE=1``, those nets lose their wires before one global route, in
which the wires kept count as obstacles and the windows keep a fifth of their room; it routed 147 nets in 8 s, and
39 of the 140 window nets took guides out of the windows. The markers then spread from x = 83.7 to 103.7 um along
the south band and the spine's foot, and the trial was stopped. Each trial drew again what the corner cannot hold,
and moved it.

With the eleventh top's three markers, that makes three different mending approaches that missed the corner: the
marker nets alone (the ECO's route and two rounds), every net near the markers on the old guides, and every net near
the markers on new guides that avoid the corner. The markers stay open in ``signoff/pending`` with the best figure,
the three of the eleventh top's final. Not tried: more room at placement, either a band taller than 25.92 um or the
operand pins and register kept within the spine's width; either changes the plan's floorplan.

Sign-off
--------

Tile, ``make signoff-tile THREADS=4`` on the eleventh top's tile (signoff 1.6d), the first tile run with the kill
sweep to the fifth edge after the release:

.. code-block:: text

   SIGNOFF PASS vdiv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   setup +20.0 ps at SS, hold +4.5 ps at FF, power 3.92 mW, bench 15 of 15, gatesim 24 of 24, mutants 2 of 2,
   record 20 of 20 (runs/signoff.csv compared, not written); 51 min

Top, ``signoff run signoff/vdiv_array.toml -j 4 --out build/signoff/vdiv_array`` on the eleventh top's final, with
``signoff/pending`` as committed, nothing else running (100 min):

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, equiv, rtl, crossings, coverage, slack (36 of 36), electrical,
         corners, grid, placement, power (68.365 mW), bench (16 of 16), clocks, constrained, exceptions, macros, sdc,
         ir, mutants, drc (202,569 markers on 208 of 1,040 windows, all in 19 rules that stock blocks break), levels,
         goals, record (21 of 21)
   OPEN  lvs          6 of 7: the 2 shorts at the corner, under their row
   OPEN  routing      4 of 8: Metal_Spacing/M4 1, Short/M2 1, Short/M4 2, shorts 2, under their rows
   OPEN  parasitics   112 of 26,771 loaded nets at each corner, under the tool: row (tried again, as asked)
   ERROR gatesim      12 of 13: the final netlist's bench did not build, Verilator killed for memory (signal 9)
   SIGNOFF FAIL vdiv_array (not signed off): 27 passed; failed: gatesim; open: routing, lvs, parasitics

Setup is +19.3 ps at SS and hold +6.6 ps at FF, as on the eleventh top. The kernel's log names the out-of-memory
kills of ``verilator_bin`` (about 11 GB each) while the routing and DRC checks ran beside it. A first run at ``-j 8``
lost mutants, gatesim, power and IR the same way, and so did a first run at ``-j 4`` that was stopped while a mending
trial held 24 GB. The 16-tile bench's builds need the machine nearly to themselves. A run of gatesim alone on the same final
(``--only gatesim -j 2 --out build/signoff/gatesim28``) built the final netlist's bench and was still simulating when
this record was written, so this session has no gatesim verdict on it; the eleventh top's own sign-off passed gatesim
(24 of 24, ``runs/array-27-eleventh-top.rst``) on the same database.
