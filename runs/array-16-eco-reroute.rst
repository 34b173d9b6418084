Top timing ECO: reroute, slew at the tiles' pins, flat timing
==============================================================

This record covers the top's timing ECO on the second routed top (``runs/array-15-signoff-fixes.rst``, flow of
``73562bd``), the slew limit on the tiles' pins that it brought to light, and the flat timing script's speed.

Why the ECO's reroute did not converge
--------------------------------------

The ECO of ``b94710e`` locked every placed cell around legalization, resized cells too. A dump of
``5_1_eco_place.odb`` against ``5_route.odb`` (instance masters, places and net pins) found 153 resized cells in
place, 91 of them overlapping a neighbour in the same row; every changed net had lost its wire. Overlapping cells
leave the router pin-access conflicts that it cannot clear, which fits the reroute that stalled at 918
violations. From ``8e22b9b`` the ECO keeps only cells with their old master locked, legalizes the rest with the new
ones and stops on ``check_placement``.

Keeping the unchanged nets' wires was tried twice on copies:

- With every guide kept, track assignment took every net again (115,011 vertical wires) and the first pass read
  825,179 violations over the old wires.
- With the guides of the nets that keep their wires removed (``dbNet::clearGuides``), the router took only the
  1,408 changed nets (17,187 guides), yet its first pass read 803,428 violations at 20% and the run ended on
  ``checkConnectivity`` errors on unchanged nets (``_00005_``: a scan net between two unmoved, unresized flops).
  The same treatment of the unchanged ``5_route.odb``, with one net rerouted, read one violation, so the cause lies
  in the ECO's changes; it was not found.

The top's ECO route (``flow/vdiv_array/stages/eco_route.tcl``) therefore removes every signal wire and routes the
whole top again on the incremental guides.

Slew at the tiles' pins
-----------------------

The flat view read tile 2's ``in_valid`` 81 ps worse for setup than the tile model (SS). Its report showed why:
the net arrives at the tile's pin with 736.8 ps of slew after 241.5 ps of wire, and the tile's input buffer takes
128.6 ps at that slew, while the model's checks are scalars. The tile's timing views give their pins no
``max_transition``, so neither the flow's repair nor sign-off held those pins to the kit's 320 ps. With
``set_max_transition 320 [current_design]`` in both top SDCs (``8e22b9b``), sign-off's electrical check on the
second routed top (single check run, ``build/signoff/x-elec``) reads:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 253 s
   fail slew/func/SS: 589 pins over; worst g_tile[7].u_tile/in_valid 1.288 ns (at most 0.32), ...
   fail slew/func/TT: 201 pins over; worst g_tile[7].u_tile/in_valid 1.301 ns (at most 0.32)
   fail slew/func/FF: 169 pins over; worst g_tile[7].u_tile/in_valid 1.331 ns (at most 0.32)

against 305 pins and 0.540 ns before. The worst nets run from one driver in the spine along a column of tiles to
the same input of four of them (``in_fmt``, ``in_rst``, ``in_op``, ``in_valid`` and the like). In the ECO,
``repair_design`` then found 426 slew violations and left 15 (up to 551.5 ps at ``g_tile[3].u_tile/in_fmt[0]``);
a second ``repair_design`` found 63 with its margin and inserted nothing, and ``-max_wire_length 60`` inserted
7,460 buffers. From ``cacc483`` the ECO puts a ``BUFx12f`` halfway between the driver and the farthest violating
load of each such net: 13 repeaters, after which the timer's report at global route lists no slew violation.

ECO reroutes
------------

Each ECO below started from the same ``5_route.odb`` and ran at 8 threads except the third, whose ECO stage ran
at 4 in a folder of its own and was copied in (its route ran at 8). Before routing, every one read setup +10.3 ps
at SS and hold +0.2 ps at FF (from -34.1 ps and -65.2 ps on the extracted wires). Violations after each pass of
the full reroute:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Router violations, pass 0, 1, 2, ...
   * - First route of the top (``5_route``, no ECO)
     - 8,529, 2,248, 1,897, 217, 84, ... 12 at pass 17, 2 at the end (pass 64)
   * - ECO of ``b94710e`` (resized cells locked in place, 91 overlaps)
     - 9,458, 3,047, 2,668, 1,201, 1,070, 979, 971, 918; stopped
   * - ECO of ``cacc483`` (overlaps fixed, slew limit on the tiles' pins, 13 repeaters)
     - 10,302, 3,581, 3,686, 1,925, 1,687, 1,603, 1,554, 1,469, 1,396; stopped
   * - Same, with a free site beside each new or resized cell (``6fd5a06``)
     - 10,015, 3,449, 3,430, 1,621, 1,287, 1,244, 1,152, 1,156, 1,150, 1,122; stopped
   * - Same, with the corner's free sites held by fixed fillers during legalization (``6a0046e``)
     - 10,088, 3,294, 3,316, 1,428, 1,191, 1,155, 1,048, 1,032; stopped
   * - Same, with the flow's layer adjustment in the ECO's incremental global route (``288c2a0``)
     - 10,088, 3,294; stopped, equal to the fourth run
   * - Fifth run's ECO database, every wire removed, then a full global route (overflow 9) before the reroute
     - 8,915, 2,303, 2,356, 281, 85, 56, 52, 52, 11, ... 3, 2; ended at pass 54 with 2 (66 minutes)

The markers at pass 5 lie at one place: 1,527 of 1,603 in the second run and 1,170 of 1,244 in the third within
20 um of the corner where the south band meets the spine's west edge, below tile 0 (x 80 to 100 um, y 10 to 30
um); the first route had 23 of its 81 pass-5 markers there. The types in the second run: end-of-line keep-out 649,
short 470, metal spacing 181, end-of-line spacing 129, cut spacing 119, cut short 30.

