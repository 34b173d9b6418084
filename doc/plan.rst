Bandura-VDIV implementation plan
================================

Bandura-VDIV is the vector floating-point divide and square-root array of a 1,024-bit SIMD server core. One
operation carries two 1,024-bit operands and returns one 1,024-bit result, in binary64, binary32 or binary16, with
every IEEE 754 rounding mode, subnormals and flags. The array is built in ASAP7 for 0.9 GHz (1.111 ns) at the SS
corner (0.63 V, 100 C), with hold met at FF as well.

The array, ``vdiv_array``, holds sixteen copies of one hardened tile, ``vdiv_tile``. Tile ``k`` owns bits
``[64k+63:64k]`` of each operand and computes one binary64, two binary32 or four binary16 elements. The top holds the
issue and result ports with their registers, completion tracking and the register port. The ports and their rules are
given in the interface specification, *Bandura-VDIV interface*.

The arithmetic follows Lang and Montuschi, *Very-High Radix Combined Division and Square Root with Prescaling and
Selection by Rounding*, Section 2, for the square-root recurrence with its residual halved, so that division and
square root share one datapath, and rounding is decided by the sign and zero of the final remainder. Their prescaling
is not used: digits are selected from a table.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
   * - Tile cells
     - about 20,000
   * - Top cells of its own
     - about 12,000
   * - Tiles (``NUM_TILES``)
     - 16; 12 to 16 are accepted
   * - Cells placed in all
     - about 332,000

Cell counts are estimates. The figures reached at each synthesis are in the README and under ``runs/``.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - operand register, loaded by the accepted transfer
     - top, south band
   * - 1
     - tile input register, after one cycle of wire up the spine
     - tile
   * - 2
     - unpack: classify, normalize subnormals, exponent
     - tile
   * - 3
     - recurrence setup
     - tile
   * - 4 to 3+N
     - N radix-16 iterations
     - tile
   * - 4+N
     - rounding, into the tile output register
     - tile
   * - 5+N
     - result register and ``res_valid``
     - top, spine head

N is 14 for binary64, 7 for binary32 and 4 for binary16, which gives latencies of 19, 12 and 9 cycles, exactly the
specification's limits, for division and square root alike. A binary64 quotient needs 56 bits because the dividend is
aligned two places right, so that the first digits are never larger than the digit set allows. The recurrence is free
after N+1 cycles. The issue interval is N+2 (16, 9 and 6 cycles), so that an early-retired element of the next
operation, which reaches its tile's output register at edge 3 of that operation, never overwrites a result that has not
been read. With two credits and this interval, the earliest such overwrite falls on edge N+5 of the older operation,
which is the edge at which its result leaves the tiles.

The latency and issue interval set the throughput. A binary64 operation every 16 cycles at 0.9 GHz is 16 elements in
17.8 ns, or 0.9 G elements per second. Binary32 gives 32 elements every 9 cycles (3.2 G per second) and binary16 gives
64 every 6 cycles (9.6 G per second).

Tile
----

Units
~~~~~

* Unpack, one for each 16-bit lane, joined for wider formats. It classifies the operands, counts leading zeros and
  normalizes subnormals, forms the exponent, makes the square-root exponent even and prepares the special results.
  Special elements (zero, infinity, NaN, a negative square-root operand, reserved codes) retire here.
* Recurrence, radix 16 from two overlapped radix-4 stages with the digit set -2 to 2. The remainder is 72 bits in
  carry-save form, four lanes of 18 bits. For binary16 the lanes are cut at bits 18, 36 and 54, and for binary32 at
  bit 36. A cut stops the carry, feeds zeros into the bottom of each lane on the shift by four and gives each lane
  its own +1 when it subtracts. Each lane has its own selection table and five speculative copies for the second
  digit.
* On-the-fly conversion of the quotient or root, keeping the forms that the square-root multiple and the rounding
  need.
* Rounding from the sign and zero of the final remainder, in all five modes, with subnormal results, overflow and
  the five flags. The rounding position is known from the exponents before the last iteration.
* Control: the sequencer, the clock-gate enables and kill.

Every tile register sits behind a clock gate, instantiated through the wrapper ``vdiv_clock_gate`` around the kit's
``ICGx1``. A gate's enable includes the reset and the clock-gate override, and its test enable is ``scan_en``. Tile
flops reset synchronously, because no ASAP7 scan flop has an asynchronous reset.

