Top: operand hold delay at the pins, clock layers and the register tree
=======================================================================

The top's global route after the clock tree overflowed by 8,269 (``runs/array-11-route.rst``), because the tree's
hold repair packed 4,802 delay cells for the operand inputs into the corners of the spine foot. This record follows
the top from that point to a global route with the tree, on the routed tile of ``runs/tile-06-signoff.rst``.

Operand hold delay at the pins
------------------------------

Each operand input's hold budget counts from the mean clock arrival of the top's flops with 5% derates on the whole
tree, so every operand bit needs about 105 ps of delay at SS. The floorplan stage now puts two ``HB4xp67`` (56 to
64 ps each at SS, 32 to 35 ps at FF) between each of the 2,112 operand pins and its loads, before global placement
(``flow/vdiv_array/stages/operand_delay.tcl``), so the placer spreads them with the operand register. The operand
pins take every second M5 track and every free M7 track, and reach 47.9 um from the spine centre on each side, in
place of 32.3 um.

.. code-block:: text

   operand delay: 2 x HB4xp67 on each of 2112 operand inputs
   floorplan: operand pins from 77.87 to 173.58 um, 47.8 and 47.9 um from the spine centre

The placed top routed globally without overflow before the tree (south band 27% of its tracks, spine foot 52%
vertical). The tree's hold repair then added 14 buffers, against 4,904 in the earlier run.

Clock layers
------------

With the tree in, global route on M2 to M7 gave the top's flops 486 to 684 ps at SS, against 433 to 489 ps on the
tree's own estimate (wires on M5). The same database was routed with the clocks held to fewer layers:

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Top's flops at SS
     - Tiles' flops at SS
     - Setup at SS
     - Hold at FF
   * - M2 to M7
     - 486.2 to 683.9 ps
     - 487.3 to 546.8 ps
     - -109.3 ps
     - -213.2 ps
   * - M4 to M7
     - 443.0 to 605.5 ps
     - 436.6 to 496.1 ps
     - -71.8 ps
     - -132.9 ps
   * - M5 to M7
     - 441.3 to 570.0 ps
     - 437.6 to 497.0 ps
     - -29.3 ps
     - -96.2 ps
   * - M6 and M7 (kept)
     - 407.6 to 497.2 ps
     - 394.0 to 453.5 ps
     - -34.2 ps
     - -34.0 ps

M6 and M7 have about 60% of the resistance of M5 a micron. The late flops, in every case, were the ungated
registers of the south band's west end (event counters and register port), on the tree builder's ``clk_regs`` tree.

Register tree on routed wires
-----------------------------

The tree builder balances ``clk_regs`` against the clock gates' tree with delay buffers, on estimated wires. On the
routed wires its flops came 41.6 ps after the others at SS, so the global route stage now takes delay buffers off
the head of that tree, one buffer's delay at a time, until it is within half a buffer:

.. code-block:: text

   route: ungated registers 41.6 ps after the other flops at SS, 4 delay buffers ahead of them
   route: 2 delay buffers removed, ungated registers 8.7 ps after the other flops at SS
   top_flops_SS           389.5 to 468.1 ps
   tile_flops_SS          394.0 to 453.5 ps
   clock_latency_SS       389.5 to 468.1 ps, skew 78.6 ps

Repair after that edit stopped on ``EST-0104`` (inconsistent parasitics state) until the stage estimated from
placement once before the routed estimate.

Global route after the tree
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Setup at SS
     - Hold at FF
     - Clock skew at SS
   * - before (``runs/array-11-route.rst``)
     - 8,269
     - -150.9 ps
     - -104.9 ps
     - 
   * - A: operand delay, M6 and M7, register tree
     - 73
     - -36.5 ps
     - -4.3 ps
     - 84.7 ps
   * - B: as A, early-retired sums in the pocket
     - 183
     - -107.4 ps
     - -3.7 ps
     - 
   * - C: as B, hold repair with buffers only, tile abstract clipped
     - 177
     - -71.0 ps
     - -18.3 ps
     - 75.5 ps

Run A's worst path ran from the per-tile early-retired counts in the pocket to their column sums in the south band
(-36.5 ps), through the popcount adders and six wire buffers up the spine. Run B moved the sums and their counter
into the pocket with the counts. That path left the list, but the worst path became ``iss_kill`` into the kill
counter (-107.4 ps), through a hold buffer that the tree's repair had put on the port buffer's net (175 ps into
9.9 fF):

.. code-block:: text

   iss_kill (in)                         2.1 1056.3
   input3/Y (BUFx2)                     52.1 1108.4
   hold8142/Y (HB4xp67)                175.2 1310.2
   _10234_/Y (NOR2x1)                   93.8 1406.1
   ...
   u_registers.u_kills.count[11]_reg/D       1551.9

The issue inputs need hold delay for the same reason as the operands, and the repair puts it where all of a port's
loads share it. Run C keeps the kit's delay cells out of hold repair, which then added 1,057 buffers at the tree,
mostly on scan shift paths of the flow's mode, and 120 at global route. Its worst setup path starts at ``reg_rst_n``
and reaches the result-stall counter through the test-mode bypass of the reset synchronizers (-71.0 ps at SS). That
path exists only in the flow's mode, which leaves ``test_mode`` free; sign-off's functional mode holds it low and
its shift mode times the bypass at 10 ns. The flow's constraints do not exclude it yet.

What did not run
----------------

The detailed route, the ECO, the finish stage, the GDS merge and the top's sign-off. See
``runs/array-13-detailed-route.rst``.
