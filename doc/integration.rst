===============================
Mayenite-SJC Integration Notes
===============================

.. sectnum::
   :suffix: .

Mayenite-SJC is delivered as one flat hard block, ``sjc``, of 322.272 x
163.620 um with 20 SRAM macros inside. The imaging processor places two instances, one
for each detection channel, each next to its stream hub. These notes give
what the chip needs to place, connect, time and bring up the block. The ports
and registers are specified in the *Mayenite-SJC Interface*, and the design in
the *Mayenite-SJC Specification*.

Views
=====

The hand-off target of the block's build produces the views listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Final layout, with the standard cells merged
   * - LEF
     - Abstract with the outline, pins, and obstructions on M1 to M9
   * - Liberty
     - Timing model of the block at the slow corner (SS, 0.63 V, 100 C) and
       the fast corner (FF)
   * - Netlist
     - Final routed netlist with the scan chains stitched
   * - SPEF
     - Parasitics of the final layout
   * - SDC
     - One file for each mode: func, shift, capture and bist
   * - Chain description
     - The 16 scan chains in order, with their lockup latches

``make views`` writes them to ``views/`` in the flow folder as ``sjc.gds``,
``sjc.lef``, ``sjc_slow.lib``, ``sjc_fast.lib``, ``sjc.v``, ``sjc.spef``,
``chains.tsv`` with its summary ``sjc_chains.txt``, and the four mode files
``sjc_func.sdc``, ``sjc_shift.sdc``, ``sjc_capture.sdc`` and ``sjc_bist.sdc``
with the two files that they read. The SPEF is the single extraction with the
kit's one set of RC rules, which the flow times at both corners, and the
memories are empty cells in the GDS. The TAP instructions are not repeated in
the views and are given in the *Mayenite-SJC Interface*, section Test access.

The macro timing inside every view comes from a typical-only SRAM model, so
the block's timing near the macros is an estimate until a characterized model
is available.

Clocks
======

The block needs ``clk`` at 1.4 GHz and ``aclk`` at 700 MHz. ``aclk`` must be
divided by two from the same source as ``clk``, with its rising edges aligned
to rising edges of ``clk``, because every path between the two is timed as
synchronous and has no synchronizer. The chip's clock tree must balance the
insertion delays to the two pins, and the chip's constraints must define
``aclk`` as a clock generated from the source of ``clk``, or at its phase.
``tck`` runs at up to 50 MHz and is asynchronous to both.

In scan shift all three clock pins must carry the tester clock at 200 MHz. In
scan capture they carry the functional clocks.

Resets
======

All three resets are active low and assert asynchronously, and each may be
asserted and released at any time and in any order. At power-up all three
must be asserted. Their minimum lengths are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum length
     - Condition
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``clk`` running during the reset and after its release
   * - ``aresetn``
     - 8 ``aclk`` cycles
     - ``aclk`` running during the reset and after its release
   * - ``trst_n``
     - 10 ns
     - no ``tck`` needed

The ``clk`` and ``aclk`` domains leave reset four edges of their own clock
after their reset rises. The AXI4-Lite slave accepts no transfer until both
domains are out of reset. ``trst_n`` should be held low in functional use if the chip does
not drive the TAP, so that the TAP stays in Test-Logic-Reset.

Power
=====

The supply nets are ``VDD`` and ``VSS``. M8 and M9 carry only power. The
supply comes from bumps on the block's M9 straps, 50 um apart along and
across the straps of each supply, with the two supplies in a checkerboard
centred on the die: 24 ``VDD`` and 21 ``VSS`` bumps. The chip's bump plan
must match these sites, which the sign-off configuration lists. The chip
must not route signals on M8 or M9 over the block.

The block's static IR-drop budget is 2.4% at the power of sustained full-rate
sweeps (3% at 1.25 times that power), and the block uses all of it, so the
bumps must connect to it with no added drop. The sign-off power of that
workload on the final layout is 289 mW at the typical corner (about 410 mA),
with the memories at the specification's figures. The block does not meet
its budget yet (see Open items).