Critical loop
~~~~~~~~~~~~~

The recurrence loop is the path that sets the clock:

#. remainder register, clock to Q,
#. first-digit selection from a short estimate of the shifted remainder, per lane,
#. the first digit's multiple, selected and added in carry-save form, while
#. the second digit is chosen for each of the five possible first digits from an estimate that includes the first
   multiple's top bits,
#. the second digit is picked among the five by the first digit,
#. the second multiple, added in carry-save form,
#. remainder register setup.

Each digit drives the multiple's selection across 72 bits, so the digit nets are buffered into a tree. The budget is
the period less uncertainty and on-chip variation:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1,111
   * - Setup uncertainty
     - 33
   * - 5% late derate on about 1,000 ps of path
     - about 50
   * - Flop clock to Q and setup
     - about 60
   * - Left for the loop's logic and wire
     - about 970

The loop must close in LVT, with SLVT only where the loop needs it, because SLVT is capped at 28% of the cells of
each level.

Tile interface
~~~~~~~~~~~~~~

Inputs are registered at the pins and outputs come straight from flops, so the tile's timing models are simple.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
   * - operation in
     - ``in_valid``, ``in_op``, ``in_fmt[1:0]``, ``in_rm[2:0]``, ``in_dnan``, ``in_mask[3:0]``, ``in_a[63:0]``,
       ``in_b[63:0]``, ``in_rst``
     - spine edge
   * - result out
     - ``out_valid``, ``out_data[63:0]``, ``out_flags[4:0]``, ``out_retired[3:0]``
     - spine edge
   * - clock
     - ``clk``
     - spine edge, at mid-height
   * - chain in
     - ``mode_in``, ``kill_in``, ``scan_en_in``, ``test_mode_in``, ``scan_in[3:0]``
     - south
   * - chain out
     - ``mode_out``, ``kill_out``, ``scan_en_out``, ``test_mode_out``, ``scan_out[3:0]``
     - north, at the same x as the south pin
   * - supply
     - ``VDD``, ``VSS``
     - M6 straps over the whole tile

Kill and the clock-gate override are registered in every tile, which drives its north pin from that register, so each
tile sees them one cycle after the tile below it. The default-NaN select therefore does not use the chain. It is
sampled into the operand register at acceptance and travels with the operation on ``in_dnan``. ``scan_en`` and
``test_mode`` are buffered through. Each tile has four scan chains from south to north.

Tile pin budgets
~~~~~~~~~~~~~~~~

A tile's data pins connect to flops inside it and to the top's wire outside. The tile takes a quarter of the cycle
at each data pin and the top's wire takes the rest:

.. list-table::
   :header-rows: 1

   * - Pins
     - Outside the tile
     - Inside the tile
   * - operation in (from the operand register)
     - 833 ps (75%)
     - 278 ps, less uncertainty
   * - result out (to the result register)
     - 833 ps (75%)
     - 278 ps, less uncertainty
   * - chain in and out (tile to tile by abutment)
     - 556 ps (50%)
     - 556 ps, less uncertainty

At the top, the operand register to a tile's input flop crosses up to about 420 um of repeated wire (the south band,
then up the spine to the top tile of the displaced east column). At about 0.5 ps per um for repeated M5 and M7 wire
at SS, that is about 210 ps, well inside the 833 ps that the budget leaves after the register's clock to Q.

Top
---

Units
~~~~~

* Issue unit, in the south band: the operand register spread under its pins, the mask remap to four bits for each
  tile, the credit count, the issue-interval timer, the kill hold-off, the reset distribution and the tag FIFO.
* Distribution: one cycle of repeated wire from the operand register to every tile's input register.
* Completion and result unit: the result register at the head of the spine, under its pins, so that the result wires
  stay vertical. The pocket above the west column holds completion and the tags. Each tile's ``out_valid`` is a
  one-cycle pulse, and its output register holds the data until the next result. The unit keeps an arrived bit for
  each tile, cleared when the result register loads or on a kill. When every tile has arrived it loads the result
  register, through the register's clock gates, and runs the result handshake. It takes the kill from a register in
  the issue unit, one edge after the pin, because the kill pin on the west edge is about 500 um from the spine head
  and arrives 610 ps into the cycle.
