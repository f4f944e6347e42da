===============================
Mayenite-SJC Integration Notes
===============================

.. sectnum::
   :suffix: .

Mayenite-SJC is delivered as one flat hard block, ``sjc``, of 322.272 x
163.620 um with 20 SRAM macros inside. The imaging processor places two instances, one
for each detection channel, each next to its stream hub. These notes give
what the chip needs to place, connect, time, power and bring up the block.
The ports and registers are specified in the *Mayenite-SJC Interface*, the
design in the *Mayenite-SJC Specification*, and the scan chains, TAP and
BIST in the *Mayenite-SJC Test Access* datasheet.

The output ``tdo_en`` stands on the south edge, beside ``tdo``. It is 1
exactly while the TAP shifts (Shift-IR or Shift-DR) and changes with
``tdo`` on the falling edge of ``tck``. The chip connects it to the output
enable of a three-state ``tdo`` pad, or to the select of the multiplexer or
the enable that puts this block's ``tdo`` on a TDO line shared with other
TAPs. In scan shift ``tdo_en`` is a flip-flop of a scan chain and carries
shift data, so the chip must gate the pad enable or the TDO select with
``test_mode`` (enable = ``tdo_en`` and not ``test_mode``).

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
     - Final layout, with the standard cells merged and the macros as empty
       cells
   * - LEF
     - Abstract with the outline, pins, and obstructions on M1 to M9
   * - Liberty
     - Timing model of the block at the slow corner (SS, 0.63 V, 100 C) and
       the fast corner (FF), in functional mode
   * - Netlist
     - Final routed netlist with the scan chains stitched
   * - SPEF
     - Parasitics of the final layout
   * - SDC
     - One file for each mode: func, shift, capture and bist
   * - Chain description
     - The 16 scan chains in order, with the clock of every flip-flop, the
       lockup latches and the inversion of each chain

``make views`` writes them to ``views/`` in the flow folder as ``sjc.gds``,
``sjc.lef``, ``sjc_slow.lib``, ``sjc_fast.lib``, ``sjc.v``, ``sjc.spef``,
``chains.tsv`` with its description ``sjc_chains.txt``, and the four mode files
``sjc_func.sdc``, ``sjc_shift.sdc``, ``sjc_capture.sdc`` and ``sjc_bist.sdc``
with the two files that they read. The SPEF is the single extraction with the
kit's one set of RC rules, which the flow times at both corners.
Make rebuilds the layout from a clean checkout, so the views are not kept
in the repository. The README names the commit and the run of the layout
that these notes describe.

``sjc_interfaces.sdc`` takes the procedure ``at_mean_arrival`` from the
SDC library of the sign-off tool, which it sources by its installed path.
The procedure sets each port budget against the mean clock arrival at the
block's registers, so a chip flow that reads the mode files must provide an
equivalent procedure.

Ports and pins
==============

The ports are grouped on three edges as listed in the following table. The
order on each edge is given in the *Mayenite-SJC Specification*, section
Pins, and every port in the *Mayenite-SJC Interface*, section Ports.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - Ports
     - Edge
     - Layer
     - Pins
     - External budget
   * - Input and output streams
     - North
     - M5
     - 142
     - 320 ps at ``clk`` (714 ps)
   * - AXI4-Lite and ``irq``
     - West
     - M4
     - 107
     - 700 ps at ``aclk`` (1,428 ps)
   * - TAP (``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``)
     - South
     - M5
     - 6
     - 8 ns at ``tck`` (20 ns), ``tdo`` and ``tdo_en`` from the falling edge
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - South
     - M5
     - 34
     - shift only, see Timing models
   * - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - South
     - M5
     - 4
     -

The north edge carries both streams in the stream hub's pin order, with the
valids, ready and sideband between data bits 31 and 32, so the hub must sit
directly north of the block. The stream ports are registered at the pins,
and the hub's own paths must meet the 320 ps left outside the block. The
clocks enter near the middle of the south edge.

Clocks
======

