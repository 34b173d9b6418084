Top detailed route
==================

The top's first detailed route read the global route of ``runs/array-12-operand-delay.rst`` with the tile's final
views (``make route-array``, ``flow/vdiv_array/stages/route.tcl``, eight threads).

Pin access
----------

The first attempt stopped in pin access, before any wire was drawn:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_tile\[10\].u_tile/kill_in (vdiv_tile).
   [ERROR DRT-0073] No access point for g_tile\[0\].u_tile/kill_in (vdiv_tile).

The tile's chain pins are 0.024 x 0.12 um on M5 at its south and north edges, and the abstract covered every layer
from M1 to M6 with one obstruction that ``write_abstract_lef -bloat_occupied_layers`` extends 23 nm past the tile's
edge, over those pins. ``pin_access`` alone, on the placed top, tells the variants apart in four minutes:

.. list-table::
   :header-rows: 1

   * - Tile abstract
     - Pin access
   * - obstruction per layer, 23 nm past the edge (as written)
     - no access point for ``kill_in`` of tiles 0 and 10
   * - obstruction per shape (``-bloat_factor 0``)
     - no access point for ``in_a[15]`` of tiles 0 and 10
   * - obstruction per shape (``-bloat_factor 1``)
     - no access point for ``in_a[10]`` of tiles 0 and 10
   * - obstruction per layer, clipped to the outline (kept)
     - no error

Making the 112 nets that join abutted pins special changed nothing, since the router finds access points for each
kind of tile instance, whatever its nets. The abstract stage now clips the obstructions to the outline
(``flow/scripts/abstract.tcl``), which moves no metal of the tile and keeps the top's wires at their spacing from its
edge.

Route
-----

With the clipped abstract the router found every access point in 1 minute 50 and began its iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9423.
   [INFO DRT-0199]   Number of violations = 3078.
   [INFO DRT-0199]   Number of violations = 3059.
   [INFO DRT-0199]   Number of violations = 930.
   [INFO DRT-0199]   Number of violations = 715.
   [INFO DRT-0199]   Number of violations = 697.
   [INFO DRT-0199]   Number of violations = 643.
   [INFO DRT-0199]   Number of violations = 643.
   [INFO DRT-0199]   Number of violations = 642.
   [INFO DRT-0199]   Number of violations = 562.
   [INFO DRT-0199]   Number of violations = 504.
   [INFO DRT-0199]   Number of violations = 402.

The router's report after its fifth iteration puts 697 violations in a 10 x 15 um window at the west corner of the
spine foot (x = 85 to 95 um, y = 10 to 25 um), mostly end-of-line keep-out and shorts on M2 to M4, where global
route had its horizontal overflow. Cells fill 86 to 88% of the south band under the spine at both corners and in
the middle, counted on the global route's database; the west corner also carries the western operand wires and the
register port's and counters' wires into the spine.
   [INFO DRT-0199]   Number of violations = 348.
   [INFO DRT-0199]   Number of violations = 322.
   [INFO DRT-0199]   Number of violations = 310.

From the tenth iteration on, a single worker was left on the hot spot, and each iteration took six to eight minutes.
The run was stopped after 15 iterations with 310 violations, so it saved no database.

Taller south band
-----------------

The south band was then made 25.92 um high in place of 21.6 (16 more rows), which makes the die 251.304 x 397.44 um.
The same flow, in a build folder of its own, gave:

.. list-table::
   :header-rows: 1

   * - South band
     - Overflow, first global route after the tree
     - Overflow after repair
     - Setup at SS
     - Hold at FF
     - Clock skew at SS
   * - 21.6 um
     - 62
     - 177
     - -71.0 ps
     - -18.3 ps
     - 75.5 ps
   * - 25.92 um
     - 0
     - 40
     - -26.1 ps
     - -18.8 ps
     - 90.8 ps

Its clock latency reads 386.3 to 477.1 ps at SS. The detailed route of that global route was started next.
