Bandura-VDIV interface
======================

``vdiv_array`` divides or takes the square root of every element of a 1,024-bit vector. You hand it one operation
at a time on the issue port, and it returns the whole result vector on the result port, in issue order. A register
port on its own clock gives you the mode bits and the event counters.

This page gives every port, register and rule that you can see from outside, with the outcome wherever two requests
meet. Cycle numbers count core clock edges from the edge at which an operation is accepted (edge 0).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.111 ns (0.9 GHz).
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a reset synchronizer on ``clk``.
   * - ``reg_clk``
     - in
     - Register-port clock, 4.444 ns (225 MHz), asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register-port reset, active low. Asserted asynchronously, released through reset synchronizers on
       ``reg_clk`` and on ``clk``.

Issue port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``iss_valid``
     - 1
     - in
     - An operation is offered.
   * - ``iss_ready``
     - 1
     - out
     - The array accepts an offered operation at this edge.
   * - ``iss_op``
     - 1
     - in
     - 0 divide (``a / b``), 1 square root (of ``a``).
   * - ``iss_fmt``
     - 2
     - in
     - 0 binary16, 1 binary32, 2 binary64, 3 reserved.
   * - ``iss_rm``
     - 3
     - in
     - Rounding mode: 0 RNE, 1 RTZ, 2 RDN, 3 RUP, 4 RMM; 5 to 7 reserved.
   * - ``iss_tag``
     - 8
     - in
     - Returned unchanged with the result.
   * - ``iss_a``, ``iss_b``
     - 1,024 each
     - in
     - Operands. The square root reads ``iss_a`` only.
   * - ``iss_mask``
     - 64
     - in
     - Element mask. Bit ``i`` enables element ``i`` of the current format.
   * - ``iss_kill``
     - 1
     - in
     - Discards the operations in flight (see `Kill`_).

An operation is accepted at the edge where ``iss_valid`` and ``iss_ready`` are both high. The operation's fields
must be steady from the start of that cycle, and are sampled only at that edge.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``res_valid``
     - 1
     - out
     - A result is offered.
   * - ``res_ready``
     - 1
     - in
     - The consumer takes the offered result at this edge.
   * - ``res_data``
     - 1,024
     - out
     - Result vector, laid out like the operands.
   * - ``res_tag``
     - 8
     - out
     - The operation's ``iss_tag``.
   * - ``res_flags``
     - 5
     - out
     - {NV, DZ, OF, UF, NX}, ORed over the active elements (NV is bit 4).

A result is transferred at the edge where ``res_valid`` and ``res_ready`` are both high. While ``res_valid`` is
high and ``res_ready`` low, ``res_data``, ``res_tag`` and ``res_flags`` hold. While ``res_valid`` is low they carry
no meaning and may change. ``res_valid`` falls without a transfer only on a kill or a core reset.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``reg_req``
     - 1
     - in
     - Request, four-phase handshake on ``reg_clk``.
   * - ``reg_write``
     - 1
     - in
     - 1 write, 0 read.
   * - ``reg_addr``
     - 8
     - in
     - Word address.
   * - ``reg_wdata``
     - 32
     - in
     - Write data.
   * - ``reg_ack``
     - 1
     - out
     - Acknowledge.
   * - ``reg_rdata``
     - 32
     - out
     - Read data, valid while ``reg_ack`` is high after a read.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. Hold it at 0 in functional operation.
   * - ``test_mode``
     - 1
     - in
     - Test mode. The reset synchronizers pass their pins straight through. Hold it at 0 in functional operation.
   * - ``scan_in``
     - 16
     - in
     - Scan chain inputs. Chains 0 to 3 run through tiles 0 to 7, chains 4 to 7 through tiles 8 to 15, chains 8 to
       15 through the top's own flops.
   * - ``scan_out``
     - 16
     - out
     - Scan chain outputs.

Element layout
--------------

Element ``i`` of a format of width ``w`` occupies bits ``[w*i+w-1 : w*i]`` of ``iss_a``, ``iss_b`` and
``res_data``. An operation therefore holds 16 binary64, 32 binary32 or 64 binary16 elements. Mask bits above the
element count are ignored. A masked-off element returns zero (all bits 0) and raises no flag.