* Register port: the four-phase handshake on ``reg_clk``, two-flop synchronizers for the request and the acknowledge,
  the mode register and the event counters in the core domain.
* Second pass, generate-guarded, only in a build with fewer than 16 tiles. Tiles 0 to 3 then compute slots 12 to 15
  after the first pass, once the result register is free to load (``res_valid`` low, or ``res_ready`` high at that
  edge). The first pass's slots load into the result register as they complete, and ``res_valid`` rises when the
  second pass's slots join them. Latency is then 2N+7 (35, 21 and 15 cycles) and the issue interval doubles.

Result load decision
~~~~~~~~~~~~~~~~~~~~

The load decision has one cycle, from edge 4+N to 5+N, that also carries the tiles' ``out_valid`` pulses to the spine
head:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Tile output flop, clock to Q and the tile's share
     - 278
   * - Wire from the farthest tile, up to about 420 um repeated
     - about 210
   * - 16-way arrival AND with the arrived bits, two levels
     - about 60
   * - Load enable fan-out to the result register's clock gates
     - about 120
   * - Clock-gate enable setup and uncertainty
     - about 70
   * - Sum against 1,111
     - about 740

``res_ready`` arrives 500 ps after the clock (its port budget) and enters the same enable one level before the
fan-out, which leaves it about 350 ps.

Floorplan
---------

Tile
~~~~

The tile is a rectangle twice as wide as tall, at 58% utilization, routed on M1 to M6. Its height is an even number of
0.27 um rows, so that abutted tiles meet on the same rail. The flow derives the size from the synthesized cell area:

.. math::

   A_{core} = \frac{1.15 \, A_{cells}}{0.58}, \qquad H = \sqrt{A_{core} / 2}, \qquad W = 2H

where 1.15 allows for scan, the clock tree and repair buffers. About 20,000 cells at about 0.1 um2 each give about
90 x 45 um. The flow measures the growth on the tile itself (1.13) and snaps the height to a multiple of 2.16 um,
so that abutted tiles share their VSS rail and their M4 pin tracks line up. The present RTL gives 84.888 x 43.200 um,
160 rows.

The data pins face the spine on the east edge (the west column is placed R0 and the east column MY), on M4. The chain
pins stand on the south and north edges at equal x, on M5. The clock pin is at mid-height on the spine edge. The supply
pins are the M6 straps, which is why no signal pin uses M6.

Top
~~~

.. code-block:: text

                     north edge: result pins over the spine head
      +-------------------+-----------+-------------------+
      | pocket:           | spine     | keep-out          |
      | completion, tags  | head:     | (W x H/2)         |
      | (W x H/2)         | result    |                   |
      +-------------------+ register  +-------------------+
      | tile 7  (R0)    > |           | < tile 15  (MY)   |
      |   ...             |  spine    |   ...             |
      | tile 0  (R0)    > |  ~72 um   | < tile 8   (MY)   |
      +-------------------+-----------+-------------------+
      | south band: operand register under its pins, issue  |
      | unit, register port                                 |
      +-----------------------------------------------------+
         south edge: iss_a, iss_b, iss_mask; clk at the spine foot
      west edge: issue control, register port, resets, scan and test

The tiles of a column abut, so the chain pins connect without wire. The north-east keep-out is reserved for the core's
thermal sensor and process monitor and holds no cell and no signal wire on any layer. The power grid crosses it.

The spine, the south band, the spine head and the pocket are placement regions of the top, sized by what they hold.
A channel is a gap that holds no region: the strips between a column and the west or east die edge, between tile 15
and the keep-out, and under the north edge. Each channel is at most 10 um.

Spine width
~~~~~~~~~~~

No layer above a tile carries a signal sideways (M7 runs vertically and M8 and M9 carry power only), so all operand and
result wires run vertically in the spine. The widest cut is at its foot, where the inputs of all sixteen tiles pass.
Each tile has 141 inputs on its spine edge, so 16 x 141 = 2,256 wires cross the foot. M3, M5 and M7 run vertically
at pitches of 36, 48 and 64 nm, which gives 27.8 + 20.8 + 15.6 = 64 tracks per um. At 50% use, with a tenth of M7
taken by power:

.. math::

   w = \frac{2256}{0.5 \, (27.78 + 20.83 + 0.9 \times 15.63)} = 71.99 \text{ um}