.. image:: array-16-eco-markers.png
   :width: 300
   :alt: the router's markers after pass 5 of the fourth ECO reroute, clustered at the spine foot's west corner

The picture (markers of the fourth run below after pass 5 in red, 2 um squares; tiles grey) is generated by
``python3 flow/scripts/marker_map.py build/vdiv_array/6_final.def build/vdiv_tile/views/vdiv_tile.lef
build/vdiv_array/reports/5_1_eco_drc.rpt-5.rpt runs/array-16-eco-markers.png``.

The corner holds 2,263 cells in 25 x 30 um before the ECO (797 ``HB4xp67`` operand delay cells, 694 scan flops),
up to 615 cells in a 10 x 10 um bin. The second run's ECO added 72 cells there (36 long-wire buffers from
``repair_design``, 31 hold buffers; in the copy below, the hold buffers there sat on scan paths from the operand
registers), resized 79 and moved 65. Putting the tile nets' repeaters in before
``repair_design`` (tried on a copy, not kept) left the count at 72: ``repair_design`` then buffered the wire from
each driver to its repeater at the same corner.

The fourth run kept the ECO's cells out of the corner: a placement blockage was not heeded by the legalizer (75
new cells still went in), so from ``6a0046e`` every free site of x 80 to 100 um, y 0 to 30 um (9,531 sites) holds
a fixed one-site filler while the ECO legalizes, and only 7 new and 3 resized cells stay there. Its reroute still
stalls at the same place: 938 of its 1,155 markers after pass 5 lie in x 80 to 100 um, y 20 to 30 um, on the
supply nets (146 markers), the operand registers' gated clock (``clknet_3_5__leaf_u_issue.g_operand[3].gated_clk_a``)
and operand nets. So the cells that the ECO adds are not the main cause; the full reroute itself does not fit the wires
of that corner, where the first route did, on guides that ``global_route -end_incremental`` kept for the
unchanged nets and drew for the changed ones (with ``-allow_congestion``, and no overflow report). Neither the
guides' overflow at the corner nor a reroute on a fresh global route has been tried.

Reading the ECO's global route then showed a difference from the flow's: the flow's global route reserves 25% of
M2 to M7 (``set_global_routing_layer_adjustment``, ``routing_adjustment`` 0.25), and the ECO's incremental route
set no adjustment. From ``288c2a0`` it uses the flow's, but the fifth reroute read exactly the fourth's counts in
its first two passes (10,088 and 3,294), so the incremental route's guides did not change, and it was stopped.

The cause was the guides. Global routing skips a net that has wires: on the ECO's database with its wires kept,
``global_route`` routed 87,522 um, only the changed nets. So, as read from that (the incremental route itself
reports no figures), the incremental guides drew the changed nets around the old wires, and the reroute, which removes every wire, then followed guides of two routes that do not fit
together at the corner. With every wire removed first, a full global route of the same database (the fifth run's
``5_1_eco_place.odb``, run by hand at 8 threads) gave overflow 9 (2 horizontal, 4 vertical at most; the flow's
own global route 19) and 1,038,119 um, and the reroute on it follows the first route's course: 281 violations
after pass 3 and 52 after pass 7, against 217 and 62. From the commit of this row the top's ECO route
(``flow/vdiv_array/stages/eco_route.tcl``) removes every wire and routes the top globally before routing in
detail.

Spreading the operand pins over 56 um of the spine's centre in place of 48 (every third M5 track, within the
plan's 60 um) was tried at placement on a copy of the flow: the corner's cell count at placement stayed at 1,888
against 1,876, so it was not taken further.