The block needs ``clk`` at 1.4 GHz and ``aclk`` at 700 MHz. ``aclk`` must be
divided by two from the same source as ``clk``, with its rising edges aligned
to rising edges of ``clk``, because every path between the two is timed as
synchronous and has no synchronizer. The chip's clock tree must balance the
insertion delays to the two pins, and the chip's constraints must define
``aclk`` as a clock generated from the source of ``clk``, or at its phase.
``tck`` runs at up to 50 MHz and is asynchronous to both.

In scan shift all three clock pins must carry the tester clock at up to
200 MHz, in phase. In scan capture and BIST they carry the functional clocks.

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
after their reset rises. The AXI4-Lite slave sees ``rst_n`` through a
synchronizer, so it stops accepting transfers a few ``aclk`` edges after
``rst_n`` falls, at the edges given in the *Mayenite-SJC Interface*, section
Resets. It accepts no transfer until both domains are out of reset.
``trst_n`` should be held low in functional use if the chip does not drive
the TAP, so that the TAP stays in Test-Logic-Reset.
With ``test_mode`` at 1 all three resets are held inactive inside the block.

Power and bumps
===============

The supply nets are ``VDD`` and ``VSS`` at 0.7 V. M8 and M9 carry only
power, and the chip must not route signals on M8 or M9 over the block. The
power of the heaviest workload, sustained full-rate sweeps, is listed in the
following table with the static IR drop, both from the whole sign-off runs
``r40-recorded-run`` and ``r41-recorded-run`` on the final layout (``r39-priced-links``). The memories are counted at
their Liberty clock energy plus the array power of the specification (3 mW
for each 256-word macro and 1.5 mW for each other macro), and their clocks
are gated by their ports' enables. The figures at 1.25 times the workload
are the workload's scaled, not a run of their own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - At the workload
     - At 1.25 times the workload
   * - Power, typical corner
     - 263.8 mW
     - 329.7 mW
   * - Supply current
     - about 377 mA
     - about 471 mA
   * - IR-drop limit per rail
     - 2.4%
     - 3%
   * - Static IR drop, ``VDD``
     - 1.94% (13.6 mV)
     - about 2.43%
   * - Static IR drop, ``VSS``
     - 2.22% (15.5 mV)
     - about 2.78%

The drop scales with the current, so the 3% limit at 1.25 times the power is
the 2.4% at the workload. Both rails meet it, ``VSS`` by 0.18 points and
``VDD`` by 0.46 points, which is what remains for the bumps, the package
and the chip's own grid; the sign-off computes the drop with ideal sources
at the bump sites. The worst ``VSS`` point is a supply pin of the 64-word
delay line of lane 0 on the south edge, which is clocked in every cycle of
the workload, and the worst ``VDD`` point a cell at the end of a row in the
north-east of the core. The *Mayenite-SJC Power Grid* document describes
the grid and the straps beside the delay lines.

The supply comes from bumps on the block's M9 straps, which alternate
between ``VDD`` and ``VSS`` every 3 um. The bumps form one square array of
50 um pitch centred on the die, with the two supplies in a checkerboard, so
every two bumps stand at least 50 um apart and the bumps of one supply
70.7 um apart on the diagonals. Each bump has a 16 um pad, which lands on the
two or three 2.0 um M9 straps of its supply beneath it. The bump centres are
listed in the following table, in block coordinates, and the sign-off
configuration lists the feed points that model them. The chip's bump plan
must match these sites.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - Supply
     - Bumps
     - Sites, x (um) at y (um)
     - Rows, y (um)
   * - ``VDD``
     - 14
     - 11.14, 111.14, 211.14, 311.14 at 6.81 and 106.81; 61.14, 161.14,
       261.14 at 56.81 and 156.81
     - 6.81, 56.81, 106.81, 156.81
   * - ``VSS``
     - 14
     - 61.14, 161.14, 261.14 at 6.81 and 106.81; 11.14, 111.14, 211.14,
       311.14 at 56.81 and 156.81
     - 6.81, 56.81, 106.81, 156.81

The pads of the south and north rows overhang the die edges by 1.2 um and
feed only the part of the straps inside the die.

