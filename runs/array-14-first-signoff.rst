Top finished and its first sign-off run
=======================================

The top with the 25.92 um south band (``runs/array-13-detailed-route.rst``, flow of ``f2a5880``, built in a folder of
its own) routed in detail without a violation, and was finished to GDS with the sixteen tiles' GDS merged in.

Detailed route and finish
-------------------------

.. code-block:: text

   Number of violations = 8530, 2038, 1993, 256, 118, 78, 49, 45, 45, ... 1, 1, 0
   antenna_violations     0
   router_violations      0
   elapsed time = 00:43:40, peak 25.8 GB, eight threads

The finish stage's report on the extracted wires, in the flow's own mode (scan enable and test mode free):

.. code-block:: text

   cells                  22751
   setup_wns_SS           -52.8 ps     setup_tns_SS   -462.6 ps
   hold_wns_SS            -46.7 ps
   hold_wns_FF            -63.8 ps     hold_tns_FF   -1488.7 ps
   top_flops_SS           426.0 to 521.3 ps
   tile_flops_SS          429.7 to 508.6 ps
   clock_latency_SS       426.0 to 521.3 ps, skew 95.3 ps

The merged GDS is 152 MB.

Sign-off
--------

``signoff run signoff/vdiv_array.toml -D array_out=...`` ran in two parts: the logic, layout and timing checks, and
routing with LVS. Bench, coverage and mutants (which CI runs on the RTL), gate simulation, power, IR and DRC were left
out for time.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, equiv, rtl, structure, placement, macros, grid, antenna, routing, lvs, corners, sdc, constrained,
       exceptions, levels
   * - fail
     - crossings, parasitics, slack, clocks, electrical
   * - not run
     - design, bench, coverage, mutants, gatesim, power, ir, drc

The passing checks failed in this run only because their pending rows still said "not run", and the rows are gone.
The misses:

.. code-block:: text

   crossings   1910 crossings with no [[crossing]] entry: u_regport.addr_held[7]_reg (reg_clk) to
               u_regport.rdata_core[9]_reg (clk), ...
   parasitics  112 of 25887 loaded nets have no or partial parasitics: chain_kill[0], chain_kill[10], ...
   electrical  slew/func/SS: 272 pins over; worst _09687_/A1 0.542 ns (at most 0.32)
   slack       setup/func/SS: -0.052772 ns, u_issue.holdoff[0]_reg/QN to u_result.g_slot[1].u_gate.u_icg/ENA;
               15 of 9496 endpoints miss
               hold/func/SS: -0.023011 ns, iss_fmt[1] to u_issue.fmt_held[1]_reg/D; 2 endpoints
               hold/func/FF: -0.063812 ns, u_regport.ack_held_reg/QN to u_handshake_reset.delay1_reg/SI; 28 endpoints
               removal/shift/SS: -0.10794 ns, rst_n to u_core_reset.stage1_reg/RESETN; 8 of 8 endpoints
               hold/shift/FF: -0.083005 ns, u_regport.req_held_reg/QN to u_regport.u_req_sync.stage1_reg/D;
               142 of 9496 endpoints
   clocks      port_skew/func/SS/clk: 0.059228 ns (at most 0.05555), u_issue.rm_held[0]_reg/CLK at 0.4877,
               mean 0.4285; 6 of 3333 port registers over

The parasitics miss is the abutted chain nets between the tiles of a column, which have pins that touch and no
wire. The crossings miss comes from the scan chains, which run through flops of both clocks, and the hold misses in
shift mode are on the same paths. The functional setup miss is the issue unit's hold-off count into the result
slots' clock gate enables, across the spine. None of these has a fix in the flow yet, and the timing ECO stage was
not run.

What did not run
----------------

The project's own checks on the final top: scan shift and the IR split did not run. Flat timing at SS
(``scripts/flat_timing.tcl``, run by hand on these databases) read the top through the tile models first and gave
-445.3 ps of setup and -420.4 ps of hold on the tile-boundary paths, far from sign-off's figures on the same views,
which is not understood yet; its flat view (330,703 cells) had not finished after 15 minutes and was stopped, so it
gave no comparison. The clock tree
script (``scripts/clock_tree.tcl``) stopped at its 15-minute time-out at SS and at TT, so it gave no figure. The
sign-off checks listed above as not run. The final top was built in a folder of its own, so ``build/vdiv_array``
still holds the 21.6 um band's databases until the next ``make route-array``.