Arithmetic
----------

Every active element is computed as IEEE 754-2019 specifies for division and square root, correctly rounded in the
element's format, with subnormal operands and results. These choices are left open by the standard, or are fixed here:

* Tininess is detected before rounding. UF is raised when the exact result is nonzero, smaller in magnitude than the
  smallest normal number, and the rounded result is inexact. A tiny exact result raises no flag.
* Overflow raises OF and NX. The result is infinity in RNE and RMM, the largest finite number in RTZ, and in RDN or
  RUP whichever of the two lies on the side of the rounding direction.
* A signaling NaN among the operands that the operation reads (``a`` and ``b`` for divide, ``a`` for square root)
  raises NV. The square root ignores ``b`` entirely.
* With the default-NaN select at 0, a NaN operand propagates: divide returns ``a`` quieted if ``a`` is a NaN, else
  ``b`` quieted, and square root returns ``a`` quieted. Quieting sets the top fraction bit and keeps sign and
  payload. With the select at 1, every NaN result is the default NaN.
* Invalid operations (0/0, infinity/infinity, the square root of a number below zero, including minus infinity but
  not -0) raise NV and return the default NaN. The default NaN has sign 0, an all-ones exponent and only the top
  fraction bit set (0x7E00, 0x7FC00000, 0x7FF8000000000000).
* A finite nonzero number divided by zero raises DZ and returns infinity with the sign of the quotient.
* The square root of -0 is -0, of +0 is +0 and of +infinity is +infinity.

Reserved codes
~~~~~~~~~~~~~~

An operation with a reserved format (3) is accepted, laid out as binary64 (mask bits 0 to 15), and every active
element returns the binary64 default NaN with NV. An operation with a valid format and a reserved rounding mode (5 to 7)
returns the default NaN of its format, with NV, in every active element. Masked-off elements still return zero. The
issue-interval timer treats format 3 as binary64. These elements retire early and count as early-retired elements.

Issue, latency and throughput
-----------------------------

.. list-table::
   :header-rows: 1

   * - Format
     - Iterations N
     - Latency (cycles)
     - Issue interval (cycles)
   * - binary64 (and format 3)
     - 14
     - 19
     - 16
   * - binary32
     - 7
     - 12
     - 9
   * - binary16
     - 4
     - 9
     - 6

The latency is the number of cycles from the acceptance edge to the edge at which ``res_valid`` rises, with
``res_ready`` high and no older result waiting. It is the same for divide and square root.

``iss_ready`` is a register output. It is high exactly when all of these hold:

* the core reset is not in progress and has been released (see `Resets`_),
* fewer than two operations are outstanding (see `Credits`_),
* at least N+2 cycles of the previous operation's format have passed since its acceptance, so that an operation
  accepted at edge 0 allows the next one at edge N+2 at the earliest,
* no kill hold-off is running (see `Kill`_),
* in a build with fewer than 16 tiles, no second pass is waiting to start, and at least N+2 cycles have passed since
  the last one started (see below).

``iss_ready`` never depends on ``iss_valid`` in the same cycle.

With fewer than 16 tiles (``CONFIG``), tiles 0 to 3 compute slots 12 to 15 in a second pass. It starts at edge N+2,
or at the first later edge at which the result register is free to load (``res_valid`` low or ``res_ready`` high).
The result loads N+5 edges after the second pass starts, or 4 edges after when slots 12 to 15 hold only special or
masked-off elements, so the latency is 2N+7 or N+6. The next operation is accepted no earlier than N+2 edges after
the second pass starts, which makes the issue interval 2(N+2). A kill cancels a second pass that has not started.

Credits
~~~~~~~

The array holds at most two operations between acceptance and result transfer. An operation counts from the edge at
which it is accepted until the edge at which its result is transferred, or until a kill or core reset discards it.
A credit that returns at edge E allows an acceptance at edge E+1 at the earliest, because ``iss_ready`` is
registered.

Early retirement
~~~~~~~~~~~~~~~~

