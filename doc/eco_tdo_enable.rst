==========================================
Mayenite-SJC Release 1.1 ECO: TDO Enable
==========================================

.. sectnum::
   :suffix: .

Release 1.1 adds an output enable for ``tdo``. Chip integration drives
``tdo`` through a three-state pad or onto a TDO line shared with other TAPs,
so the block must say when ``tdo`` carries data. IEEE 1149.1 drives TDO only
in the Shift-IR and Shift-DR states. Release 1.0 drives ``tdo`` low in every
other state and has no enable.

Release 1.0 is frozen, so the change is made as an engineering change order
(ECO) on its routed database. The 1.0 RTL, testbench, constraints and layout
scripts stay as they are, and ``make`` still rebuilds the 1.0 database
exactly. The change is a set of patches under ``eco/tdo_enable/``, applied to
a copy under ``build/eco/tdo_enable/``, and a scripted ECO that adds the new
cells, net and pin to the 1.0 routed database.

Function
========

The new output ``tdo_en`` behaves as described in the following table. The
specification's TAP port budget names ``tdo*``, so ``tdo_en`` is held to the
same 8 ns as ``tdo``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Behaviour
   * - Port
     - ``tdo_en``, output, south edge, M5, beside ``tdo``
   * - Value
     - 1 while the TAP controller is in Shift-IR or Shift-DR, else 0
   * - Register
     - Updated on the falling edge of ``tck``, as ``tdo`` is, so that both
       change on the same edge
   * - Reset
     - Cleared asynchronously by ``trst_n``, with the rest of the TAP. It is
       0 in Test-Logic-Reset, Run-Test/Idle, the Pause states and every other
       state outside shifting.
   * - ``tdo``
     - Unchanged

Seen at the port, ``tdo_en`` rises on the falling edge of ``tck`` after the
controller enters Shift-IR or Shift-DR, and falls on the falling edge after it
leaves. A three-state pad therefore drives ``tdo`` exactly while it carries
the bit that the falling edge launched.

RTL change
==========

The patch to ``sjc_tap`` adds one register.

.. code-block:: systemverilog

   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       tdo_en <= 1'b0;
     end else begin
       tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
     end
   end

The state encoding gives Shift-DR as 4'h2 and Shift-IR as 4'hA, so the next
state of ``tdo_en`` is ``!state[2] && state[1] && !state[0]``. The patch to
``sjc`` adds the port and connects it. Nothing else in the RTL changes.

Netlist change
==============

The patched RTL is synthesized by the unchanged synthesis script. The
resulting netlist is the reference for equivalence and the source of the new
logic. The ECO copies the fan-in cone of the new register from it into the
routed database. The cone's inputs are the four ``u_tap.state`` registers,
whose names match in both netlists. Gate and net names of the cone do not
match and are given an ``eco_tdo_en`` prefix. The expected cells are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Cell
     - Type
     - Function
   * - ``u_tap.tdo_en`` register
     - DFFASRHQNx1
     - Clear from ``trst_n``, set tied high, output QN as for ``tdo``
   * - State decode
     - INVx1, INVx2, OR2x2, NOR2x1
     - ``!state[2] && state[1] && !state[0]`` from the state registers' QN
   * - Scan multiplexer
     - AO22x1
     - Scan input on B1 with ``scan_en``, function on A1 with its complement,
       built as the flow builds every scan multiplexer of a flop with an
       asynchronous clear
   * - Output inverter and port buffer
     - INVx1, BUFx2
     - QN to ``tdo_en``, as ``tdo`` is driven

The register's clock pin joins the net of the local inverter that clocks the
``tdo`` register on the falling edge of ``tck``. Its clear joins the buffered
``trst_n`` net of the ``tdo`` register, its set joins the tie cell that holds
the ``tdo`` register's set high, and the multiplexer's enables join the
``scan_en`` nets of the ``tdo`` register's multiplexer. No existing cell
changes its type, place or name. The cells are those that the synthesis of
the patched RTL gave, eight in all.

Scan chain
==========

The ``tdo`` register is the last flip-flop of chain 7 (position 2,125), behind
a lockup latch, because it is the only register on the falling edge of ``tck``.
The new register is stitched after it, on the same clock net, so no lockup
latch is added.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Release
     - End of chain 7
   * - 1.0
     - ``idcode_shift[8]``, lockup latch, ``tdo``, output buffer,
       ``scan_out[7]``
   * - 1.1
     - ``idcode_shift[8]``, lockup latch, ``tdo``, ``tdo_en`` (position
       2,126), output buffer, ``scan_out[7]``

Chain 7 grows from 2,126 to 2,127 flip-flops. The 16 chains then hold 2,125
to 2,127, within the specification's 8. The chain inverts at each QN output,
as in release 1.0, so the inversion of chain 7 changes, and the chain
description of the ECO gives the new row. Two links change: the ``tdo``
register's QN now feeds B1 of the new multiplexer, and the new register's QN
feeds the chain's output buffer. The new register and its multiplexer stand
beside the ``tdo`` register, so the new link is about 2 um long.