Pins
====

The pins lie on three edges, on M5 on the north and south edges and on M4 on
the west edge. The order on each edge is given in the specification, section
Floorplan. The north edge carries both streams in the stream hub's pin order,
with the valids, ready and sideband between data bits 31 and 32, so the hub
must sit directly north of the block. The stream ports are
registered at the pins and are budgeted with 320 ps of external delay, which
the hub's own paths must meet. The west edge carries AXI4-Lite and ``irq``
(700 ps external delay), and the south edge the TAP, test, scan, clock and
reset pins.

Bring-up
========

The tables and the configuration are not touched by ``rst_n``, and the tables
are not initialized at power-up. Software must load them before it enables
the block, in the following order.

1. Release the resets. The first register access is answered once both
   domains are out of reset.
2. Load the 512 words of the window table and the 256 entries of the sine
   table through ``TABLE_ADDR``, ``TABLE_DATA_LO``, ``TABLE_DATA_HI`` and
   ``TABLE_CMD``. ``TABLE_ADDR`` increments after each access.
3. Write ``WINDOW``, ``UPDATE`` and ``IRQ_ENABLE``, and then ``CTRL`` with
   ``enable`` set.

A ``clk`` reset sets the pending clear of both directions, so the first sweep
of each direction after it loads its reference and is output without
rotation, as the uncorrected spectrum.

A BIST run overwrites every macro. After it, the ``clk`` domain should be
reset (which also clears both references) and both tables loaded again as
above. Without a reset, both bits of ``CLEAR`` must be written after the
tables are loaded.

Test
====

The test ports are used in the modes listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - func
     - 0
     - 0
     - Functional operation
   * - shift
     - 1
     - 1
     - Load and unload the 16 chains at 200 MHz on all three clock pins
   * - capture
     - 1
     - 0
     - One capture on the functional clocks
   * - bist
     - 0
     - 0
     - March C- on all 20 macros, started and read through the TAP

The chains run from ``scan_in[i]`` to ``scan_out[i]``. Their lengths differ
by at most 8 flip-flops, and their order is in the chain description. With
``test_mode`` at 1 the asynchronous resets are held inactive and the clock
gates are open. The TAP's IDCODE is 0x1534C001. Its manufacturer identity
field is left at 0, because no JEDEC code has been assigned, and must be set
by the chip team before tape-out. The BIST instructions are
described in the test unit section of the specification. A full BIST run
takes well under 40,000 ``clk`` cycles.

Known limitations
=================

The block is implemented at ``LANES`` = 2 only. At L = 1 it elaborates and
passes a short test, but it is not laid out.

A sine table access waits for a cycle in which the corrector does not read the
tables. Under sweeps arriving back to back at the full rate with the output
always ready there is no such cycle, so the sine table should be loaded
before traffic starts, or while the input pauses.

``tdo`` has no output enable, and the TAP has no boundary-scan register.

The fit result registers are undefined after a ``clk`` reset until the first
fit.

Open items
----------

The open items are listed in the following table, with the best figure so
far and the run of the layout runs record that made it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Best figure
     - Cause or state
   * - Size
     - 143,751 synthesized cells, 170,677 routed logic cells
       (``r20-falling-edge``)
     - About twice the planned 80,000 instances. A whole sign-off run needs
       most of the machine's memory and runs with three jobs.
   * - Sign-off
     - Whole run on ``r20-falling-edge``: every check passes but the
       static IR drop, VDD 14.06% and VSS 8.97% against 2.4%
     - The grid's M8 and M9 straps are too thin and sparse, and each
       register file is fed through one M5 strap per supply. The *Mayenite-SJC
       Power Grid* document gives the estimate and the next grid.
   * - Memory timing
     - typical-only views of the SRAM macros
     - Every figure at the macros is an estimate until characterized views
       are available. The macros are empty cells in the GDS.
