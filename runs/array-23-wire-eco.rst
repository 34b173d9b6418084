Trial wire ECO on the seventh top: long-wire repeaters, tile output buffers, capped routes
==========================================================================================

This record covers new repairs in the top's timing ECO (``flow/vdiv_array/stages/eco.tcl``) and pass limits for the
ECO and mending routes, run on the seventh top's detailed route (``runs/array-22-seventh-top.rst``), which the build
folder still held, so that placement, clock tree, global and detailed route are those of that record. The result,
called the trial top below, was not adopted: the flow's defaults still build the seventh top, and the new repairs
and limits are options (``vdiv_array_ECO_REPAIRS``, ``vdiv_array_ECO_ROUTE_PASSES``, ``vdiv_array_MEND_PASSES``).

What sign-off had read on the seventh top
-----------------------------------------

``slack`` failed at SS by 11.9 ps on 7 endpoints, of two kinds:

- ``res_ready`` to ``u_issue.ready_held_reg/D``. ``res_ready`` is a result pin on the north edge at x 125.6 um, and it
  feeds the credit count of the issue unit in the south band (``result_transfer`` into ``outstanding_next`` and
  ``ready_next``). The wire runs down the spine through three ``BUFx16f``; the last of them, at (90.8, 152.0) um,
  drove 224 um of wire (161 um on M7, 29 um on M6, 13 um on M5 and M2) to two loads at y 22 um: 86 ps of wire delay
  at SS on the extracted wires, and 44 and 38 ps on the two nets before it.
- ``iss_valid`` into the enables of the operand register's clock gates, -4.9 ps. Two ``BUFx2`` that hold repair had
  put on the port's net (``hold8360``, ``hold8322``, 47 ps at SS) lay on these paths, for the issue-stall counter's
  flops, whose clock arrives 70 ps after the port budget's reference register at FF.

``electrical`` listed 13 tile output pins over the views' 20 fF load limit at SS.

Changes
-------

- ``wires`` (new in ``ECO_REPAIRS``): on the paths whose setup slack at SS is under 15 ps after the Vt swaps, every
  hold repair buffer (``hold<n>``) is taken out by hand in the database (a first try passed the instances to
  ``remove_buffers`` in a form that it did not match, STA-0349, and the stage stopped with GRT-0703; what
  ``remove_buffers`` did with the unmatched argument was not examined), and every net whose
  wire delay from driver to a load on the path exceeds 25 ps gets a ``BUFx12f`` halfway along the wire, taken upright
  first, driving every load nearer the far load than the driver. The hold repair that follows buffers only the loads
  that need it.
