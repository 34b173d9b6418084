Tile rebuild and sign-off pass
==============================

The tile's first sign-off (``runs/tile-05-eco-signoff.rst``) missed setup by 29.9 ps on the input pins and the slew
limit on the scan enable trunk. Reading the global route's paths again showed where the setup went: hold repair had
put its buffers on paths with little setup slack, and legalizing them took global route from +1.7 to -26.4 ps.

.. code-block:: text

   Startpoint: u_unpack.lay16_reg
   Endpoint: u_round.out_data[60]_reg
     u_unpack.lay16_reg/QN (SDFHx4)      65.0  265.8
     hold6131/Y (BUFx2)                  25.0  291.1
     hold5806/Y (BUFx2)                  20.1  311.2
     ...

Changes
-------

- Hold repair keeps the stage's setup margin (``repair_timing -hold -setup_margin``) at the tree, at global route and
  in the ECO, so that a hold buffer never goes on a path that it would bring below that margin.
- The global route stage repairs twice: the second round times the wires rerouted after the first round's
  legalization.
- The route margin is 25 ps, from the 12.5 ps by which extraction read the tile's input paths worse than global route.
- The scan enable root is a ``BUFx12f``. It drives the trunk to the 48 group buffers across the tile, and a ``BUFx4``
  there gave 0.331 ns of slew at the far ones against 0.32 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Notes
   * - ``4_cts``
     - +8.5 ps
     - -6.9 ps
     - 595 hold buffers, against 718
   * - ``5_1_grt`` before repair
     - -28.3 ps
     - -12.3 ps
     - no overflow
   * - ``5_1_grt`` after round 1
     - -2.6 ps
     - +12.0 ps
     -
   * - ``5_1_grt`` after round 2
     - +6.7 ps
     - +15.1 ps
     - worst path inside ``u_round``
   * - ``6_final``, extracted
     - +20.4 ps
     - +13.0 ps
     - no slew or capacitance miss
   * - sign-off
     - +20.4 ps
     - +13.0 ps
     - SIGNOFF PASS

The detailed router reached 0 violations in eight iterations (7,287, 1,341, 1,104, 68, 3, 2, 2, 0), with
210,816 vias, in 21 minutes on eight threads (peak 8.8 GB). The tile holds 19,247 cells (2,269.6 um2, 61.6% of the
core, 8.6% SLVT). ``make clock-tree-tile`` on the final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew
   * - SS
     - 160.4 to 213.7 ps
     - 53.3 ps
   * - TT
     - 118.1 to 162.1 ps
     - 44.0 ps
   * - FF
     - 94.3 to 133.8 ps
     - 39.5 ps

The views give the clock pin 145.3 to 197.8 ps of insertion delay at SS, 108.8 to 152.4 ps at TT and 88.1 to
127.6 ps at FF.

Sign-off
--------

``make signoff-tile SIGNOFF_ARGS=--record`` (``build/signoff/vdiv_tile``, 51 minutes with four jobs, nothing else
simulating on the machine):

.. code-block:: text

   SIGNOFF PASS vdiv_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Bench, coverage, mutants, gate simulation, power (4.01 mW) and IR drop ran this time, since no other simulation
shared the machine. The run's figures are in ``runs/signoff.csv``. The timing ECO stage (``make eco-tile``) was not
needed and was not run on this database.
