Third top: repairs at the clock tree, reset bypass bound, V6 over the tiles, flat timing by pin class
=====================================================================================================

This record covers the third build of the top from its floorplan, with the SDC of ``8e22b9b`` (the kit's slew limit
on the tiles' pins) and the flow of ``63241e9``, and a reading of the flat timing differences by pin class. Every
stage ran at 8 threads.

Flow changes
------------

Reset bypass paths
~~~~~~~~~~~~~~~~~~

The second top's global route was led by paths from ``reg_rst_n`` through a synchronizer's test-mode bypass into
the counters (-63.3 ps). Functional mode has no such path (test mode holds every bypass on its synchronizer), and
shift mode times them within its 10 ns cycle. The flow's own mode now bounds every path from ``rst_n`` and
``reg_rst_n`` at shift mode's 7.5 ns; the one-cycle bound to the synchronizers' first stages is more specific and
stays. Sign-off's two modes are unchanged.

Repairs at the clock tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's clock-gate trim, halfway slew repeaters and hold delay cells are now shared procedures
(``flow/vdiv_array/stages/backend.tcl``). They were meant for the global route stage, on its routed estimate, but
``insert_buffer`` cannot run in that session:

- on the routed estimate, every new cell goes through the legalizer, which stopped the stage with SIGFPE in
  ``Opendp::pointOffMacro`` (``Resizer::insertBufferPostProcess``), also after a ``detailed_placement`` in the same
  session;
- on the placement estimate, with the inserts outside or inside an incremental route, the router stopped with
  SIGSEGV in ``GlobalRouter::addDirtyNet`` when legalization moved the new cells.

So the clock tree stage runs them, on the placement estimate with the tree's M5 wire setting: the trim before the
trees are balanced against each other, then ``repair_design`` and the repeaters, setup and hold repair, and delay
cells for the hold misses left.

.. code-block:: text

   cts: mean of the top's registers 442.8 ps at SS, 32 clock buffers added
   cts: 0 slew repeaters
   cts: round 0, 19 hold endpoints given a delay cell   (then 11, 2, 1)

V6 over the tiles while routing (tried, taken out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both markers that the second top's detailed route left were one net's M6 stubs under an M7 wire 88 nm inside a
tile's east edge (from the routed DEF):

.. code-block:: text

   - tile_in_b\[166\] ( g_tile\[2\].u_tile in_b[38] ) ...
     NEW M7 ( 89552 137424 ) ( * 140176 )
     NEW M6 ( 89552 137424 ) ( 89772 * )        tile 2 spans x 4.320 to 89.640 um
     NEW M6 ( 89552 140176 ) ( 89744 * )

The tile's abstract obstructs M1 to M6 over the whole tile and leaves M7 free, so the router may run M7 over a
tile's edge and drop to M6 there, into the obstruction. The route stage of ``63241e9`` put a V6 obstruction over
each tile, 50 nm wider on each side, while the router ran. The router placed its cuts there all the same: after 30
passes it stood at 21 markers (8,609 after the first pass, 73 after the seventh), 7 of them V6 cuts in the
obstruction at the same M7 track, x = 89.552 um, at the east edges of tiles 0 to 3, with the M6 shorts to the tiles
and to the supply straps that go with them. The run was stopped and the obstruction taken out; the detailed route
below ran without it.

Stages
------

.. code-block:: text

   stage              setup SS    hold FF     notes
   placement          +6.4        +15.5       utilization 62.7%
   clock tree         +28.4       -10.9       skew 67.1 ps at SS (estimate), 32 trim buffers, 33 delay cells
   global route       -120.3      -12.6       overflow 3 / 6 / 18; the same path reads +53.4 ps on the placement
                                              estimate (below)
   detailed route     -           -           2 markers after 64 passes (8,593 after the first, 16 at pass 17)
   finish             -128.7      -44.1       the finish's own report on the extracted wires, flow mode

The detailed route's two markers are an M6 metal spacing and an M6 end-of-line spacing between ``net4738`` and
g_tile[0]'s obstruction, at (89.640, 29.248) um, with the net's M6 shape 13 nm outside the tile's east edge. That
fits a V6 cut on the first M7 track outside the edge (a reading from the marker's place; the wire was not traced).
It is the class of the second top's markers. The routed top is in ``runs/array-17-routed.png`` (tiles hatched,
spine and bands filled).

Why setup is worse than on the second top
-----------------------------------------

The global route's worst path runs from ``u_core_reset.delay2_reg`` over three long repeated wires into
``u_registers.u_result_stall_cycles.count[31]_reg``. Setup repair ended at +10.6 ps on the router's incremental
estimate; after legalization and the incremental reroute, the stage's report read -120.3 ps. On the same database
with the placement estimate and the tree's M5 wires, the path read +53.4 ps and the worst setup -35.5 ps. The
extracted wires of the finish agree with the global route's estimate:

.. code-block:: text

   u_core_reset.delay2_reg/CLK at 518.1 ps   (clock_regs tree, leaf clkbuf_leaf_9_clk_regs)
     wire6344/Y 377.1 -> clkbuf_leaf_9_clk_regs/Y 515.6      138.5 ps for one leaf buffer and its wire
   data: wire1300/Y -> wire1299/A 134.5 ps of wire at 403 ps of slew, 1,581.7 ps arrival at SS
   u_registers.u_result_stall_cycles.count[31]_reg/CLK at 375.8 ps   (same tree, leaf clkbuf_leaf_1_clk_regs)
   slack -128.7 ps

Both flops hang on the tree of the ungated registers, whose sinks run from the south band to the reset
synchronizers; one of its leaves takes 138.5 ps from its parent, so launch and capture on the same tree are 142 ps
apart. The project's clock script reads the same spread on the finished top (below): the earliest and latest
registers at SS are both on that tree. Trimming the clock gates' groups on the extracted wires (the ECO's
procedure, in a session of its own without rerouting) made it worse (-136.5 ps), since it delays only early groups
and the launching flop is late. The tree of the ungated registers needs to be built with its far sinks on leaves of
their own, or the reset synchronizers' delay stages moved off it; neither was tried.

Clock tree on the finished top (``make clock-tree-array``):

.. code-block:: text

   SS  insertion 379.3 to 501.8 ps, skew 122.5 ps (limit 100)   second top 128.9 ps
   TT  insertion 297.6 to 410.4 ps, skew 112.8 ps               second top 102.0 ps
   FF  insertion 250.8 to 360.2 ps, skew 109.3 ps               second top 98.5 ps
   earliest u_registers.g_report[9].count[1]_reg, latest u_registers.u_ops_accepted.count[17]_reg (SS)

Sign-off
--------

``signoff run signoff/vdiv_array.toml --only`` every check but design, bench, coverage, mutants, goals and faults,
``-j 6`` (the RTL is unchanged since freeze, and those checks pass in CI on it), and gate simulation in a run of
its own at ``-j 2`` (``build/signoff/vdiv_array-gatesim``), after a first run of both together was stopped by the
machine running out of memory. Items, from the run's output:

.. code-block:: text

   PASS  lock, rebuilt, size, structure, equiv, rtl, placement, crossings (7 of 7), grid, corners, lvs, macros,
         constrained, exceptions, sdc, power (4 of 4)
   OPEN  parasitics   112 of 26360 loaded nets without parasitics: the abutted chain nets (tool: row)
   OPEN  electrical   slew/func/SS: 204 pins over; worst _07694_/A 0.4857 ns, wire4706/A 0.442 ns
                      slew/func/TT: 35 pins over; slew/func/FF: 29 pins over (output1155/A 0.434 ns)
   OPEN  slack        setup/func/SS: -0.12867 ns, u_core_reset.delay2_reg/QN to
                        u_registers.u_result_stall_cycles.count[31]_reg/D; 66 of 9496 endpoints, 3.859 ns in all
                      output_setup/func/SS: -0.025512 ns, u_result_reset.stage2_reg/QN to res_valid
                      hold/func/FF: -0.044052 ns, u_issue.g_operand[0].b_held[62]_reg/QN to
                        u_registers.u_issue_stall_cycles.count[31]_reg/SI; 85 of 9494 endpoints
                      hold/func/TT: -0.026142 ns, same path; shift mode the same
   FAIL  clocks       port_skew/func/TT/clk: 0.058712 ns (at most 0.05555), u_regport.u_req_sync.stage1_reg/CLK
                      port_skew/func/FF/clk: 0.064709 ns; 98 of 3334 port registers over
   OPEN  routing      rules/Lef58SpacingEndOfLine/M6 and rules/Metal_Spacing/M6: g_tile[0].u_tile and net4738
                      at 89.647 29.264 um; 0 of 26368 signal nets open, 0 shorts
   PASS  ir           0.57029 % VDD, 1.0333 % VSS (at most 2)
   PASS  drc          3 of 3; the deck ran on 208 of the die's 1040 windows; 158927 markers lie in 15 rules that
                      stock blocks break too, and are not judged
   power 69.63 mW on the workload at TT
   SIGNOFF FAIL vdiv_array (not signed off): 19 passed; failed: clocks; open: routing, parasitics, slack,
   electrical; not run: design, bench, coverage, mutants, gatesim, goals, faults, record

``clocks`` failed rather than stood open because its port skew miss is new on this top; ``signoff/pending`` now has
a row for it. The gate simulation run of its own (``build/signoff/vdiv_array-gatesim``, ``-j 2``) read:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3086 s

Own checks on the finished top:

.. code-block:: text

   make check-abutment   26248 routed signal nets, 112 joined by abutment, 0 other nets without wire: PASS
   make vt-array         cells 23207, SLVT 77 (0.3%) against 28%: PASS
   make clock-tree-array skew 122.5 / 112.8 / 109.3 ps at SS / TT / FF against 100 ps: FAIL (above)
   make scan-array       16 chains of the routed netlists, 2,512 shift cycles in Verilator, 25 checks: PASS, 787 s
   make ir-array         top 1.250% (VSS 8.75 mV at TT, 134.717 mW with 16 tiles; VDD 0.933%), with the tile's
                         share 1.557% against 3%: PASS (368 s)
   flat timing, SS       setup: worst difference 49.0 ps, 3,095 of 3,628 pins over 10 ps; hold: 39.1 ps, 2,671
                         over; worst slack equal in both views (setup -128.7 ps, hold +3.3 ps): FAIL
                         (second top: 150.8 ps and 56.0 ps)
   flat timing, FF       setup: 32.4 ps, 2,109 pins over 10 ps; hold: 21.2 ps, 206 over: FAIL (second top: 119.8
                         and 22.6 ps); TT was not run on this top

Flat timing by pin class
------------------------

On the ECO's finished top (``runs/array-16-eco-reroute.rst``) at SS, ``scripts/flat_timing.tcl`` ran twice: with
the functional SDC, and with it and ``set_timing_derate -early 1.0 -late 1.0`` after it (a run of its own, not a
project check). Flat minus model, in ps, by tile pin (minimum, mean, maximum over the sixteen tiles):

.. code-block:: text

                     with derates                         without derates
   pin          setup                hold                 setup                hold
   in_a         -45.5  -22.6  -12.3  -20.4   -9.8  17.4   -29.3   -7.7   1.9    -5.1    6.0  35.1
   in_op        -57.9  -40.7  -13.6  -18.4   -0.7   7.7   -40.6  -24.1   1.6    -2.7   15.5  24.3
   kill_in      -38.3  -18.7  -12.1  -35.7  -31.6   9.6   -23.5   -4.9   1.4   -21.2  -16.8  26.6
   out_data     -21.2  -10.3   -7.4  -13.9  -11.2  -3.7   -20.4   -9.8  -7.1   -14.6  -11.8  -3.8
   scan_in      -60.0  -21.8  -17.6  -39.1  -29.1  32.2   -43.2   -6.3  -3.2   -25.1  -14.3  50.7
   over 10 ps   3,087 pins            2,497               979                  1,697

- The derates account for about 15 ps at every input: the model's setup and hold checks are written without them,
  so the top's derates touch the model's delay arcs but not the tile's data path and clock tree behind an input.
- The outputs differ by about 10 ps with and without derates, flat worse for both setup and hold. At
  ``g_tile[5].u_tile/out_data[10]`` without derates, from the top's leaf clock buffer to the pin, the flat path
  takes 377.7 ps rising where the model's arc and wire give 370.1 ps, and 345.7 ps falling where they give
  361.3 ps: the model's rising arc is 7.6 ps fast and its falling arc 15.6 ps slow.
- The broadcast inputs (``in_op``, ``in_fmt``, ``in_rm``, ``in_dnan``) keep 24 ps of setup difference without
  derates, as the slew at those pins on that top reached 0.5 ns.

The views therefore need their checks written with the derates' effect, and an output arc that keeps its rise and
fall spread, before the 10 ps bar can be met; neither is done.