- ``loads`` (new): a ``BUFx6f`` beside each tile output whose load reaches 85% of the views' limit at any corner
  (the limit is read from the tile's SS Liberty, and the stage stops if the views give more than one).
- ``ECO_ROUTE_PASSES`` and ``MEND_PASSES`` (make: ``vdiv_array_ECO_ROUTE_PASSES``, ``vdiv_array_MEND_PASSES``)
  stop the ECO route and the mending route after that many passes (``-droute_end_iter``); empty by default.
- ``mend.tcl``: a net in a bar's window with no guide (a kept net of the ECO route) takes those of the first global
  route, as the marker nets already did; the run above had stopped on ``tile_out_data[244]``.
- ``eco_markers.txt`` names the seventh top's M4 marker; ``ARRAY_ECO_MARKERS`` stays empty by default.

ECO
---

.. code-block:: text

   extracted, before the ECO     setup SS -18.0 ps, hold FF -20.4 ps
   Vt swaps                      46 cells to SLVT, 154 to RVT; setup SS -13.5 ps, hold FF -8.9 ps
   wires                         hold8360 and hold8322 taken out; repeaters on net7085 (108.9 um), net7084
                                 (122.1 um) and net7083 (149.1 um), the res_ready wire; setup SS +16.3 ps,
                                 hold FF -10.7 ps
   loads                         77 tile outputs at 17.0 to 23.9 fF given a buffer
   hold                          10 hold buffers; hold FF -0.1 ps (RSZ-0064 at u_regport.rdata_core[1]_reg/SI)
   after the repairs             setup SS +13.2 ps on the estimate of the new nets
   to route                      91 new or resized cells, 181 nets changed, 554 kept nets over new cells,
                                 740 nets in all

ECO routes
----------

The first run also drew ``_02069_`` again around a keep-out at the M4 marker (``ARRAY_ECO_MARKERS``). Its route read
8,819 violations after pass 0, then 211, 71, 21, 20, 20 and 15 from pass 6 to 12, 18 to pass 19, 88 at pass 20, 59
at pass 37 and 223 at pass 42, in the south band's corner by the spine's foot (129 of 141 markers at x 80 to 90 um,
y 20 to 30 um at pass 55). It was stopped. The second run, without the keep-out, went the same way: 8,793, 205, 65,
15, 14, 14, then 9 from pass 6 to 12, 12 to pass 19, 82 at pass 20, 53 at pass 37 and 217 at pass 42, now in the
spine at x 80 to 100 um, y 170 to 230 um. The keep-out was therefore not the cause: the router's wider rip-up passes
from pass 20 on undo a route that was nearly clean. The third run, ``eco_route.tcl`` alone on the saved ECO
placement with ``ECO_ROUTE_PASSES=19``, ended at 12 markers after pass 18, in about 22 minutes: four of
``net1393`` (``in_rm[2]`` of tiles 2 to 4, from M7 down into tile 4's M6 edge), spacings of two operand delay nets
and of ``_03382_`` in the south band, ``net1377`` on M5 in the spine.

Mending
-------

The mending stage first stopped at ``tile_out_data[244]``, a kept net under a bar with no guide; it now copies the
first global route's guides there as well. Its route, on the full schedule, stood at 163 markers after pass 0, 13,
6, then 5 from pass 5 to 11, and at 167 from pass 12 on; it was stopped. Rounds that barred the new markers' edges
and drew their nets again (not kept) went from 5 to 14 and 19 markers, as ``net1393`` moved from tile 4's edge to
tile 2's and on. With ``MEND_PASSES=10`` the mending ended at 5 markers (about 17 minutes):

.. code-block:: text

   M6   net1393 into the M6 edge of g_tile[2] and its VDD and VSS straps at x 89.53 um, y 131.0 and 142.2 um (4)
   M3   spacing between _02970_ and _03382_ at (89.72, 25.75) um, in the south band by the spine's foot (1)

Trial top
---------

The Vt swaps and the finish stage then ran on the mended route in a folder of their own (``ECO_IN=5_1_mend``, as
``make swap-array`` runs them):

.. code-block:: text

   extracted, after the mending    setup SS -4.1 ps, hold FF +5.8 ps, 81 slew pins in the flow's mode
   Vt swaps                        6 cells to SLVT, 1 to RVT
   final                           setup SS +4.4 ps, hold FF +6.0 ps (the flow's budgets as sign-off reads them);
                                   23,481 cells, 107 SLVT (0.5%); clock latency at SS 387.7 to 461.6 ps,
                                   skew 73.9 ps

``signoff run signoff/vdiv_array.toml --only slack,electrical -D array_out=<trial folder>`` (signoff 1.6d,
``build/signoff/trial8``, SIGNOFF PARTIAL by its own terms, which it reports as FAIL since the pending slack row no
longer fails):

.. code-block:: text

   slack        every item passes: setup +5.7 ps at SS (iss_valid into u_issue.g_operand[8].u_gate_a.u_icg/ENA),
                hold +6.2 ps at FF, output setup +16.6 ps at SS; the seventh top read -11.9 ps at SS
   electrical   capacitance passes at every corner (13, 14 and 16 tile pins over 20 fF on the seventh top);
                slew 73 pins over 0.32 ns at SS, 31 at TT and FF (75, 31 and 30), worst wire4904/A 0.477 ns

Bars at every edge pin of a marker net
--------------------------------------

``mend.tcl`` with ``MEND_NET_PINS=1`` also bars M7 at every tile pin on an edge of the nets that have a marker at a
tile's edge (``net_edge_pin_windows``, ``edge_bars.tcl``). Run again from the same ECO route with ``MEND_PASSES=10``
(7 bar windows: the 4 at the markers and one at each of ``net1393``'s pins on tiles 2, 3 and 4; 13 nets drawn again),
the mending read 238 markers after pass 0, then 7, 5, 2, 2 and 1 from pass 5 on, in about 21 minutes. ``net1393``
routed clean. One marker is left: M3 spacing between ``_02970_`` and ``_03382_`` at (89.72, 25.75) um in the south
band by the spine's foot. The swaps and the finish gave the same figures as above (setup +4.4 ps at SS, hold +6.0 ps
at FF, 23,481 cells), and ``signoff run ... --only slack,electrical`` (``build/signoff/trial9``) the same sign-off
figures: setup +5.7 ps at SS, hold +6.2 ps at FF, capacitance met at every corner, slew 73 / 31 / 31 pins.

Outcome
-------

Neither trial is adopted in this record: the second ends with one M3 spacing marker from the router, and its DRC,
LVS, routing check and the rest of sign-off were not run, so it cannot yet be weighed against the seventh top's
final, which sign-off read in full with one M4 corner spacing. The flow's defaults stay those of the seventh top (ECO
with hold alone, the router's full schedule), and ``build/vdiv_array/6_final`` is the seventh top's final. The
second trial is built with ``make finish-array vdiv_array_ECO_REPAIRS="wires loads hold"
vdiv_array_ECO_ROUTE_PASSES=19 vdiv_array_MEND_PASSES=10 vdiv_array_MEND_NET_PINS=1`` (after removing
``5_1_eco.odb.sha``); as run here, the route stages were started by hand with the same scripts and variables and
the swaps and finish in a folder of their own. Next: the M3 marker in the south band, then a full sign-off of that
build.

Not run on either trial: DRC, LVS, the routing, power and IR checks, gate simulation, flat timing, the clock-tree,
scan and IR scripts.
