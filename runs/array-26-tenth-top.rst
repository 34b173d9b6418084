Tenth top: both levels rebuilt after the kill and reset repair, and the hand-off views
====================================================================================

The tile's kill register now clears while the tile reset is high, so that a kill taken just before a short core reset
no longer reaches the columns' top tiles after the release and drops the first operation accepted there. Both levels
were rebuilt from an empty build folder through make at eight threads with the flow's defaults (``make
abstract-tile``, then ``make finish-array``), and the result, called the tenth top below, went through sign-off, the
project checks and the new ``make views``.

CI
--

``.ci/run`` on a clean clone of ``69a485a``, with an empty HOME, passed in 29 minutes (bench 16 of 16, coverage,
mutants, the four-state and reset cone tests, the 12-tile tests with the new ``resets`` test, the early sign-off
checks of both levels and the floorplan check).

Kill around a short core reset
------------------------------

With ``iss_kill`` high at edge 1 and ``rst_n`` low at edges 0 to 2, the RTL of ``8511667`` accepted the next operation
at edge 9 (K+8), since the core reset had reloaded the hold-off with its own two edges, while the kill registered at
edge 1 kept climbing the columns and reached their top tiles at K+9, where the sequencer dropped the new operation.
Its result never came, and every later result came back under the previous tag. The bench's ``resets`` run now ends
with a sweep of a kill at each edge from -1 to 2 under resets of one to three edges (12 cases). On the old RTL six
cases fail in the 16-tile bench (seeds 8 and 12) and in the 12-tile test (seed 25), the same six each time:

.. code-block:: text

   ERROR ... tag 66 (b64,  recurrence) appeared 35 cycles after acceptance, expected 19
   ERROR ... tag 66 line 1069 ... element 0 (slot 0) expected b71443416a088dd3 got 622856b64f437fd5 ...
   resets: kill around a short core reset, 6 of 12 cases passed
   BENCH FAIL: 12 errors

With the tiles' kill register cleared on the tile reset (``2373309``), all 12 cases pass in both builds, the five
12-tile tests pass, and sign-off's bench passes 16 of 16 with the same interval and latency figures. The mutant runs on
that RTL and bench met their bars as before: the array 27 of 30 (15 of 20 in control), the tile 28 of 30 (17 of 20).
The two ``~kill`` survivors (the array's 91 in the setup stage of tile 4, the tile's 94 in the round stage) stay: a
copy of the RTL with both terms held at 1 in every tile passed all twelve bench runs and the five 12-tile tests, and
``tests/README.rst`` gives the reason that holds on the repaired RTL.

Tile
----

The RTL change moved the synthesized cell area, so the tile is one M4 pitch step narrower: 84.888 x 43.2 um (1,885.0
um2 of cells x 1.13 / 0.58), where it was 85.32 x 43.2 um. The top's die follows, 250.440 x 397.440 um.

.. code-block:: text

   stage            setup SS   hold FF   cells    SLVT
   global route     +14.2      +6.0      18,800   1,209 (6.4%)
   final            +20.4      +2.9      18,800   1,209 (6.4%)    router violations 0

``make signoff-tile THREADS=3 SIGNOFF_ARGS=--record`` read ``SIGNOFF PASS vdiv_tile: 26 passed``: setup +20.0 ps,
hold +4.5 ps, 16,257 cells at synthesis, power 3.916 mW. Its mutant run caught 28 of 30 (17 of 20 in control). The
clock check reads 166.0 to 209.2 ps of insertion and 43.2 ps of skew at SS, the IR check 0.274%, SLVT 6.4%, and the
four chains shift.

Stages of the tenth top
-----------------------

.. code-block:: text

   stage              setup SS   hold FF   notes
   placement          +26.8      +17.0     20,812 cells
   clock tree         +6.5       +2.6      22,309 cells
   global route       +1.9       -19.5     23,460 cells; overflow 4 / 7 / 18; 371 slew and 176 capacitance
                                           violations found, 563 buffers in 451 nets; hold repair stopped at
                                           u_issue.fmt_held[1]_reg/D (RSZ-0064)
   detailed route     -          -         36 min, peak 24.8 GB; 13,718 markers after pass 0, then 2,242, 2,082, 264,
                                           ... 0 at pass 20
   extracted          -47.0      -24.5     57 slew pins in the flow's mode
   ECO                +22.4      -6.4      13 cells to SLVT, 192 to RVT, 7 wire repeaters, 60 load buffers, 2 hold
                                           buffers; 578 nets to route; route 20 min, peak 28.3 GB, 6,059 markers
                                           after pass 0, 0 at pass 13
   first mending      -          -         no marker, nothing drawn again
   second mending     -          -         no marker
   swaps              +21.6      +6.8      extracted: +0.9 and +2.0 ps; 11 cells to SLVT, 3 to RVT
   final              +21.6      +6.8      23,535 cells; 64 SLVT (0.3%), 195 RVT

The hold miss of the ECO's estimate at ``u_issue.fmt_held[1]_reg/D`` (from ``iss_fmt[1]``) read +2.0 ps once the
ECO's route was extracted, and the swaps' RVT cells took it to +6.8 ps. The second mending round stopped at first,
since the first round, having nothing to draw, wrote no router count for it to read; the mending now writes it, and the
make run went on from there (``5_1_mend`` and ``5_1_mend2`` were redone, the rest kept).