An element retires early when its operands are special: for divide, ``a`` or ``b`` is zero, infinite or a NaN; for
square root, ``a`` is zero, infinite, a NaN or below zero; or the operation has a reserved code. Subnormal operands
are not special. With 16 tiles, an operation whose active elements are all special or masked off completes in 4
cycles instead of N+5, but its result never leaves ahead of an older operation's result.

Kill
----

``iss_kill`` is sampled at every edge, whether or not ``iss_valid`` is high. A kill at edge K discards every
operation accepted at or before edge K whose result has not been transferred at edge K+1 or earlier, including an
operation accepted at edge K itself. The result port acts on the kill one edge late because the kill is registered
near its pin before it travels to the result register, so the result on offer after edge K can still be taken at
edge K+1. Its outcome where requests meet:

.. list-table::
   :header-rows: 1

   * - Case at edge K
     - Outcome
   * - ``iss_valid`` and ``iss_ready`` high with ``iss_kill``
     - The operation is accepted and discarded. It never returns a result, and counts as accepted.
   * - A result transferred at edge K (``res_valid`` and ``res_ready`` high)
     - The result counts as delivered. Operations behind it are discarded.
   * - A result on offer after edge K, whether it was held before K or loaded at K
     - If ``res_ready`` is high at edge K+1, the result is transferred and counts as delivered. Otherwise it is
       dropped. Either way ``res_valid`` is low after edge K+1, and no result loads at edge K+1.
   * - No operation outstanding
     - Nothing is discarded. The hold-off below still runs.
   * - A kill during a hold-off
     - The hold-off restarts from the new kill's edge.

After a kill at edge K, ``iss_ready`` is low from edge K until edge K+9, so the first operation after a kill is
accepted at edge K+10 at the earliest. A kill does not restart the issue-interval timer, so the first acceptance
after it is also no earlier than N+2 cycles after the previous acceptance. Results of discarded operations never
appear. Both credits return at edge K, and a transfer at edge K+1 returns none.
The kill reaches the tiles through a registered chain, one tile per cycle, and the hold-off covers its length.
A core reset ends the hold-off and clears the chain, so after a core reset the first acceptance is at the seventh
edge after the release of ``rst_n`` (see `Resets`_), whatever kill came before it.

Resets
------

The two resets are independent. Each one alone does the following.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted
     - ``iss_ready`` and ``res_valid`` fall at once, without waiting for an edge, so no transfer completes at the first
       edge after the assertion. The core logic enters reset at the third ``clk`` edge after the assertion. Every
       operation in flight is then flushed, a held result is dropped, and the mode register and all counters clear.
       A register access that the core performs at the first or second edge takes effect whole before the mode
       register and counters clear. The core may take in an operation offered at the first edge, although the port
       completes no transfer. It is flushed with the rest, but an ``OPS_ACCEPTED`` read at the first or second edge
       may include it. At those two edges ``OPS_ACCEPTED``, ``ISSUE_STALL_CYCLES`` and ``RESULT_STALL_CYCLES`` count
       from the core logic's own ready and valid, which still run, not from the gated ports. Hold ``rst_n`` low
       across at least one rising edge of ``clk``; the synchronizer then turns the assertion into a full reset of the
       core logic.
       The register-port handshake is not reset: an acknowledge already raised stays high until its request falls.
   * - ``rst_n`` released
     - The core logic leaves reset at the fifth ``clk`` edge after the release, which is its first normal edge. A
       kill there is counted and starts a hold-off, and an operation offered there counts in
       ``ISSUE_STALL_CYCLES``. Unless such a kill holds it off, ``iss_ready`` rises at the sixth edge, so the first
       operation is accepted at the seventh.
       A register request that arrived during the core reset is served after the release.
   * - ``reg_rst_n`` asserted
     - ``reg_ack`` falls at once. The handshake ends, and both sides of it clear from the third edge of their own
       clock after the assertion. Hold ``reg_rst_n`` low for at least three ``reg_clk`` cycles, or the core side can
       serve a stale request again. Operations, mode and counters are unaffected. A read or write whose request was
       already seen by the core may still take effect, whole.
   * - ``reg_rst_n`` released
     - A request may start at the first ``reg_clk`` edge after the release. It is served once the reset has been
       released in both domains, which takes five edges of each clock.

