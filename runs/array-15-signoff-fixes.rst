Top sign-off misses: constraints, scan order, ECO and grid vias
===============================================================

This record covers the work on the misses of the first top sign-off run (``runs/array-14-first-signoff.rst``):
first sign-off runs of single checks on the array-14 databases (``-D array_out`` to that build, folders
``x-a`` to ``x-drc``), then a rebuild of the top from synthesis with the fixes that needed one.

Checks on the array-14 databases
--------------------------------

Crossings
~~~~~~~~~

The 1,910 unlisted crossings were the register port's own, not scan paths: the ``[[crossing]]`` entries named the
registers by their output nets (``u_regport.req_held``), and in the final netlist each scan flop drives another
net from ``QN``. With the instance names (``u_regport.req_held_reg``, ``u_regport.addr_held[*]_reg``) the check
passes, 6 of 6 items. Shift mode gets an entry of scheme ``other`` for the resets, which test mode passes around
their synchronizers.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 65 s
           note: mode shift only shifts scan chains, and was not searched
           note: listed with a reason, and not verified: other/rst_n

Shift-mode timing
~~~~~~~~~~~~~~~~~

The shift SDC had none of the functional mode's bounds, so the reset pins' removal into the synchronizers
(-107.9 ps) and the synchronized register-port crossings (142 hold misses at FF) were timed as synchronous paths.
It now has the same exceptions, with the reset bound at one 10 ns shift cycle: a 1,111 ps bound after the quarter
cycle outside read -1.9 ns of recovery on ``reg_rst_n``, and taking the resets out of the shift budget failed
``sdc`` ("[0, 0] ns ... max above 0"). With both, ``sdc`` passes 21 of 21, and shift mode shows no recovery or
removal miss; its hold misses are the functional mode's (below).

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 1560 s
   fail hold/shift/FF: -0.063812 ns, u_regport.ack_held_reg/QN to u_handshake_reset.delay1_reg/SI; 33 endpoints

Parasitics
~~~~~~~~~~

The 112 nets without parasitics are the chain nets between the tiles of a column, which the specification joins by
abutment, so they have no wire to extract. The check cannot tell such a net from an unrouted one; the pending row
starts with ``tool:``. ``make check-abutment`` (``scripts/abutted_nets.tcl``) stands in: every signal net of the
routed top that has no wire must be two tile pins that touch. On the array-14 database it found 25,775 routed nets,
112 joined by abutment and no other net without wire, and it failed on a copy with the wire of one net
(``_00000_``) removed (``tests/abutment/break_wire.tcl``).

DRC
~~~

The deck ran on 208 of the die's 1,040 windows in 60 minutes with five jobs. Apart from 166,092 markers in 16 rules
that stock blocks break too, it found two rules that they do not:

.. code-block:: text

   fail rule/M5.AUX.3: 31130 of 'M5 may not bend' at (92.04, 14.87) ... ; stock blocks have none
   fail rule/M6.AUX.3: 32 of 'M6 may not bend' at (77.58, -0.02) ... ; stock blocks have none

Both are in the power grid's via stacks from the M2 rails to the M7 straps. pdngen's two-cut via between M4 and M5
(``VIA45_1_2_58_58``) has an 82 nm pad on M5, which is a vertical layer, a 54 nm fill bar beside it, and in the
streamed GDS a 120 nm box; with the 46 x 54 nm pad of the M5 to M6 via they make a cross. At the stacks on the die's
south and north rails there is no M6 fill bar, and the M6 pads make a cross with the M7 via's bar. Two pdngen
settings were tried on the floorplan: ``-fixed_vias`` with the kit's vias left every stack out (1,001 PDN-0110
warnings), and ``-max_columns 1`` built one-cut stacks without the M5 fill. The finish stage now straightens the
stacks instead (``flow/vdiv_array/stages/grid_vias.tcl``), so that the stacks keep their two cuts on V2 and V3. On a
copy of the array-14 database it made 22,271 M4 to M5 vias one-cut, removed 22,243 fill bars and trimmed 45 edge
vias; streamed to GDS, the top cell's merged M5 went from 22,271 polygons that are not rectangles to none, and M6
from 28 to none. That count is the project's own reading of the geometry, not the deck.