No marker was left at tile 0's south-east corner, where the eighth and ninth tops kept M3 shorts through every
mending round. Nothing in the flow changed there: the narrower tile moved the spine's foot 0.43 um west and the route
went another way.

Sign-off
--------

``make signoff-array THREADS=4 SIGNOFF_ARGS=--record`` on the tenth top's final (signoff 1.6d), with the ninth top's
pending rows. The committed power sources were regenerated first, since the narrower die drops the VSS bump column
at x 250 um (``rebuilt`` failed on the old file).

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, equiv, crossings, rtl, grid, placement, coverage, slack (36 of 36),
         corners, macros, bench (16 of 16), power (68.36 mW), clocks, constrained, exceptions, sdc, ir, gatesim
         (24 of 24), drc (201,950 markers on 208 of 1,040 windows, all in 19 rules that stock blocks break), mutants,
         levels, goals
   FAIL  lvs          7 of 8 items: every item of the layout passes; the eighth is the ninth top's pending row, under
                      which nothing fails any more
   OPEN  routing      rules/Corner_Spacing/M4: VSS and iss_a[783] at 146.672 0.516 um
   OPEN  electrical   slew/func and slew/shift at SS, TT and FF: 53, 33 and 31 pins over 0.32 ns; worst _07714_/A
                      0.410 ns and u_registers.u_ops_accepted.count[10]_reg/SE 0.408 ns at SS
   OPEN  parasitics   112 of 26,657 loaded nets without parasitics at each corner (the tool: row)
   SIGNOFF FAIL vdiv_array (not signed off): 26 passed; failed: lvs; open: routing, parasitics, electrical

Setup is +21.9 ps at SS and hold +7.1 ps at FF in sign-off (``runs/signoff.csv``), and 9,302 cells at synthesis. Of
the 53 slew pins at SS, 28 are scan enable pins of the issue unit's, register port's and counters' registers in the
south band; the others are operand registers' QN outputs and scan inputs, operand inputs of tiles 0 and 1 and wire
repeaters. The rows in ``signoff/pending`` are now keyed to these items (``vdiv_array:electrical:slew/*``,
``vdiv_array:routing:rules/Corner_Spacing/M4``, ``vdiv_array:parasitics:*``), the LVS row is gone, and a run of
those four checks alone (``signoff run signoff/vdiv_array.toml --only lvs,parasitics,electrical,routing --out
build/signoff/pending26``) read LVS 7 of 7 and routing, electrical and parasitics OPEN under
those rows, with no FAIL.

Project checks
--------------

.. code-block:: text

   make vt-array           SLVT 0.3% (64 of 23,507 cells; 195 RVT), PASS
   make check-abutment     26,545 routed signal nets, 112 joined by abutment, 0 other nets without wire, PASS
   make clock-tree-array   insertion 387.2 to 471.7 ps at SS; skew 84.5 ps at SS, 80.0 at TT, 77.3 at FF, PASS
   make scan-array         16 of 16 top chains shift (21,577 scan flops, each on a chain), PASS
   make ir-array           tile 0.274%, top 1.230% (VDD, at TT), sum 1.504%, PASS
   make check-floorplan    PASS
   make flat-timing        FAIL: 24.5 / 23.9 ps at SS, 20.5 / 19.5 at TT, 18.6 / 17.5 at FF (setup / hold), on
                           16 of 3,628 pins

The flat-timing misses are the 16 end pins of the scan chains: ``scan_in`` of tiles 0 and 8 and ``scan_out`` of
tiles 7 and 15. Every other pin agrees within 10 ps. The ninth top read 8.8 ps at most and the eighth 10.2 ps, on the
same pins. The differences have the same size on every end pin and scale with the corner like 5% of the clock's
insertion delay (about 480, 400 and 350 ps at SS, TT and FF), which points at the derate of the tile's internal
clock path inside the scan pins' model arcs. That was not examined further. The checks ran at three threads beside
sign-off. ``array-26-routed.png`` is the tenth top's layout (``make picture-array``).

Hand-off views
--------------

``make views`` wrote every view of both levels into ``build/<level>/views/``. The SDC of each mode, written by
OpenSTA from the committed constraints on the final database, read in plain ``sta`` without a warning or a
``check_setup`` finding:

.. code-block:: text

   level, mode        worst setup at SS   worst hold at SS   the finish's figures
   tile, func         +19.7               +15.9              +20.4, +16.5
   tile, shift        +2241.7             +15.9
   top, func          +21.6               +33.9              +21.6, +33.9
   top, shift         +132.5              +33.9

The tile's finish picks its port reference register before it reads the SPEF, which accounts for its 0.7 ps.

Outcome
-------

Both levels rebuild from an empty build folder through make with the repair in the RTL. The tile passes sign-off.
The tenth top routes with no router violation at every stage, passes LVS, DRC and timing in sign-off, and is not
signed off: slew on 53 pins at SS, one M4 corner spacing to VSS at the south edge, the parasitics ``tool:`` row, and
the project's flat-timing check on the chains' end pins stay open in ``signoff/pending``.
