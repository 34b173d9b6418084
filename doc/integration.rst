Integration notes
=================

These notes are for you if you place ``vdiv_array`` in the core. The array is one hardened block with sixteen copies of
the hardened tile ``vdiv_tile`` inside it. You receive the views listed below and connect the ports that the interface
specification gives.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File
   * - Top GDS, with the tiles merged in
     - ``make gds-array``
     - ``build/vdiv_array/views/vdiv_array.gds``
   * - Tile GDS
     - ``make gds-tile``
     - ``build/vdiv_tile/views/vdiv_tile.gds``
   * - Tile LEF
     - ``make views``
     - ``build/vdiv_tile/views/vdiv_tile.lef``
   * - Tile Liberty at SS, TT and FF, with the clock latency
     - ``make views``
     - ``build/vdiv_tile/views/vdiv_tile_{SS,TT,FF}.lib``
   * - Pin order of the tile
     - ``make views``
     - ``build/vdiv_tile/views/vdiv_tile.pins``
   * - Netlist of each level
     - ``make views``
     - ``build/<level>/views/<level>.v``
   * - SPEF of each level at SS, TT and FF
     - ``make views``
     - ``build/<level>/views/<level>_{SS,TT,FF}.spef``
   * - SDC of each level in functional and shift mode
     - ``make views``
     - ``build/<level>/views/<level>.{func,shift}.sdc``

``make views`` builds every view of both levels, and ``make views-tile`` those of the tile alone. The kit has one set
of extraction rules, so the three SPEF files of a level are equal.

Each SDC holds the level's constraints in its mode as OpenSTA reads them on the final layout with the clock tree
built, and sources no other file. Its clocks are propagated, and its port delays count from the clock pin of the
register nearest the mean clock arrival. In the array's SDC that mean is taken over the array's own registers and
the tiles' clock pins, as the tile models show them. Sign-off times the array flat, with every register inside the
tiles in the mean, and picks a reference register whose clock comes about 24 ps later at SS (tenth top), so in
sign-off the inputs arrive and the outputs are required that much later than in the written SDC. Times are in ps and capacitances in fF, as in the kit's Liberty. To time the
array, you read the tile's Liberty and the kit's RVT cells beside the LVT and SLVT ones. In shift mode every clock gate
is held open, and OpenSTA then passes no rising edge through the kit's clock gate cells. If you time shift mode in
OpenSTA, remove the condition ``(ENA) + (!ENA * SE)`` from the falling arc of ``CLK`` to ``GCLK`` in their Liberty, as
sign-off does, or every register behind a gate goes untimed. ``build/<level>/reports/sdc_{func,shift}.txt`` gives each
SDC's worst paths at SS in a plain OpenSTA session.

Each Liberty view is written in an OpenROAD session that loads only its own corner, from an SDC without a driving
cell, because a session with several corners gives every view the slow corner's clock to output.

Placement
---------

The array is 250.440 x 397.440 um. Operands enter on the south edge, next to the register file, and results leave on
the north edge. Issue control, the register port, resets and the test pins enter on the west edge. The clock enters
at the middle of the south edge.

The north-east corner of the array, one tile wide and half a tile tall, holds no cell and no signal wire on any layer.
It is kept for the core's thermal sensor and process monitor. The array's power grid crosses it.

Power
-----

The array uses M1 to M7 for signals and M8 and M9 for power only. Its grid is an M8 and M9 mesh fed at points on
M9 on a 50 um grid, which is what the array's IR-drop figures assume of the chip's grid. If your bumps or straps are
sparser, the figures in ``runs/`` no longer hold. The specification's 3% static drop is shared out as 1% inside a
tile and 2% for the top.

Clocks and timing
-----------------

The array's port budgets count from the mean clock arrival at its port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the array
   * - ``iss_a``, ``iss_b``, ``iss_mask``
     - 555 ps input delay
   * - ``iss_valid``, ``iss_op``, ``iss_fmt``, ``iss_rm``, ``iss_tag``, ``iss_kill``, ``iss_ready``
     - 610 ps input and output delay
   * - ``res_*``
     - 500 ps input and output delay
   * - ``reg_*``
     - 1,780 ps on ``reg_clk``

The core clock's insertion delay from the array's clock pin to any flop, tiles included, is at most 595 ps, with at
most 100 ps of skew. ``reg_clk`` is asynchronous to ``clk``. Hold is met at the FF corner.

Test
----

The array has sixteen scan chains. Chains 0 to 3 run through the west column of tiles and chains 4 to 7 through the
east column, eight tiles each. Chains 8 to 15 hold the top's own flops. The register port's flops, on
``reg_clk``, form the scan-out end of chain 8, so that the chains cross between the two clocks once; drive
``clk`` and ``reg_clk`` from one tester clock while shifting. ``SDFHx1`` has only an inverted output, so a
chain inverts the data at every stage. The parity of each chain is listed with the chains in ``runs/``. Hold
``test_mode`` high during scan so that the reset synchronizers pass their pins straight through.