Clock tree and flat timing scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_tree.tcl`` had stopped at its time-out on the top: one regular expression with a lazy group over the
176 kB tile Liberty ran for minutes for each tile. Cut out by string search, the pin's group takes no time, and the
script ran in 63 s at SS on the array-14 databases: 384.1 to 496.5 ps from the clock port, skew 112.4 ps against
100 ps. The latest registers were the issue unit's behind its control gate, the earliest the result slots'.

``scripts/flat_timing.tcl`` read the SDC before the wires and without declaring the tree built, so the port budgets
were set against an ideal clock: its model view read -445.3 ps. Read after the SPEF with the tree built, the model
view at SS gives -52.8 ps setup and -24.2 ps hold, as sign-off's -52.8 ps and -23.0 ps. The flat view (330,703
cells) took 1,064 s for its first 500 of 3,696 tile pins, about 2.2 hours a corner; it was stopped. The pins' own
slack, which takes no path search, equalled the worst path's setup slack on nine pins of the flat view but read
hold up to 70 ps high, and in the model view differed from the path search by up to 29 ps in setup, so the script
keeps the path search.

Rebuild
-------

The rebuild ran from synthesis (the setup file had changed since the last build in this folder) with the flow of
``73562bd``; its finish stage ran with ``grid_vias.tcl`` of ``6ba7918``.

Scan order
~~~~~~~~~~

Chain 8 now ends with the 79 flops on ``reg_clk``, so the chains cross between the two clocks once, from a clk flop
into a reg_clk flop, and no chain ends on a synchronizer's first stage. The clock port of each flop is found by
tracing its clock pin through gates and buffers.

.. code-block:: text

   scan: 3466 flops on clk, 79 on reg_clk
   scan: chain 8 has 443 flops, inverting

Stages
~~~~~~

.. code-block:: text

   stage              setup SS    hold FF     notes
   clock tree         +26.1       -50.9       scan_in[8] to u_regport.u_req_sync.stage1_reg/SI stuck at -53 ps in repair
   global route       -63.3       -28.9       overflow 3 / 5 / 19; worst setup addr_held and reg_rst_n into counters
   detailed route     -34.1       -65.2       extracted in the ECO; 2 router violations (M6 shorts at tile 2's east edge)
   ECO, before route  +8.6        -18.7       31 clock buffers ahead of 16 result-slot gates, 185 + 123 buffers
   finish (5_route)   -34.0       -65.2       the finish's own report, flow mode; skew 110.3 ps at SS

The global route's worst setup paths start at ``reg_rst_n``, through the reset synchronizers' test-mode bypass, which
the flow's own mode leaves open, and at the register port's held address into the counters.

The ECO repaired setup and hold on the extracted wires. Its hold repair left -18.7 ps at FF on one counter's scan
input (RSZ-0064). Its full reroute began at 9,458 violations and stood at 9,458, 3,047, 2,668, 1,201, 1,070, 979,
971 and 918 after eight passes in 75 minutes, where the detailed route before it had reached 84 after its fifth;
the reroute was stopped, and the top was finished from the detailed route (``make finish-array
vdiv_array_FINISH_IN=5_route``), so the finished top has no ECO and no clock trim. Two changes came from the stopped
ECO: the leftover hold endpoints now get a delay cell, and a second ECO session on a copy of the detailed route
aborted in OpenSTA when the new code read a timing path after ``insert_buffer``; with the endpoint names taken
first, the same ECO on the copy ended with setup +8.6 ps at SS and hold +0.2 ps at FF before routing (13 delay
cells). Why the reroute converged so much slower than the first route is not known yet. Routing that ECO's database on its old wires instead (every unchanged net kept) stood at 825,179 violations 40% into the first pass and was stopped, as the tile's ECO had shown, so the full reroute stays.

Sign-off of the second top
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/vdiv_array.toml --only`` every check but design, bench, coverage and mutants, ``-j 8``
(design, bench and coverage ran in a run of their own; gate simulation and mutants, below). The crossings entry for
chain 8's scan output was added after this run and passes alone (7 of 7).

.. code-block:: text

   PASS  lock, rebuilt, size, structure, equiv, rtl, placement, grid, corners, lvs, macros, constrained,
         exceptions, sdc;  design, bench (16 of 16), coverage (own run)
   pass  power (69.4 mW at the workload, 16 tiles at 4.013 mW each), ir (VDD 0.56%, VSS 1.00%),
         clocks (port skew within 5% of the period), drc -- each failed only on its stale pending row
   FAIL  crossings    qualified/u_regport.addr_held[*]_reg: scan_out[8] takes u_regport.wdata_held[*]_reg
   ERROR gatesim      Verilator threw signal 9 (memory taken by a concurrent run)
   OPEN  slack        setup/func/SS -29.2 ps, u_issue.holdoff[0]_reg/QN to u_result.arrived[14]_reg/D, 28 endpoints
                      hold/func/FF -41.3 ps, scan_in[8] to u_regport.u_req_sync.stage1_reg/SI, 21 endpoints
                      output_setup/shift -1.57 ns, u_regport.wdata_held[19]_reg/QN to scan_out[8]
   OPEN  electrical   slew over 0.32 ns on 305 pins at SS, worst 0.540 ns at _10908_/C
   OPEN  parasitics   112 of 25,895 loaded nets (the abutted chain nets)
   FAIL  routing      Short/M6: 2, tile_in_b[166] against g_tile[2]'s obstruction at (89.583, 137.424) and
                      (89.583, 140.176); Corner_Spacing/M4: 1, VSS against operand_delay_iss_b_156_net at
                      (89.072, 7.044)
   N/A   antenna, frozen
   pass  drc          208 of 1,040 windows; 158,102 markers in 15 rules that stock blocks break too, none in
                      another rule (M5.AUX.3 and M6.AUX.3 are gone with the straightened grid vias)
   PASS  levels
   ERROR goals        the bench's figures are in the other run (design, bench and coverage passed there)

Gate simulation and the mutants ran in a run of their own (``--only gatesim,mutants``, ``-j 3``), after the first attempt's
Verilator build was killed for memory beside the other runs:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3014 s
   PASS  mutants      all 90% (27 of 30 caught, 1 proved equivalent; at least 85%),
                      control 75% (15 of 20, 1 equivalent, 1 set aside; at least 70%), 4193 s

The mutants' survivors are listed in ``tests/README.rst``; mutant 20 of the earlier run is caught by the
``positions`` vectors now, and 30 still survives them.

The shift-mode output miss is the functional mode's register-port bound (1,111 ps from the held address and data
to clk) applied to scan_out[8], which chain 8 now drives from a reg_clk flop, on top of the quarter cycle outside.
The shift SDC now bounds those flops only to the core's registers; timed again on the same database (``--only slack``), shift mode shows no output miss, and its misses are the functional mode's hold misses.

