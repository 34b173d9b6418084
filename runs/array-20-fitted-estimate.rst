Fifth top: wire estimate fitted to extraction, hold swaps to RVT, bars at the tiles' edges
========================================================================================

This record covers the fifth routed top, built from placement with the wire estimate fitted to the fourth top's
extraction (``c663e5c``), its ECO (``e855031``, ``6fd1fc1``), and a sixth top that adds two fixes at placement and
global route (below). Stages ran at eight threads through make, each top in a build folder of its own; scratch
sessions beside them at four threads.

Why the estimate was fitted
---------------------------

Every top so far lost about 90 ps of setup between global route and extraction (the fourth: -3.2 ps at SS on the
global route's estimate, -95.1 ps on the extracted wires), and its slew repair left hundreds of pins over the limit
that the estimate had not shown. ``scripts/fit_layer_rc.py`` compares the fourth top's routed DEF with the SPEF that
the finish extracted from it (24,808 routed nets; sign-off's own extraction gives the same 194.513 pF in total):

.. code-block:: text

   total capacitance   extracted 194,513 fF   fitted 194,181 fF   platform's values 161,880 fF
   total resistance    extracted 26,441 kOhm  fitted 26,443 kOhm  platform's values 28,644 kOhm
   layer   length (um)   R fitted / platform (Ohm/um)   C fitted / platform (fF/um)
   M2         46,156       29.73 / 46.23                  0.156 / 0.185
   M3        267,358       31.29 / 36.33                  0.163 / 0.154
   M4         77,652       18.04 / 20.31                  0.172 / 0.189
   M5        281,590       18.99 / 19.30                  0.214 / 0.172
   M6        104,690       11.88 / 11.86                  0.194 / 0.176
   M7        209,013       12.51 / 12.53                  0.236 / 0.147

The long nets and the clock trunks run on M5 to M7, where the platform's capacitance is 10% to 60% low. The fitted
values (``flow/vdiv_array/layer_rc.tcl``) now set every top stage's estimate, and the placement estimate takes the
extracted totals over the routed length (26.8 Ohm/um, 0.197 fF/um, against 32.3 and 0.173).

Stages of the fifth top
-----------------------

Flow of ``c663e5c``: the fitted estimate, and at global route a slew and capacitance margin of 20% (10% before)
and hold repair to 15 ps (10 before). Synthesis, floorplan and global placement as the fourth top's.

.. code-block:: text

   stage              setup SS   hold FF   notes
   placement          +19.0      +16.8     20,488 cells, utilization 63.0%
   clock tree         +7.7       +1.2      22,008 cells; clock latency at SS 466.4 to 519.4 ps, skew 52.9 ps
   global route       +24.3      -10.6     first route, overflow 0
                      -20.3      +3.7      after repair, legalization and the incremental route; overflow 3 / 2 / 8,
                                           22,964 cells; 80 pins over the slew limit in the flow's mode
   detailed route     -          -         52.5 min, peak 24.9 GB; 14,355 violations after pass 0, 2,620, 2,168,
                                           341, 125, 100, then 59 to 3 by pass 30; 3 left after pass 64
   extracted          -0.5       -14.7     hold TT -8.2, SS +1.4; 139 slew pins (flow's mode); 5_route.spef

Setup on the extracted wires is now within a picosecond of the global route's first estimate and 20 ps better than
its last, where the fourth top lost 92 ps. Repair at global route found 301 slew violations (385 buffers in 242
nets, 128 cells resized) and 602 hold endpoints below the 15 ps margin, of which it could raise the worst to
+3.7 ps with 3 buffers; legalization and the incremental route then took setup from +24.3 to -20.3 ps (the
``u_elements_retired_early`` counter's carry chain, 16 gates of LVT) and left 80 pins over the slew limit.

The three markers are of the kind that every top route has left: a net's M7 wire a track or two inside a tile's
east edge, with a V6 cut and an M6 stub into the tile's obstruction (``tile_in_b[42]`` at tile 0, ``net1397`` at
tiles 2 and 3):

.. code-block:: text

   Short  M6  inst:g_tile[0].u_tile  net:tile_in_b[42]  (89.525, 30.912) - (89.640, 30.944)
   Short  M6  inst:g_tile[3].u_tile  net:net1397        (89.589, 176.896) - (89.640, 176.928)
   Short  M6  inst:g_tile[2].u_tile  net:net1397        (89.589, 132.288) - (89.640, 132.320)

Hold swaps
----------

The swap stage (``eco.tcl`` with ``ECO_SWAPS_ONLY=1``) now swaps for hold too, after the setup swaps: every LVT or
SLVT cell on a path that misses hold by 6 ps at any corner takes its RVT twin, and so does a register that launches
such a path, where the setup slack at SS of every data pin stays at least 40 ps. On the fifth top's extracted route:

.. code-block:: text

   extracted           setup SS -0.5 ps    hold FF -14.7 ps (TNS -108.9)  TT -8.2   SS +1.4
   SLVT swaps (2)      setup SS +7.7 ps    hold unchanged
   RVT swaps (108)     setup SS +7.7 ps    hold FF -1.2 ps (TNS -1.5)     TT +15.9  SS +18.4

The paths left are the issue inputs into the tag FIFO and the outstanding count, whose cells are all RVT now
(``iss_tag[3]`` through two ``BUFx2``, an ``OA21x2`` and a ``BUFx2`` into ``u_issue.u_tag_fifo.entry1[3]``).

Two traps met on the way, both now handled in the stages:

- RVT Liberty read after the database left the swapped cells without timing arcs: the saved database, read so,
  read hold at FF +6.0 ps where it is -7.7 ps after the first version of the swaps (``report_checks -through`` an
  RVT cell found no path). ``flow/vdiv_array/stages/rvt.tcl`` reads it before the database, for the ECO and the
  finish.
- The first version swapped LVT cells only. An ``OA21x2`` in SLVT, which repair had put on the ``iss_tag`` paths
  for setup, then held the worst path at -7.7 ps; taking SLVT cells and launching registers too gave -1.2 ps.

On the fourth top's route the same swaps took 96 cells to RVT and hold at FF from -15.4 to -7.2 ps (LVT cells only).

ECO with hold repair alone, and bars at the tiles' edges
-------------------------------------------------------

``make eco-array`` with ``vdiv_array_ECO_REPAIRS=hold`` (now the default) runs the same swaps, then hold repair
alone to the swaps' 6 ps target: it found 4 endpoints and inserted 2 buffers (hold at FF +6.0 ps on the global
route's estimate for the new nets, setup +7.7 ps at SS). The route's 3 markers lie at the tiles' east edges, so the
stage puts an M7 bar across the edge at each (``edge_bars.tcl``) and draws again the marker nets, the nets with an
M7 wire or V6 cut under a bar, and the 3 nets whose low wires run over a new cell:

.. code-block:: text

   first run    13 nets: 113 violations after pass 0, 30, 9, then 1 from pass 3 to pass 24, 6, 13, 69, 273 by
                pass 49; stopped. The one violation was M7 spacing between a bar and the kept net _02811_, whose
                wire ran just outside it; the router cannot move a net without guides.
   second run   nets within 0.1 um of a bar drawn again too (_02811_), 14 nets: 130, 29, 8, 0 after pass 3;
                17.3 min at eight threads, peak 23.6 GB

The finish (``6_final``, its own timing on the extracted wires) reads setup +7.7 ps at SS (+84.1 TT, +133.3 FF)
and hold +6.0 ps at FF (+15.9 TT, +18.3 SS); clock latency at SS 392.6 to 466.3 ps on its report. It first stopped on
DPL-0050 (no filler for the RVT implant); it now fills with the fillers of every flavour in the database.

The build folder holds this top. Its stages up to the global route were built again from the committed stage
scripts after an unrelated run had overwritten its placement and clock tree: ``5_1_grt.odb`` came out byte for
byte the same, so the detailed route and the ECO stand on what the committed flow builds. The ECO and finish ran in
a scratch folder and were copied in behind their stamps; ``make finish-array`` then had nothing to do but the GDS.

Own checks on the ECO's result (``make vt-array``: 22,949 cells, SLVT 57, RVT 108; ``make check-abutment``:
25,976 routed signal nets, 112 joined by abutment, 0 other nets without wire, PASS) and on the final top
(``build/vdiv_array``, after the swaps below):

.. code-block:: text

   make vt-array          cells 22,949: LVT 22,751, SLVT 87 (0.4%), RVT 111; PASS against 28%
   make clock-tree-array  SS insertion 373.3 to 444.1 ps, skew 70.8 ps; TT 287.5 to 343.9, 56.4 ps;
                          FF 238.8 to 289.5, 50.6 ps; 4 of 4 each, PASS against 595 ps and 100 ps
   make ir-array          top 1.113% (VSS 7.79 mV at TT, 135.963 mW with 16 tiles; VDD 0.939%), with the tile's
                          share 1.420% against 3%: PASS (268 s)
   make scan-array        16 chains, 2,512 cycles, 25 checks: PASS (408 s at three threads)
   make flat-timing       SS: setup differs by up to 58.1 ps (2,586 of 3,628 pins over 10 ps), hold 39.7 ps
                          (2,753); TT 49.9 ps (2,465) and 28.3 ps (437); FF 42.2 ps (2,094) and 21.5 ps (189):
                          FAIL. Worst slack at SS: setup +5.0 ps in the model view, +2.4 ps flat; hold +23.0 ps in
                          both; at FF hold +6.1 ps in both

``runs/array-20-routed.png`` is the routed top (``make picture-array``; the tiles are drawn as their outlines).

Sign-off
--------

Sign-off ran every check but design, bench, coverage, mutants, gatesim, goals, faults and record (``signoff run
signoff/vdiv_array.toml -D array_out=...``, ``-j 4``), first on the ECO's result (``build/signoff/t5e``):

.. code-block:: text

   OPEN  slack        setup/func/SS -3.3 ps, iss_valid into u_issue.g_operand[8].u_gate_a.u_icg/ENA, 5 of 9,496
                      endpoints (TNS -10.3 ps); hold passed at every corner, in both modes
   OPEN  electrical   136 slew pins at SS, 43 at TT, 35 at FF; no capacitance pin
   OPEN  routing      1 M4 corner spacing, VSS and _02855_ at (83.409, 17.310) um; no marker at the tiles' edges
   OPEN  parasitics   the 112 abutted nets (tool: row)
   PASS  the others that ran; the run was stopped during DRC, once the setup miss was understood

The flow had read that path at +7.7 ps. Its input budget counts from the register whose clock arrival lies nearest
the mean (``at_mean_arrival``); the flow chose it before it read the extracted wires, and its choice,
``u_result.g_slot[12].data_held[34]``, arrives at 427.1 ps at SS where sign-off's,
``u_result.g_slot[15].data_held[13]``, arrives at 442.2 ps. Read again after the wires, the flow's timing gave -3.0
ps on the same database. The swap stage after the ECO now does that (``ECO_SIGNOFF_BUDGETS=1``) and swaps to a
15 ps setup target (``ECO_SETUP_TARGET_PS``): 30 cells to SLVT and 3 to RVT, setup -3.0 to +5.6 ps at SS, hold
+6.1 ps at FF. A one-corner session that reads the wires before the constraints, as sign-off's timing does, read
+4.0 ps setup at SS, +6.1 ps hold at FF and +15.9 ps hold at TT (on the ECO's result it had read -4.5 ps where
sign-off read -3.3 ps). The finish also reads the constraints again after the wires.

Sign-off on the final (``build/signoff/t5s2``; the build folder holds the same database):

.. code-block:: text

   PASS  slack        setup +4.8 ps at SS (res_ready into u_issue.ready_held_reg), +101.2 at TT, +150.4 at FF;
                      hold +6.3 ps at FF (u_issue.g_operand[0].b_held[59] into u_issue.u_tag_fifo.entry0[6]),
                      +16.0 at TT, +23.0 at SS; shift mode: setup +158.1 ps at SS, hold +6.3 ps at FF. Its item
                      list failed only on the pending row, which nothing failed under any more; the row is removed
   OPEN  electrical   136 slew pins at SS (43 TT, 35 FF), worst 0.577 ns at slew_repeater7064/A on the TIEHI net
                      and 0.571 ns at _07704_/A (an operand register's QN net round the south band)
   OPEN  routing      the same M4 corner spacing, VSS and _02855_
   OPEN  parasitics   112 of 26,088 loaded nets, the abutted ones (tool: row, tried again on signoff 1.6d)
   PASS  lock, rebuilt, size, structure, equiv, crossings, rtl, grid, lvs (7 of 7, with the RVT cells), placement,
         corners, macros, power (4 of 4), clocks (16 of 16), exceptions, constrained, sdc, ir (VSS 0.82%, VDD
         0.55%)
   PASS  drc          3 of 3; 201,493 markers on 208 of the die's 1,040 windows, all in 16 rules that stock
                      blocks break
   figures            power 69.75 mW, 990,880 um of wire, 21,184 timed endpoints; 20 checks passed

With the slack row out of ``signoff/pending``, ``signoff run signoff/vdiv_array.toml --only slack`` on the build
folder (``build/signoff/slack-final``) read ``PASS slack 36 of 36``, setup +4.838 ps and hold +6.334 ps.

Gate simulation (``signoff run ... --only gatesim``, in runs of their own): 24 of 24 on the ECO's result before the
last swaps (1,985 s, ``build/signoff/gatesim-t5e``), and 24 of 24 on the final (2,137 s, ``build/signoff/gatesim-final``).

The mending stage alone (``mend.tcl``, the same bars with no ECO) ran twice on the fourth top's route in a scratch
folder. The first version barred M7 along the whole length of every tile edge, which put 28 kept wires into the
bars (28 violations through pass 1); it was stopped. The second, with bars at the markers only, was stopped in its
first pass so that the fifth top's detailed route could have the memory. It has not run to its end; the ECO's route
above is where the bars were proven.

A sixth top, stopped at its detailed route
------------------------------------------

Two more changes were tried from the fifth top's global placement: a tie cell of its own for every load of a
constant at placement (``repair_tie_fanout``: synthesis maps each constant to one tie cell, and the fifth top's
TIEHI net ran from the reset synchronizers at the die's south-west corner to a slew repeater 180 um north, 52 fF
on a ``TIEHIx1``, 529 ps of slew at SS), and a second round of slew and capacitance repair after the global
route's legalization and incremental route (an operand register's QN net had gone round the south band there,
39 fF, 526 ps). At global route it read:

.. code-block:: text

   stage              setup SS   hold FF   notes
   global route       -26.0      +0.8      overflow 4 / 3 / 12; second repair: 89 slew violations, 113 buffers in
                                           70 nets, 37 cells resized; 18 pins over the slew limit (fifth top: 80)
   detailed route     -          -         14,371 violations after pass 0, 2,436, 2,229, 408, 322, 213, 211, 166,
                                           153, 153, 151, 138, 119, 118, 118 in pass 15

Its route stood at 118 violations in pass 15, where the fifth top's had stood at 14, and pass 15 took over ten
minutes. It was stopped, so that the fifth top's ECO route could have the machine's memory (each route holds about
22 GB of the 47 GB). The two changes are not in the flow; the slew pins they remove at global route are the next
step for the electrical check.
