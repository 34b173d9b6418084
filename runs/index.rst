Runs
====

Each row is a run that decided something, with its record in this folder. Slack is setup at SS and hold at FF, in
the functional mode, from the stage's own report unless the row names sign-off. Area is the cell area, which at the top
includes the sixteen tiles. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 22 9 12 9 9 9 9 8 11

   * - Record, run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``tile-01-mapping``, ``map -B 0.9``
     - tile
     - global route
     - -19.5
     - -
     - -
     - 0
     - -
     - -
   * - ``tile-01-mapping``, ``&nf`` (kept)
     - tile
     - global route
     - +7.6
     - 0
     - -
     - 0
     - -
     - -
   * - ``tile-02-placement``
     - tile
     - global route
     - +7.9
     - 0
     - +9.2
     - 0
     - -
     - -
   * - ``tile-03-clock-tree``
     - tile
     - clock tree
     - +2.3
     - 0
     - -8.0
     - -
     - -
     - -
   * - ``tile-04-route``, first route
     - tile
     - GDS, sign-off
     - -29.9 (sign-off)
     - -43.7
     - +10.4
     - 0
     - 0
     - 2,249
   * - ``tile-05-eco-signoff``, timing ECO before reroute
     - tile
     - ECO
     - +6.0
     - 0
     - +14.1
     - -
     - -
     - -
   * - ``array-01-floorplan``, run 2
     - top
     - placement
     - -271.6
     - -20,240
     - -
     - -
     - -
     - -
   * - ``array-01-floorplan``, run 6
     - top
     - global route
     - -94.3
     - -478
     - -
     - 2,328
     - -
     - -
   * - ``array-01-floorplan``, run 7
     - top
     - global route
     - -103.0
     - -253
     - -
     - 51,297
     - -
     - -
   * - ``array-01-floorplan``, run 8
     - top
     - placement
     - -40.0
     - -72
     - -
     - -
     - -
     - -
   * - ``array-02-global-route``, three builds
     - top
     - global route
     - -4.4, -24.5, -9.5
     - -4.4, -66.3, -29.8
     - +14.5
     - 0
     - -
     - 61,794
   * - ``array-03-power-grid``, fixed grid
     - top
     - global route
     - -14.1
     - -
     - -
     - 0
     - -
     - -
   * - ``array-10-clock-tree``
     - top
     - clock tree
     - +11.7
     - -
     - -18.4
     - -
     - -
     - -
   * - ``array-11-route``, run 4
     - top
     - global route after the tree
     - -150.9
     - -
     - -104.9
     - 8,269
     - -
     - -
   * - ``tile-06-signoff``, sign-off (SIGNOFF PASS)
     - tile
     - GDS, sign-off
     - +20.4 (sign-off)
     - 0
     - +13.0
     - 0
     - 0
     - 2,253
   * - ``array-12-operand-delay``, run A
     - top
     - global route after the tree
     - -36.5
     - -
     - -4.3
     - 73
     - -
     - -
   * - ``array-12-operand-delay``, run B
     - top
     - global route after the tree
     - -107.4
     - -
     - -3.7
     - 183
     - -
     - -
   * - ``array-12-operand-delay``, run C
     - top
     - global route after the tree
     - -71.0
     - -
     - -18.3
     - 177
     - -
     - -
   * - ``array-13-detailed-route``, south band 21.6 um
     - top
     - detailed route, stopped
     - -
     - -
     - -
     - -
     - 310 (router, iteration 15)
     - -
   * - ``array-13-detailed-route``, south band 25.92 um
     - top
     - global route after the tree
     - -26.1
     - -
     - -18.8
     - 40
     - -
     - -
   * - ``array-14-first-signoff``
     - top
     - GDS, partial sign-off
     - -52.8 (sign-off)
     - -462.6
     - -63.8
     - 0
     - 0 router, DRC not run
     - -
   * - ``array-15-signoff-fixes``, ECO before its reroute
     - top
     - ECO, reroute stopped at 918
     - +8.6
     - 0
     - -18.7
     - -
     - 918 (router, pass 8)
     - -
   * - ``array-15-signoff-fixes``, finished from the detailed route
     - top
     - GDS, sign-off
     - -29.2 (sign-off)
     - -450.5
     - -41.3
     - 3 / 5 / 19
     - 0 judged; 3 routing markers
     - -
   * - ``array-16-eco-reroute``, ECO with the overlaps fixed and the tiles' slew limit (8e22b9b, cacc483)
     - top
     - ECO reroute, stopped at pass 8
     - +10.3 (before routing)
     - 0
     - +0.2
     - -
     - 1,396 (router, pass 8)
     - -
   * - ``array-16-eco-reroute``, same with a free site beside new cells (6fd5a06)
     - top
     - ECO reroute, stopped at pass 9
     - +10.3 (before routing)
     - 0
     - +0.2
     - -
     - 1,122 (router, pass 9)
     - -
   * - ``array-16-eco-reroute``, same with the corner held free during legalization (6a0046e)
     - top
     - ECO reroute, pass 6 at landing
     - +10.3 (before routing)
     - 0
     - +0.2
     - -
     - 1,048 (router, pass 6)
     - -
   * - ``array-16-eco-reroute``, sign-off's electrical check with the new SDC (second routed top)
     - top
     - sign-off, one check
     - -29.2 (sign-off)
     - -
     - -41.3
     - -
     - 589 slew pins at SS
     - -
   * - ``array-17-third-top``, global route (63241e9)
     - top
     - global route
     - -120.3
     - -3,281.4
     - -12.6
     - 3 / 6 / 18
     - -
     - -
   * - ``array-17-third-top``, detailed route with V6 barred over the tiles (63241e9)
     - top
     - detailed route, stopped at pass 30
     - -
     - -
     - -
     - -
     - 21 (router, pass 30)
     - -
   * - ``array-17-third-top``, finished from the detailed route (ef2b563)
     - top
     - GDS, sign-off
     - -128.7 (sign-off)
     - -3,859
     - -44.1
     - 3 / 6 / 18
     - DRC pass (208 windows); 2 routing markers
     - -
   * - ``array-18-fourth-top``, tile rebuilt and signed off again (1b3e530 tile flow)
     - tile
     - GDS, sign-off
     - +20.4 (sign-off)
     - -
     - +13.0
     - -
     - pass
     - -
   * - ``array-18-fourth-top``, global route g2: centred stars, resistance-aware, clock cells held (78a6af9)
     - top
     - global route
     - -3.2
     - -
     - -1.5
     - 3 / 4 / 13
     - -
     - -
   * - ``array-18-fourth-top``, finished from the detailed route (78a6af9)
     - top
     - GDS, sign-off
     - -94.9 (sign-off)
     - -2,623
     - -20.9
     - 3 / 4 / 13
     - DRC pass (208 windows); 3 routing markers
     - -
   * - ``array-19-eco``, the fourth top's route with the ECO's Vt swaps (``5_1_swap``)
     - top
     - GDS, sign-off
     - -42.5 (sign-off)
     - -48.1
     - -20.9
     - 3 / 4 / 13
     - DRC pass (208 windows); 3 routing markers
     - 3,781 (cells)
   * - ``array-20-fitted-estimate``, fifth top: estimate fitted to extraction, global route (c663e5c)
     - top
     - global route
     - -20.3
     - -126.1
     - +3.7
     - 3 / 2 / 8
     - -
     - -
   * - ``array-20-fitted-estimate``, sixth top: tie cell a load, second slew repair; route stopped in pass 15
     - top
     - global route
     - -26.0
     - -170.2
     - +0.8
     - 4 / 3 / 12
     - 118 router violations in pass 15
     - -
   * - ``array-20-fitted-estimate``, fifth top with ECO (hold buffers, bars) and swaps to 15 ps (e89957b)
     - top
     - GDS, sign-off
     - +4.8 (sign-off)
     - 0
     - +6.3
     - 3 / 2 / 8
     - DRC pass (208 windows); 1 routing marker (M4, VSS)
     - -
   * - ``array-21-slew-eco-and-views``, fifth top: ECO with ties, slew and hold; route not clean
     - top
     - ECO route
     - +7.7
     - 0
     - +6.0
     - -
     - 78 router violations after 117 min
     - -
   * - ``array-21-slew-eco-and-views``, fifth top's final with derated, slew-indexed tile views
     - top
     - sign-off slack
     - +4.8 (sign-off)
     - 0
     - +6.3
     - 3 / 2 / 8
     - -
     - -
   * - ``array-22-seventh-top``, tile rebuilt from an empty build folder (c065ea3)
     - tile
     - GDS, sign-off
     - +20.4 (sign-off)
     - 0
     - +13.0
     - 0
     - SIGNOFF PASS
     - 2,253.1
   * - ``array-22-seventh-top``, seventh top: output load limit in the views, ties, 30% slew margin (f19476c)
     - top
     - global route
     - -21.9
     - -142.3
     - +1.3
     - 3 / 2 / 19
     - -
     - 63,454.8
   * - ``array-22-seventh-top``, seventh top with ECO, mending and swaps (aa424f0)
     - top
     - GDS, sign-off
     - -11.9 (sign-off)
     - -26.8
     - +6.2
     - 3 / 2 / 19
     - SIGNOFF_DRC; 1 routing marker (M4, VDD)
     - -
   * - ``array-23-wire-eco``, trial: seventh top's route with wire repeaters, tile output buffers, capped ECO and
       mending routes (not adopted)
     - top
     - final, sign-off slack and electrical only
     - +5.7 (sign-off)
     - 0
     - +6.2
     - 3 / 2 / 19
     - 5 router markers (4 M6 shorts of net1393 into tile 2's edge)
     - -
   * - ``array-23-wire-eco``, second trial: mending with bars at every edge pin of a marker net (not adopted)
     - top
     - final, sign-off slack and electrical only
     - +5.7 (sign-off)
     - 0
     - +6.2
     - 3 / 2 / 19
     - 1 router marker (M3 short, south band)
     - -
   * - ``array-24-mended-top``, second mending rounds at the trial's M3 short: both nets, a keep-out, the full
       schedule, the longer net alone (the last is the flow's)
     - top
     - second mending
     - -
     - -
     - -
     - 3 / 2 / 19
     - 1 / 11 / 1 / 1 router markers
     - -
   * - ``array-24-mended-top``, ECO with a slew repeater on each net over the limit (stopped, not adopted)
     - top
     - ECO route, pass 12
     - +13.2 (ECO estimate)
     - 0
     - -0.1
     - 3 / 2 / 19
     - 64 router markers at pass 12 (61 of 68 at pass 10 in the south band's corner)
     - -
   * - ``array-24-mended-top``, eighth top: wire and load ECO, two capped mendings, swaps (c605be2)
     - top
     - GDS, sign-off
     - +5.7 (sign-off)
     - 0
     - +6.2
     - 3 / 2 / 19
     - DRC pass (sign-off); 1 M3 short (LVS and routing), 1 routing marker (M4, VDD)
     - -
   * - ``array-25-ninth-top``, global route with a second slew repair after legalizing (scratch, four threads)
     - top
     - global route
     - -5.0
     - -5.0
     - -1.6
     - 3 / 3 / 12
     - -
     - -
   * - ``array-25-ninth-top``, global route with the second repair and M3 and M4 lowered at the spine's foot
       (detailed route stopped at its start, not adopted)
     - top
     - global route
     - -61.0
     - -
     - -27.8
     - 6 / 11 / 36
     - -
     - -
   * - ``array-25-ninth-top``, ninth top: both levels rebuilt from an empty build folder through make (5d4b898)
     - top
     - GDS, sign-off
     - +16.6 (sign-off)
     - 0
     - +6.2
     - 3 / 1 / 5
     - DRC pass (sign-off); 2 M3 shorts (LVS and routing), 1 M4 spacing to tile 0, 1 M4 corner spacing (VSS)
     - -
   * - ``array-26-tenth-top``, tile with the kill register cleared on reset (2373309)
     - tile
     - GDS, sign-off
     - +20.0 (sign-off)
     - 0
     - +4.5
     - 0
     - SIGNOFF PASS
     - 2,213.9
   * - ``array-26-tenth-top``, tenth top: both levels rebuilt through make after the repair (2373309)
     - top
     - GDS, sign-off
     - +21.9 (sign-off)
     - 0
     - +7.1
     - 4 / 7 / 18
     - DRC and LVS pass (sign-off); 0 router violations; 1 M4 corner spacing (VSS) in sign-off's routing check
     - -
   * - ``array-27-eleventh-top``, eleventh top: slew repeaters at global route, supply vias before the route (6465bce)
     - top
     - GDS, sign-off
     - +19.3 (sign-off)
     - 0
     - +6.6
     - 5 / 9 / 33
     - DRC passes; LVS misses on 2 shorts; 3 router markers at tile 0's south-east corner; slew and flat timing met
     - -
   * - ``array-28-corner-trials``, third mending rounds at tile 0's south-east corner, window of 1.5 um (a0a4427)
     - top
     - detailed route (trial)
     - -
     - -
     - -
     - -
     - 9 router markers after pass 14, against 3 before; stopped
     - -
   * - ``array-28-corner-trials``, third mending round with new guides, window of 1.0 um (a0a4427)
     - top
     - detailed route (trial)
     - -
     - -
     - -
     - -
     - 63 router markers after pass 5; stopped
     - -
   * - ``array-28-corner-trials``, tile sign-off with the extended kill sweep (53da93a)
     - tile
     - sign-off
     - +20.0 (sign-off)
     - 0
     - +4.5
     - -
     - SIGNOFF PASS, 27 checks
     - -

The project's own checks have records of their own: ``checks-01-scan-shift`` (every chain of both levels),
``checks-02-ir-drop`` (static drop of each level) and ``checks-03-flat-timing`` (tile models against flat timing;
its grouped search and the figures on the second routed top are in ``array-16-eco-reroute``).
Sign-off's recorded figures are in ``signoff.csv``, which ``signoff run --record`` writes.