Each control output is low and known throughout its own domain's reset: ``iss_ready`` and ``res_valid`` during
the core reset, ``reg_ack`` during the register-port reset. Neither reset affects the other domain's outputs.

With ``test_mode`` high the synchronizers pass both reset pins straight to the logic, so the core logic leaves
reset at the first ``clk`` edge after the release of ``rst_n`` and ``iss_ready`` rises at the second.

Every reset reaches the logic two edges after the ports. The synchronizer's output falls between edges, so only
the gates on ``iss_ready``, ``res_valid`` and ``reg_ack`` use it, and two more flops of the same clock pass it to
the logic. A flop that is not being reset therefore never sees a reset edge inside its setup window, and every
register access happens whole or not at all.

Register-port handshake
-----------------------

The register port uses a four-phase handshake on ``reg_clk``:

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and keep all four steady.
#. The array performs the access in the core domain and raises ``reg_ack``. ``reg_rdata`` holds the register's
   value from before the access, from the edge at which ``reg_ack`` rises until ``reg_ack`` falls. After a read that
   is the data read, and after a write it is the old value.
#. You lower ``reg_req``. The address and data may change from here on.
#. The array lowers ``reg_ack``. You may raise the next request at the next edge.

At the rated clocks, while the core logic is out of reset, ``reg_ack`` rises at the third or fourth ``reg_clk`` edge
after the edge that first samples ``reg_req`` high, and falls as long after ``reg_req`` falls. The request and the
acknowledge cross between the clocks through two-flop synchronizers, so the handshake does not depend on the ratio
of the two clocks. Its timing is closed for ``reg_clk`` up to 225 MHz. Every access is acknowledged, including one
to an undefined address.

Registers
---------

All registers are 32 bits wide and live in the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``MODE``
     - read/write
     - 0
     - Bit 0: default-NaN select. Bit 1: clock-gate override, which holds every tile clock gate open. Other bits read 0.
   * - 0x01
     - ``CONFIG``
     - read-only
     - ``NUM_TILES``
     - Bits 4:0 give the number of tiles (16).
   * - 0x10
     - ``OPS_ACCEPTED``
     - read/write
     - 0
     - Operations accepted, killed ones included.
   * - 0x11
     - ``KILLS``
     - read/write
     - 0
     - Edges at which ``iss_kill`` was high while the core logic was out of reset.
   * - 0x12
     - ``ELEMENTS_RETIRED_EARLY``
     - read/write
     - 0
     - Active elements that retired early. The early elements of a 64-bit slot whose active elements all retire
       early move the counter at edge 6, and those of any other slot at edge N+7. With fewer than 16 tiles, those of
       slots 12 to 15 move it 6 or N+7 edges after the second pass starts. After a kill at edge K,
       the early elements of operations accepted at or before edge K are counted only if they move the counter at
       edge K+1 or earlier.
   * - 0x13
     - ``ISSUE_STALL_CYCLES``
     - read/write
     - 0
     - Cycles with ``iss_valid`` high and ``iss_ready`` low, while the core logic was out of reset.
   * - 0x14
     - ``RESULT_STALL_CYCLES``
     - read/write
     - 0
     - Cycles with ``res_valid`` high and ``res_ready`` low.

Other addresses read 0 and ignore writes.

Counters saturate at 0xFFFFFFFF. A write loads the written value into a counter. When a write and a counted event fall
in the same cycle (for ``ELEMENTS_RETIRED_EARLY``, the cycle in which the counter moves), the write wins and the event
is lost. A read returns the value that the register held before the
edge at which the core performs the access, so an event at that same edge is not included.

A ``MODE`` write takes effect for operations accepted after the edge at which the core performs the write. Every
element of an operation uses the default-NaN select that was in force when the operation was accepted, whatever is
written while it is in flight. The clock-gate override reaches the tiles through a registered chain and has no effect
on results.

Hand-off views
--------------

``make views`` builds every hand-off view of both levels: the GDS, netlist, SPEF and SDC of each, and the tile's LEF,
pin order and Liberty models at SS, TT and FF. The models carry the tile's clock insertion delay. The integration
notes list each file in their section Views.