The project's own checks on the second top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   make check-abutment   25,783 routed signal nets, 112 joined by abutment, 0 other nets without wire: PASS
   make vt-array         SLVT 0.3% (62 of 22,742 cells): PASS
   make ir-array         top worst 1.173% (VSS 8.21 mV at TT, 134.2 mW with 16 tiles), tile 0.307%,
                         sum 1.480% against 3%: PASS
   make scan-array       16 chains of the routed netlists (tile 281 or 282 flops through each column, top 443 or
                         444), 2,512 shift cycles in Verilator, 25 checks: PASS, 548 s
   clock_tree.tcl        SS 365.2 to 494.1 ps, skew 128.9 ps: FAIL
                         TT 288.8 to 390.8 ps, skew 102.0 ps: FAIL
                         FF 245.1 to 343.6 ps, skew 98.5 ps: pass

The earliest registers are the register file's report counters (``u_registers.g_report[*].count``), which the
result-slot trim of the ECO would not have moved; the latest are the tiles' last flops and the register port's
request synchronizer. The trim now also takes ungated registers, grouped by their leaf clock buffer. Run on this
database's extracted wires at SS (decisions only, nothing saved), it would put 2 to 4 buffers ahead of eight
leaves of the ungated register tree, whose registers come 39 to 61 ps before the mean of 459.3 ps, beside the
result slots' 31; it has not run in a full ECO.

.. image:: array-15-routed.png
   :width: 320
   :alt: the second routed top, metals M2 to M7 (flow/scripts/gds_picture.py)

The picture is the finished GDS drawn by ``flow/scripts/gds_picture.py``: the two columns of tiles, the spine
between them, the south band with the operand registers, the pocket and spine head in the north, and the keep-out
in the north-east corner.