That reroute ended with 2 markers, both M6 shorts of ``tile_in_b[104]`` against ``g_tile[1]``'s obstruction at
its east edge (89.525 to 89.640 um), the kind that the first route left at tile 2. It was finished by the
committed ``finish.tcl`` (``vdiv_array_FINISH_IN=5_1_eco``; the routed database came from the by-hand script,
whose commands the committed ``eco_route.tcl`` now runs) and timed by sign-off (``--only slack,electrical``,
``build/signoff/x-eco5``):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 358 s
   fail slew/func/SS: 159 pins over; worst _08683_/A 0.4986 ns (at most 0.32), u_issue.g_operand[2].b_held[55]_reg/SI 0.4511 ns
   OPEN  slack        29 of 36 items passed, 359 s
   fail setup/func/SS: -0.088225 ns, u_issue.holdoff[1]_reg/QN to u_result.g_slot[2].u_gate.u_icg/ENA; 88 of 9496 endpoints miss
   fail hold/func/FF: -0.025669 ns, u_issue.g_operand[0].b_held[45]_reg/QN to u_issue.rm_held[2]_reg/SI; 17 endpoints miss

The ECO took slew from 589 pins to 159 and hold at FF from -41.3 to -25.7 ps, but setup at SS from -29.2 to
-88.2 ps: the full reroute draws every net anew, and the long nets from the issue unit in the south band to the
result slots' clock gates at the spine head (about 370 um) came out slower than on the wires that the ECO
repaired against. The ECO's figures before routing (+10.3 ps) therefore do not survive a full reroute; a second
round on the new wires, or an ECO route that keeps the unchanged nets' wires, is the next step. The database in
``build/vdiv_array`` is this finish; the sign-off figures of the README's table stay those of the second routed
top without its ECO, the only top with a full sign-off run.

Flat timing
-----------

Each path search in the flat view costs about one timing of the whole flat netlist, 2 s at 330,703 cells, so one
search per tile pin took about 2.2 hours a corner. From ``b17ea01`` the script searches pins together: pins whose
fanout endpoints are disjoint share a search that returns the worst path to each endpoint, and each path is
credited to the one pin of its group that reaches its endpoint. On tile 2 at SS the model view's 231 slacks equal
those of one search per pin, and the flat view's agree with the per-pin searches read for the same pins. On the
second routed top (``make flat-timing``'s command, each corner in a session of its own, run by hand), the 3,696
tile pins took 16 groups and 64 single searches, 181 to 235 s a corner after loading:

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Corner
     - Check
     - Median flat - model
     - Worst difference
     - Pins over 10 ps
     - Worst slack, model / flat
   * - SS
     - setup
     - -19.6 ps
     - -150.8 ps
     - 3,063 of 3,628
     - -29.2 / -29.2 ps
   * - SS
     - hold
     - -11.1 ps
     - +56.0 ps
     - 2,688
     - -4.2 / -4.2 ps
   * - TT
     - setup
     - -14.1 ps
     - -136.5 ps
     - 2,606
     - 
   * - TT
     - hold
     - -6.8 ps
     - +34.8 ps
     - 726
     - 
   * - FF
     - setup
     - -10.7 ps
     - -119.8 ps
     - 2,180
     - 170.3 / 154.6 ps
   * - FF
     - hold
     - -5.0 ps
     - -22.6 ps
     - 404
     - -41.3 / -27.8 ps

The differences follow the pins' kind (SS):

.. code-block:: text

   setup: in_valid -106.5, in_fmt -102.6, in_op -95.9, in_rst -89.8, in_dnan -89.5, in_rm -89.3 (broadcast inputs)
          in_a -21.9, in_b -22.5, in_mask -23.2; scan_in/out, mode, kill (abutted) -17.7 to -18.9;
          out_data, out_flags, out_retired, out_valid -10.0 to -10.9          (medians, flat - model, ps)
   hold:  mode, kill, scan (abutted) -34.2 to -35.4; outputs -9.3 to -11.9; in_a, in_b -10.5 to -10.9;
          in_fmt, in_op, in_rm, in_dnan +24.1 to +32.3

One cause is read from the paths: the broadcast inputs arrive with far more slew (above) than the models'
scalar checks assume. For the rest, the pattern fits the 5% early and late derate that the flat view puts on each
tile's own clock tree, about 200 ps long, which the views' scalar checks do not carry: about 10 ps worse on each
side for pins into or out of one tile, and more for pins between two tiles of a column. That is a reading of the
figures, not a traced path. At the worst paths the views are close at SS (-29.2 ps setup, -4.2 ps hold in both),
and at FF the model reads hold 13.5 ps worse and setup 15.7 ps better than flat. The 10 ps bar is missed on most
pins at every corner; the views need slew-dependent checks and the tile tree's derate before it can be met.
