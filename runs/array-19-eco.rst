Top timing ECO on the fourth top's routed wires
===============================================

This record covers the top's timing ECO on the fourth top's detailed route (``5_route.odb`` of
``runs/array-18-fourth-top.rst``, flow of ``78a6af9``, unchanged). The ECO stages are those of this record's
commits (``flow/vdiv_array/stages/extract.tcl``, ``eco.tcl`` and ``eco_route.tcl``, described in
``flow/README.rst``). Scratch sessions ran beside the stages at four threads, the routes at eight.

Vt swaps on the routed wires
----------------------------

On the extracted wires the fourth top missed setup at SS by 95.1 ps (50 endpoints; the finish's own report read
-94.9 ps). The worst path ran from ``u_issue.holdoff[0]_reg`` in the south band through three wire buffers up the
spine to the result slots' clock-gate enables, 956 ps of data, of which the launching ``SDFHx1`` took 134 ps into
13.4 fF and a ``BUFx3`` 83 ps into 37.7 fF. Every LVT logic cell on a failing path took its SLVT twin where the hold
slack at its output stayed at least 15 ps (``make swap-array``, five rounds):

.. code-block:: text

   eco: round 0, 102 cells to SLVT
   eco: round 1, 5 cells to SLVT
   eco: round 2, 2 cells to SLVT
   eco: round 3, 4 cells to SLVT
   eco: round 4, 3 cells to SLVT
   eco: 116 cells to SLVT on the paths that missed setup at SS

   extracted, before      setup SS -95.1 ps (TNS -2,646.8), hold FF -15.4 ps, 467 slew pins
   after the swaps        setup SS -48.5 ps (TNS -60.0),    hold FF -15.4 ps, 466 slew pins; SLVT 0.7% of cells

Swapping the registers too gave the same -48.5 ps, so they keep their flavour. What is left at SS is two endpoints
fed by ``res_ready``: the port's net crosses the die through three ``BUFx12f`` wire buffers to the south band, and
the last one drives 54 fF, after which an ``AND3x4`` takes 191 ps at its input slew.

Read once after all five rounds, the same swaps came out at -1,007.8 ps at SS (and -808.2 ps at TT, -689.3 ps at FF),
while the saved database read again gave -48.5 ps. The stage now times every corner after each round, and stops if
the worst setup slack at SS falls.

Sign-off on the swaps alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``5_1_swap.odb`` finished as the flow's finish does (``finish.tcl``, GDS streamed as ``make finish-array`` does) in a
folder of its own, and sign-off ran every check but design, bench, coverage, mutants, gatesim, goals, faults and
record there (``signoff run signoff/vdiv_array.toml -D array_out=...``, ``-j 4``, ``build/signoff/fb``):

.. code-block:: text

   PASS  lock, size, structure, equiv, placement, rtl, grid, crossings, lvs, macros, corners, power (4 of 4),
         clocks (16 of 16), constrained, exceptions, sdc, ir, drc (3 of 3, 208 windows), levels
   OPEN  slack        setup/func/SS -0.042507 ns, res_ready to u_issue.ready_held_reg/D; 2 of 9496 endpoints
                      hold/func/FF -0.020909 ns, iss_tag[0] to u_issue.u_tag_fifo.entry1[0]_reg/D; 36 endpoints
                      (TT -20.3 ps, 17; SS -15.0 ps, 4); shift mode the same
   OPEN  electrical   465 slew pins at SS (worst _08552_/A 0.687 ns), 2 capacitance pins
   OPEN  routing      the fourth top's 3 markers (2 M6 shorts of tile_out_retired[7], 1 M4 corner spacing)
   OPEN  parasitics   the 112 abutted nets (tool: row)
   ERROR rebuilt      the run's folder had no reports/power_sources.toml, which the floorplan writes; copied
                      in from the build, a run of rebuilt alone passed (build/signoff/fb-rebuilt)

Power 69.448 mW; IR drop 0.768% (5.377 mV); clock skew 71.3 ps, port skew 40.0 ps; 21,781 placed cells, 986,459 um of
wire. Setup went from -94.9 to -42.5 ps at SS, with hold, slew and routing as before.

The extractor rewrites the wires
--------------------------------