Counted with the scan inputs of the 30 multiplexers in front of flops with an
asynchronous clear, the scan wire of release 1.0 is 42,324 um of 851,648 um
(4.97%), which leaves 258 um below the 5% target.

Placement
=========

The ``tdo`` register lies at (150.6, 2.7) um, near the south edge, with the
chain's output buffer and the ``tdo`` inverter beside it. The state registers
lie about 20 um further north, at (144 to 146, 22 to 26) um. Every free site
there holds decap fill. The ECO places the register, its multiplexer, the
output inverter and the port buffer beside the ``tdo`` register, the gate
that feeds the multiplexer with them, and the three gates that read the state
registers beside those registers.

Each new cell is given a start point among its connections. The fill in a box
of 6 by 2.7 um around each start point is set aside, every other cell is
locked, and the new cells are placed into the freed sites and routed. The
set-aside fill cells that no new cell overlaps go back under their own names
and places, and the gaps beside the new cells get new fill. No start cell
moves.

Pin
===

The south-edge pins of the TAP lie on M5 at these x positions: ``tck`` at
192.012, ``trst_n`` 192.828, ``tms`` 193.788, ``tdi`` 194.748, ``tdo``
195.708, then ``test_mode`` 196.668 and ``scan_en`` 197.628 um. ``tdo_en``
takes x = 196.188 um, 0.48 um from each neighbour and ten M5 tracks from
``tdo``, with the same shape as ``tdo`` (0.024 by 0.084 um). No existing pin
moves.

Constraints
===========

The patched constraints add ``tdo_en`` where ``tdo`` stands.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mode file
     - Change
   * - Interfaces (every mode)
     - Output delay of 8,000 ps maximum and 0 minimum against ``tck``, as for
       ``tdo``, launched on the falling edge
   * - Shift
     - ``tdo_en`` joins the tester outputs, bounded to 4,000 ps
   * - Function, capture, BIST
     - No other change

Timing
======

The new output path runs from the falling edge of ``tck`` through the
register, an inverter and a port buffer to the pin, about 46 um of wire. Its
budget is 2 ns: the falling edge launches it at 10 ns, and the 8 ns output
delay leaves 2 ns before the next rising edge. The ``tdo`` path has 1,738 ps
of slack at SS in release 1.0, and ``tdo_en`` is expected within the same
margin. The decode path from the state registers (rising edge) to the new
register (falling edge) has half of the 20 ns period. The scan link from
``tdo`` to ``tdo_en`` is a hold path between two registers on one clock net
through an AO22, about 50 ps of clock-to-output and gate delay against no
skew.

Routing
=======

Only changed nets are routed. These are the seven new nets and the nine
existing nets that gain or lose a pin: the ``tdo`` register's QN, the
falling-edge clock net, the buffered ``trst_n`` net, the set tie net, the two
``scan_en`` nets and the QN nets of three state registers. Every other net
keeps its wiring.

Sign-off of the ECO
===================

The ECO has its own sign-off configuration. It includes the same limits and
bump file, reads the patched design file, the ECO's final layout and the
patched RTL's synthesized netlist, and freezes the outline, the existing pins
and their order, the placement of every start cell and the clock tree against
the 1.0 routed database. The new flop, cells and pin stand under the frozen
table's exceptions, the flop because it adds a sink to the ``tck`` tree. Its
own targets are derived from this plan in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 40
     - 8 logic cells, and fill for the gaps beside them (at most four cells
       beside each of the 8)
   * - ``cells_removed``
     - 16
     - Fill cells under the 8 new cells, at most two under each
   * - ``cells_moved``
     - 0
     - No start cell moves
   * - ``nets_rerouted``
     - 16
     - 7 new nets and 9 existing nets that gain or lose a pin

Tests
=====

The patched testbench checks ``tdo_en`` after each falling edge of ``tck`` in
every TAP access that it makes, reads ``tdo`` only while ``tdo_en`` is high,
and checks it low after ``trst_n``, in Run-Test/Idle, Pause-DR, Pause-IR and
Test-Logic-Reset. It asserts ``trst_n`` in Shift-DR and in Shift-IR with
``tck`` high, checks ``tdo_en`` low before the next edge, and makes an access
in the first ``tck`` cycle after the release. The netlist simulations run on
the ECO's routed netlist: every chain shifts (chain 7 one longer), capture,
BIST through the TAP with ``tdo`` sampled under ``tdo_en``, and the
four-state reset checks of the RTL and the netlist with ``tdo_en`` known
after reset, also with SDF at SS and FF.

Integration
===========

In scan shift ``tdo_en`` is a flop of chain 7 and carries shift data, and in
capture it loads the decode of a TAP that test mode holds out of reset. It is
valid only with ``test_mode`` low, so the chip gates the pad enable or its
TDO multiplexer with test mode.