The flow widens it to 72.024 um, so that the chain pins of both columns stand on M5 tracks.

South band, spine head and pocket
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The operand pins may lie up to 60 um from the spine's centre on each side, with the bits of the farthest tiles
nearest the centre. The flow spreads them to 47.9 um of the centre on every second M5 track and every free M7 track,
and spreads the operand register under them in a band 25.92 um high. Each operand input passes two ``HB4xp67`` delay
cells (about 120 ps at SS, 65 ps at FF) between its pin and the register, because its hold budget counts from the
mean clock arrival of the whole tree with 5% derates. The band is taller than the plan's 20 um because the register
and these cells filled 86 to 88% of a 21.6 um band under the spine. The spine head is the top 30 um of the spine and
holds the result register (about 1,040 flops) under the result pins. The pocket, W x H/2 above the west column, holds
completion, the tag FIFO's read pointer, the result-stall counter, the early-retired counts, their column sums and
their counter. The tag FIFO's entries and write pointer, which the accepted transfer writes, stay in the south band.

Die
~~~

The flow computes the die from the tile's abstract view (84.888 x 43.2 um):

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Size
   * - Width
     - west channel 4.32, west column 84.888, spine 72.024, east column 84.888, east channel 4.32
     - 250.440 um
   * - Height
     - south band 25.92, eight tiles of 43.2, pocket and keep-out row 21.6, north channel 4.32
     - 397.440 um

The keep-out is 84.888 x 21.6 um at (161.232, 375.84), which leaves a channel of 4.32 um between it and tile 15. Every
channel is 4.32 um, against the limit of 10 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Modes
   * - ``clk``
     - 1.111 ns
     - 33 ps, 8 ps
     - ``func``; 10 ns in ``shift``
   * - ``reg_clk``
     - 4.444 ns
     - 33 ps, 8 ps
     - ``func``; 10 ns in ``shift``

The two clocks are asynchronous. The register port's request and acknowledge cross through two-flop synchronizers
behind the ``vdiv_sync`` wrapper, and the held address, data and read data are qualified by them. Each reset has a
synchronizer (``vdiv_reset_sync``) in each domain that it resets. Its two asynchronously cleared stages are the only
flops with an asynchronous reset. Their output falls between edges, so it gates only the port outputs (``iss_ready``,
``res_valid``, ``reg_ack``), and two more flops of the same clock, without reset, pass it to the logic. Both outputs
have a scan mux that passes the pin through in test mode.

The core clock enters at the spine foot and runs up the spine on M7 with a wide rule. It is balanced to the tiles'
clock pins, with their insertion delay, and to the top's flops:

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion delay
     - Skew
   * - Tile, clock pin to any flop, every corner
     - at most 350 ps
     - at most 80 ps
   * - Top, root to any flop including the tile's share
     - at most 595 ps
     - at most 100 ps

The top therefore has 245 ps from the root to the farthest tile's clock pin.

Modes
-----

In ``func``, ``scan_en`` and ``test_mode`` are held at 0. In ``shift``, ``scan_en`` is held at 1 and every clock runs
at 10 ns. Scan is full: every flop but the reset synchronizers' is a scan flop, and the tile registers are clock-gated
with ``scan_en`` as the gates' test enable.

Power grid and IR drop
----------------------

The tile has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7 straps over everything
and an M8 and M9 mesh, fed at points on M9 on a 50 um grid. The integration notes state this as the assumption on the
chip's grid. The specification's 3% static IR-drop limit is split into 1% inside the tile and 2% for the top,
because the two drops add.

Vt mix
------

Synthesis maps to LVT, which gives the flops, the clock gates and the clock buffers. Placement-stage repair may swap
cells on failing paths to SLVT, which is capped at 28% of the cells at each level.

Verification
------------

The reference model (``model/vdiv_model.py``) is exact integer arithmetic, written from this specification before the
RTL. Its own check compares it with Python's and NumPy's floating-point division and square root in round-to-nearest,
and with exact rational comparison in the directed modes. The self-checking testbench of ``vdiv_array`` reads vectors
that the model writes into ``tests/cases/``, and tests the tile where it stands, in all sixteen copies. Its sustained
workload prints the issue intervals and latencies that the sign-off goals hold.