The first swap run extracted in the same session and saved its database afterwards. Its finished top read, in
sign-off's routing check (``--only routing,lvs,placement``, ``build/signoff/eco-layout``), thousands of new
violations, among them 1,233 corner spacings on M3, 2,621 on M4 and 2,159 on M5, while LVS and placement passed.
The database written after extraction holds every net's wire in another encoding (connected paths from pin to pin
in place of the router's segments; its DEF is 26 MB against 51 MB). Started on such a database, the
router read 875,651 violations at 20% of its first pass with one net to draw, where the same test on
``5_route.odb`` read 4 (14 at the pass's end). The earlier ECOs of the top saved their database after extracting in
the same session, which fits their routes' 803,428 and 825,179 violations on kept wires
(``runs/array-16-eco-reroute.rst``). The ECO now extracts in a session of its own that saves nothing
(``extract.tcl``), and every database above was made that way.

ECO with new cells
------------------

After the swaps, ``eco.tcl`` repairs on the same wires with new cells: ``repair_design`` found 339 slew
violations, resized 112 cells and inserted 293 buffers, one net took a halfway repeater (9 repeaters in all),
setup repair resized 7 cells (it could not buffer ``wire6291``, the ``res_ready`` net) and hold repair inserted 98
buffers. The new cells' figures, on the global route's estimate for the new nets:

.. code-block:: text

   setup SS -16.5 ps, hold SS +24.4, TT +14.4, FF +7.5 ps; no slew pin over the limit
   517 new or resized cells, legalized with 21,664 cells locked; 1,080 nets changed

The route draws only the nets with guides among the kept wires (``eco_route.tcl``, eight threads). Violations after
each pass, numbered from 0 as the router numbers them:

.. code-block:: text

   run                                              nets     pass 0   pass 1   pass 2   later
   changed nets only                                1,083    17,322   3,295    2,734    2,610 at 40% of pass 3; stopped
   + 2,065 kept nets over new cells, + the marker   3,148    28,776   3,409    -        1,458 in the report after pass 5,
                                                                                         1,588 after pass 6; stopped
   + the spine foot's corner held free of new       2,806    28,212   3,601    2,912    2,441, 2,255 and 2,108 after
     cells (x 80 to 100 um, y 0 to 40 um)                                               passes 3 to 5; killed in pass 6
                                                                                         at 2,003

A first run of the first kind, 17,288 and 3,340, was killed by the kernel for memory in pass 2, while sign-off's
timing sessions ran beside it; the third run was killed the same way in pass 6, while gate simulation's Verilator
build ran beside it (each route held about 22 GB of the machine's 47 GB). Its first passes took 15 to 20 minutes
each at eight threads, its later ones 3 to 5. The router cannot move a net without guides, so the second run also drew again every
kept net whose wire on M1 to M3 runs over a new or resized cell, on the guides of the first global route, and the
net with the detailed route's two markers (``tile_out_retired[7]``). Its report after pass 5 put 1,344 of its 1,458
violations in the corner where the south band meets the spine's west edge (x 80 to 100 um, y 0 to 40 um; 941 of
them at y 20 to 40 um), where 54 new and 29 moved or resized
cells of 633 stood; the report's largest classes were end-of-line keep-outs and shorts on M2 to M5. The third run holds every free site of that corner with a fixed filler while it legalizes, as
the second top's ECO did (``runs/array-16-eco-reroute.rst``).

Since none of these routes has come clean, the finish reads the swaps alone (``vdiv_array_FINISH_IN`` is
``5_1_swap``), and ``vdiv_array_FINISH_IN=5_1_eco`` finishes from the ECO with new cells only on request.

Own checks on the finished swaps
--------------------------------

``make swap-array finish-array`` rebuilt ``5_1_swap.odb`` and ``6_final`` in the build folder from the committed
stages; the final DEF and netlist are byte for byte those of the folder that sign-off judged above. The layout is
the fourth top's (``runs/array-18-routed.png``): no cell moved and no wire changed.

.. code-block:: text

   make vt-array          cells 21,780: LVT 21,632, SLVT 148 (0.7%) against 28%: PASS
   make check-abutment    24,808 routed signal nets, 112 joined by abutment, 0 other nets without wire: PASS
   make clock-tree-array  SS 393.0 to 491.9 ps, skew 98.9 ps; TT 305.8 to 380.4 ps, 74.6 ps; FF 252.7 to 317.8 ps,
                          65.1 ps: PASS at every corner (the swaps touch no clock cell)
   signoff --only gatesim 24 of 24 items passed, 1,945 s at -j 6 (build/signoff/gatesim-swap; the third ECO route
                          ran beside it until the kernel killed the route for memory)

Not run on this database: the scan-shift simulation (``make scan-array``), ``make ir-array`` and ``make
flat-timing``; their figures on the fourth top (``runs/array-18-fourth-top.rst``) were made on the same placement and
wires with 116 cells in another flavour.

Next
----

- The south band has no room left for the ECO's cells: every route above stalled in it. Leave room there at
  placement, or repair slew and hold before the detailed route with margins that the extracted wires justify
  (the detailed route's detours in the band made 466 slew pins where the global route's estimate showed none).
- Hold on the issue inputs: the south band's registers clock about 57 ps after the mean arrival that the input
  budget counts from; the ungated registers' trunk to the band (43.4 ps once extracted) is the place to gain it.
- ``res_ready``: the port's net needs repeaters along its course to the south band, which setup repair could not
  add on the routed wires (``makeBufferedNet failed for driver wire6291/Y``).