Memories
========

The 20 macros come from the kit's example set (fakeram and fakeregfile). Their
timing views are typical-only, so every figure at a macro pin is an estimate
until characterized views are available. The flow applies a 10% derate either
way to the macro arcs at both corners to cover this. The kit gives no layout
of these macros, so they are empty cells in the GDS and the chip must merge
the real macro layouts before its own checks. The kit also ships no usable
simulation model of the register files, so the project simulates its own
model of each macro type with the macro's pins.

Timing models
=============

The Liberty models are written in functional mode from the func
constraints, one session for each corner, on the routed netlist with its
SPEF and the propagated clock trees. Each clock pin carries the tree's
insertion delay, so the chip must balance its clock to the pin against the
model's tree delays. A Liberty model holds arcs only, so some constraints of
the block are folded into the arcs and others are dropped. Each constraint
of ``constraints/*.sdc`` and how the chip must apply it are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Constraint
     - In the models
     - Chip constraints
   * - Clocks ``clk`` 714 ps, ``aclk`` 1,428 ps, ``tck`` 20 ns
     - clock pins only
     - Create the clocks at their sources, ``aclk`` generated from the
       source of ``clk`` by two with rising edges aligned, and ``tck``
       asynchronous to both.
   * - ``test_mode`` and ``scan_en`` at 0 (case analysis)
     - folded
     - The models have no arcs on these pins and are valid only with both
       held at 0. Shift, capture and BIST at the chip level must be timed
       with the netlist, the SPEF and the mode's own SDC.
   * - Uncertainty, 21 ps setup and 8 ps hold
     - folded
     - The setup and hold arcs include it. The chip's own uncertainty on the
       same clocks comes on top, which is pessimistic but safe.
   * - Derates 0.95 and 1.05 on cells and nets, 0.90 and 1.10 on macros
     - folded
     - The arcs are derated already. The chip must set a derate of 1.0 on
       the block's instances so that they are not derated twice.
   * - Driving cell BUFx2 on every input
     - dropped
     - Left out when the models are written. The chip's real drivers apply.
   * - Load of 4 fF on every output
     - dropped
     - The output arcs are tables over the load. The chip's real loads apply.
   * - Input and output delays of the streams (320 ps), AXI4-Lite and
       ``irq`` (700 ps) and TAP (8 ns)
     - dropped
     - The chip times the whole path through the model's arcs. Its own
       logic must fit in these budgets, or the path fails at the chip.
   * - ``set_max_delay 714`` and no hold from ``scan_in``
     - folded
     - The models have a setup arc to ``clk`` and no hold arc at
       ``scan_in``. In functional timing the chip sets the paths to
       ``scan_in`` false.
   * - ``set_max_delay 714`` and no hold to ``scan_out``
     - dropped
     - The models give an ordinary clock-to-output arc. In functional
       timing the chip must set the paths from the block's ``scan_out``
       pins false, or bound them with ``set_max_delay 714
       -ignore_clock_latency -through`` those pins and no hold check.
   * - ``set_max_delay`` of one period and no hold from ``rst_n`` (714 ps),
       ``aresetn`` (1,428 ps) and ``trst_n`` (20 ns)
     - folded
     - The models have setup arcs and no hold arc at the reset pins. The
       chip's reset paths to the pins must meet these bounds, measured
       without clock latency.
   * - ``set_max_delay 714`` and no hold between ``tck`` and ``clk`` or
       ``aclk``
     - inside the block
     - No port is involved. The chip must keep ``tck`` asynchronous to
       ``clk`` and ``aclk`` for its own paths to the TAP pins.

In the shift constraints the block's part of every port path is bounded to
4 ns of the 5 ns shift period, so the chip's path from a test pad to
``scan_in`` or from ``scan_out`` to a test pad has 1 ns.

Test access
===========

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
     - Load and unload of the 16 chains at up to 200 MHz on all three clock pins
   * - capture
     - 1
     - 0
     - Capture on the functional clocks
   * - bist
     - 0
     - 0
     - March C- on all 20 macros, started and read through the TAP

The chains run from ``scan_in[i]`` to ``scan_out[i]``, 2,151 or 2,152
flip-flops each (34,428 in all), with 7 lockup latches, and a chain of odd
length delivers its bits inverted. With ``test_mode`` at 1 the asynchronous
resets are held inactive and the clock gates are open. The TAP has a 4-bit
instruction register with IDCODE (0001), BIST_CTRL (1000), BIST_STATUS
(1001) and BYPASS (1111 and every unused code), and its IDCODE is
0x1534C001. The manufacturer identity field is left at 0, because no JEDEC
code has been assigned, and must be set by the chip team before tape-out. A
BIST run takes 2,565 ``clk`` cycles and reads 0x000281400003 from
BIST_STATUS when every macro passes. The registers, the exact ``tms`` and
``tdi`` sequence of a run and the order of the fail bits are given in the
*Mayenite-SJC Test Access* datasheet.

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

Known limitations
=================

The block is implemented at ``LANES`` = 2 only. At L = 1 it elaborates and
passes a short test, but it is not laid out.

A table access waits for a cycle in which the datapath does not use the
addressed macro, for at most 64 ``clk`` cycles for the sine table and 1,024
for the window table. An access that finds no such cycle is refused. Its
``TABLE_CMD`` write is answered SLVERR, no access is made, and
``TABLE_ADDR``, ``TABLE_DATA_LO`` and ``TABLE_DATA_HI`` are unchanged, so
the command can be repeated as it is. The bound on the write response is
given in the *Mayenite-SJC Interface*, section Table access.

The corrector reads the sine table in every cycle of a sweep's output, so
under sweeps arriving back to back at the full rate with the output always
ready a sine table access is refused unless it meets one of the few free
cycles at a sweep boundary where the output's latency grows (at most the
spread of the latency over the run). The sine table should be loaded before
traffic starts, or while the input pauses. A window table access is
refused only when start beats of one direction keep cutting sweeps short
within 256 beats.

The TAP has no boundary-scan register.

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
     - 145,012 synthesized cells, 168,665 routed logic cells
       (``r39-priced-links``)
     - About twice the planned 80,000 instances. A whole sign-off run needs
       most of the machine's memory and runs with three jobs.
   * - Scan wiring
     - 4.77% of the routed signal wire against 5%, 41,604 of 871,346 um
       (``r39-priced-links``)
     - Met by 0.23 points (about 1,960 um). The repeaters on scan links
       between distant subtrees of the ``clk`` tree carry several thousand
       um of it, so a change of the tree or of hold repair moves the share.
   * - Sign-off
     - 27 checks of the whole run ``r41-recorded-run``, with the empty
       pending list, passed, the static IR drop included (``VDD`` 1.94%,
       ``VSS`` 2.22%); the ``rtl`` check failed its ``registers`` item
     - The check reported 216 registers of the corrector's split stage as
       different from the RTL, having paired none of the stage's part
       registers; alone on the same files it passed 7 of 7 items, as it did
       in the whole run ``r40-recorded-run``. The item is listed as a fault
       of the sign-off command in ``signoff/pending``, and the routed
       netlist's own equivalence check against the RTL stands in. No whole
       run has ended ``SIGNOFF PASS``, so the block is not signed off.
   * - Memory timing
     - typical-only views of the SRAM macros
     - Every figure at the macros is an estimate until characterized views
       are available. The macros are empty cells in the GDS.

Not checked
-----------

The following were not checked for the hand-off. The timing models were
compared with the netlist's ports and between the corners, but not with a
chip-level timing run of the netlist and SPEF. The block was not timed in a
chip context with real drivers, loads or clock insertion. The IR drop was
computed with ideal sources at the bump sites, without the bumps, pad vias or
package. The routed netlist was simulated with SDF at SS and FF for the
chain shift, one capture cycle and the BIST, but the crossings between the
clocks rest on static timing alone. The BIST's address decoder and coupling
faults were not simulated on the netlist, and the macros are the project's
own models there, timed only at their pins from the typical view.
