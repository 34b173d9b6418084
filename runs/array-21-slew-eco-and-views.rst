Slew ECO on the fifth top, and tile views against flat timing
==============================================================

This record covers two runs on the fifth top (``runs/array-20-fitted-estimate.rst``): an ECO that repairs slew on
the routed wires, which was not adopted, and new tile timing views, which are. The build folder still holds the fifth
top's final as sign-off judged it at commit ``8bad538``; the flow's stamps now differ from it, since the views and
the ECO stage have changed, so ``make`` builds the top again from its floorplan.

Slew ECO
--------

The final read 139 pins over the slew limit at SS, on 70 nets. Most lie in the south band near the spine's foot
(x 78 to 105 um and 160 to 173 um, y 13 to 25 um): operand registers' ``QN`` nets (``SDFHx1``, two loads each),
the broadcast inputs of tiles 0 and 1, and the loads of long wire buffers. The TIEHI net had 10 loads on one
``TIEHIx1`` at (37.0, 11.2) um and a repeater 180 um north.

The ECO stage (``eco.tcl``) now takes ``ties`` in ``ECO_REPAIRS`` (``repair_tie_fanout``, one tie cell beside each
load), and ``ECO_MARKERS`` names a file of sign-off's routing markers (``flow/vdiv_array/eco_markers.txt``): the
signal net of each is drawn again around an obstruction 0.1 um each side of the marker's point on its layer, which
``eco_route.tcl`` takes out after the route. The run in a scratch folder, from ``5_route`` with ``ties slew hold``
and the M4 marker of ``_02855_``:

.. code-block:: text

   ties                 10 TIEHIx1 inserted
   repair_design        131 slew violations; 31 cells resized, 79 buffers in 131 nets; 12 slew repeaters
   hold                 2 buffers
   after the repairs    setup SS +7.7 ps, hold FF +6.0 ps, 0 slew pins on the estimate (139 before)
   to route             134 new or resized cells, 314 nets changed, 745 kept nets over new cells, 1,067 in all
   route, 8 threads     14,267 violations after pass 0, 972, 353, 305, 311, 197, 177, 148, ... 36, 61, 178, 85, 78;
                        ended at 78 after 117 minutes (42 end-of-line keep-outs, 21 shorts; 59 of them at x 80 to
                        100 um, y 0 to 40 um)

The route did not come clean, so the ECO was not taken further. The default stays hold alone
(``vdiv_array_ECO_REPAIRS``), with no marker file. The slew pins come from the detailed route's detours in the
south band, where the global route showed few; that band has no room for repair cells after the route. Slew stays
open in ``signoff/pending`` at 136 pins. The keep-out at the M4 marker was routed only inside this unfinished run, so
whether it clears the marker is not known.

Tile views
----------

``write_timing_model`` drops the session's derates before it measures, writes each input's setup and hold margin as
one number at an ideal input slew, and gives each clocked output only its latest arrival. Measured on in_fmt[0] of
tile 1 at SS, where the top's slew at the pin is 346 ps: the setup margin was -26.8 ps without derates, -13.0 ps
with them, and +30.4 ps at the top's data slew and clock-pin slew (45 ps), against +31.5 ps on the flat path. At
``scan_out[3]`` the early arrival is 305.3 ps and the late 332.4 ps at SS, about 20 ps of the 39.7 ps hold
difference on the chain nets.

``abstract.tcl`` now also measures, in the same one-corner session, the margins with the derates on over four clock
slews and seven data slews, the earliest and latest arrivals at the clocked outputs, the pass-through delays and each
input's load range. ``flow/scripts/view_tables.py`` writes them into the view: check tables over clock and data
slew, an early and a late arc at each output, and capacitance ranges. It stops if its own underated margins differ
from ``write_timing_model``'s by more than 0.01 ps, or if a table entry is missing (each stop was seen once on an
altered input). The arcs that ``write_timing_model`` writes are byte for byte the old views.

``make flat-timing`` on the fifth top's final with the views that ``make abstract-tile`` now writes:

.. code-block:: text

   corner   setup difference (pins over 10 ps)   hold difference (pins over 10 ps)   worst slack, models / flat
   SS       58.1 (2,586)  ->  5.9 (0)             39.7 (2,753)  ->  6.0 (0)            setup +5.0 / +2.4, hold +23.0 / +23.0
   TT       49.9 (2,465)  ->  9.8 (0)             28.3 (437)    ->  8.4 (0)            setup +99.5 / +101.0, hold +15.9
   FF       42.2 (2,094)  -> 12.3 (3)             21.5 (189)    -> 10.3 (1)            setup +148.4 / +149.9, hold +6.1

SS and TT pass. FF still misses on three setup pins and one hold pin, each a tile output that drives a long top wire
with no buffer: the view's output arc starts at the tile pin and leaves out the resistance of the tile's own port
wire (about 575 ohm and 3.65 fF at ``out_data[34]``, about 20 ps of delay into 35 fF). Measuring the output tables
with the top's load lumped at the port was tried and overshot (hold 4.7 ps optimistic at SS), so it was not kept.
These pins have 700 to 900 ps of slack.

``signoff run signoff/vdiv_array.toml --only slack`` on the same final with the new views
(``build/signoff/slack-s11``) read ``PASS slack``: setup +4.838 ps at SS and hold +6.334 ps at FF, as with the old
views. The rest of sign-off was not run again with them. The parasitics check alone was run again on signoff 1.6d
(``build/signoff/para-s11``): the same 112 abutted nets, so its ``tool:`` row stands.
