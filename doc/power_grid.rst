==========================
Mayenite-SJC Power Grid
==========================

.. sectnum::
   :suffix: .

The supply grid of ``sjc`` is drawn by ``flow/pdn.tcl``. Rails run on M1 and
M2 under every cell row, straps on M5, M6 and M7 carry the current across the
core, and a mesh on M8 and M9 spreads it from the bumps. The bumps form one
square array of 50 um pitch with ``VDD`` and ``VSS`` in a checkerboard, so
every two bumps stand at least 50 um apart (section Bumps at 50 um). The
memories bring their supplies on M4 as strips across their whole width, and
each memory has its own M5 and M6 straps, which land a via on every strip and
join the core's M7. The static IR-drop limit of the sign-off configuration is
2.4% of the 0.7 V supply on each net, at the typical corner and the
workload's power.

The grid and the memory clocks were changed after run r20, whose drop was six
times the limit. Run r21 met it, and so did the layout of release 1.0 (whole
run r26), whose bumps stood 35.4 um apart. With the bumps at the
specification's 50 um the drop rose over the limit on ``VSS``; the figures
of each run are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Power
     - VDD drop
     - VSS drop
     - Worst point
   * - r20
     - 289.5 mW
     - 14.06% (98.4 mV)
     - 8.97% (62.8 mV)
     - ``u_ref_1``
   * - r21
     - 263.6 mW
     - 1.35% (9.45 mV)
     - 1.24% (8.67 mV)
     - clock buffers beside the delay lines
   * - r26
     - 262.9 mW
     - 1.73% (12.1 mV)
     - 1.81% (12.7 mV)
     - clock buffers beside the delay lines
   * - r30, 50 um bumps
     - not recorded
     - 2.48%
     - 2.66%
     - beside the 64-word delay lines
   * - r37 (layout r32)
     - 265.0 mW
     - 2.36% (16.5 mV)
     - 2.88% (20.2 mV)
     - channel between the 128-word and 64-word pairs
   * - r33
     - 267.9 mW
     - 1.86% (13.0 mV)
     - 2.29% (16.1 mV)
     - clock buffer and hold cell beside the 64-word pair
   * - r34
     - 264.8 mW
     - 2.09% (14.6 mV)
     - 2.25% (15.7 mV)
     - ``clk`` root buffer beside the 64-word pair
   * - r40 (layout r39)
     - 263.8 mW
     - 1.94% (13.6 mV)
     - 2.22% (15.5 mV)
     - ``VSS`` pin of the 64-word delay line of lane 0

Run r20
=======

The sign-off failed the static IR-drop check on the final layout of run r20
with the figures in the following table. The worst point of both supplies is
the register file ``u_ref_1`` (``fakeregfile_32x46``, 6.08 x 16.8 um) at the
east edge of the core.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Supply
     - Worst drop
     - Share of 0.7 V
     - Worst standard cell
   * - VDD
     - 98.4 mV
     - 14.06%
     - 10.24%
   * - VSS
     - 62.8 mV
     - 8.97%
     - 5.91%

The sign-off reports a total power of 289 mW. Its per-instance power report
sums to 241.5 mW, and the remaining 48.0 mW equals the memory array power of
the limits file (``macro_mw``) added once per memory: 3.0 mW for each of the
twelve RAMs and 1.5 mW for each of the eight register files. The estimate
adds the same figures. A register file then draws 9.2 mW (13 mA) through an
area of about 100 um², some 17 times the mean current density of the core.

Where the power goes
--------------------

The following table sums the sign-off's per-instance power report of run r20
by unit and by cell class, with the memory array power of the limits added
to each memory. It is written by ``flow/power_table.py`` from that report and
the routed netlist, with the cell classes and units of ``flow/size_table.py``.
A cell without a hierarchical name (repair buffers, mapped logic) is counted
in the unit that most of its neighbours have, each memory group is a unit of
its own, and so is the clock tree. Figures are in mW.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12 12

   * - Unit
     - Memories
     - Clock tree
     - Clock gates
     - Registers
     - Register output inverters
     - Hold cells
     - Other logic
     - Total
   * - u_fft
     - 0.0
     - 0.0
     - 0.2
     - 30.8
     - 2.9
     - 1.3
     - 15.8
     - 51.0
   * - u_corrector
     - 0.0
     - 0.0
     - 0.1
     - 13.3
     - 1.2
     - 0.8
     - 14.1
     - 29.6
   * - u_spb
     - 27.8
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.1
     - 0.7
     - 28.5
   * - u_swb
     - 27.8
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.5
     - 28.3
   * - clock tree
     - 0.0
     - 24.1
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 24.1
   * - g_lane_macros.u_d128
     - 18.4
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.2
     - 0.2
     - 18.8
   * - g_lane_macros.u_d64
     - 18.4
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.1
     - 0.2
     - 18.7
   * - g_lane_macros.u_dsb
     - 18.4
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.2
     - 18.6
   * - u_ref
     - 18.3
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 18.4
   * - u_tracker
     - 0.0
     - 0.0
     - 0.5
     - 9.6
     - 0.4
     - 0.2
     - 4.7
     - 15.4
   * - u_sin
     - 13.8
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.3
     - 14.1
   * - u_win
     - 13.8
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 13.8
   * - u_capture
     - 0.0
     - 0.0
     - 0.1
     - 4.5
     - 0.5
     - 0.6
     - 2.7
     - 8.3
   * - u_mbist
     - 0.0
     - 0.0
     - 0.1
     - 1.1
     - 0.0
     - 0.1
     - 0.2
     - 1.5
   * - u_regs
     - 0.0
     - 0.0
     - 0.0
     - 0.4
     - 0.0
     - 0.0
     - 0.0
     - 0.4
   * - not assigned
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.1
     - 0.1
   * - u_clk_reset
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - u_aclk_reset
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - top level
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - u_tap
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - Total
     - 156.8
     - 24.1
     - 1.0
     - 59.8
     - 4.9
     - 3.4
     - 39.5
     - 289.5

The memories carry 156.8 mW, more than half of the total. In the check each
memory's power is the Liberty energy of its clock pins (1.345 pJ on every
rising edge, about 3.8 mW a pin at 1.4 GHz) plus the array power of the
limits, whatever the memory does in that cycle. A RAM has one clock pin and
draws 6.9 mW, and a register file has two and draws 9.2 mW. In r20 every
memory clock pin toggled in every cycle, so the two running references drew
9.2 mW each although they are read and written only while their direction's
window is processed. The registers follow with 59.8 mW on 33,993 flip-flops,
of which the FFT lanes take 30.8 mW, and the clock tree with 24.1 mW. The
10,693 inverters driven directly by a register output (ASAP7's scan flip-flop
has only an inverted output) draw 4.9 mW, and the 12,843 hold cells
3.4 mW, so neither is a useful target. The large register stores of the
tracker (``partner_store``, ``bin_store``, 2,432 flip-flops) already sit
behind clock gates inferred by synthesis and draw 0.3 uW a flip-flop,
against about 3 uW for a flip-flop clocked in every cycle, so the register
power is spent where the data moves.

Run r21
=======

Two changes followed from the r20 table and the estimate below. The first
cuts the power at its cause: every memory clock pin is now driven by a clock
gate that is open only in cycles in which that port is used, so an idle
memory draws its array power and nothing more. The second is the grid of
variant M from M7 up, with memory grids on M5 and M6 beneath it, and the
references moved under a bump column.

Memory clock gates
------------------

The following table sums the sign-off's power report of r21 in the same way
as for r20. Figures are in mW.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12 12

   * - Unit
     - Memories
     - Clock tree
     - Clock gates
     - Registers
     - Register output inverters
     - Hold cells
     - Other logic
     - Total
   * - u_fft
     - 0.0
     - 0.0
     - 0.2
     - 30.8
     - 2.8
     - 0.9
     - 16.0
     - 50.7
   * - u_corrector
     - 0.0
     - 0.0
     - 0.2
     - 13.3
     - 1.3
     - 0.5
     - 14.0
     - 29.2
   * - u_spb
     - 23.9
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.1
     - 0.6
     - 24.6
   * - u_swb
     - 24.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.5
     - 24.5
   * - clock tree
     - 0.0
     - 23.6
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 23.6
   * - g_lane_macros.u_d128
     - 18.4
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.1
     - 18.6
   * - g_lane_macros.u_dsb
     - 18.4
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.2
     - 18.6
   * - g_lane_macros.u_d64
     - 18.4
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.1
     - 18.6
   * - u_tracker
     - 0.0
     - 0.0
     - 0.5
     - 9.8
     - 0.4
     - 0.2
     - 5.1
     - 16.0
   * - u_sin
     - 13.8
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.1
     - 14.0
   * - u_win
     - 10.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 10.1
   * - u_capture
     - 0.0
     - 0.0
     - 0.1
     - 4.5
     - 0.4
     - 0.4
     - 3.1
     - 8.5
   * - u_ref
     - 4.4
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.1
     - 4.5
   * - u_mbist
     - 0.0
     - 0.0
     - 0.0
     - 1.1
     - 0.0
     - 0.1
     - 0.3
     - 1.5
   * - u_regs
     - 0.0
     - 0.0
     - 0.0
     - 0.4
     - 0.0
     - 0.0
     - 0.0
     - 0.4
   * - not assigned
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.1
     - 0.1
   * - u_clk_reset
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - top level
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - u_aclk_reset
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - u_tap
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - Total
     - 131.5
     - 23.6
     - 1.1
     - 59.9
     - 4.8
     - 2.4
     - 40.3
     - 263.6

The memories now draw 131.5 mW, 25.3 mW less than in r20. The references
draw 0.65 and 0.76 mW each from their clock pins (7.7 mW in r20), the window
table 2.0 mW a macro (3.9) and the sweep and spectrum buffers about 3.0 mW a
macro (3.9). The delay lines and the sine tables are used in every cycle of
the workload, so their clock pins still toggle in every cycle and they draw
what they drew in r20. The total is 263.6 mW.

Grid
----

The grid of r21 is drawn by the following parts of ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layer
     - Core
     - Register files
     - RAMs
   * - M5
     - 0.12 um at 5.4 um
     - 0.312 um at 1.44 um
     - 0.12 um at 2.7 um
   * - M6
     - 0.288 um at 5.4 um
     - 0.288 um at 2.16 um
     - 0.288 um at 2.7 um
   * - M7
     - 0.544 um at 5.4 um
     - core's
     - core's
   * - M8
     - 2.0 um at 6.0 um
     - core's
     - core's
   * - M9
     - 16 um at 50 um, and a 3 um VDD strap in the east (r21 to r23);
       2.0 um at 6.0 um from r24
     - core's
     - core's

Pitches are per supply. The memory grids own M5 and M6 over each memory.
Their keep-out for the core grid is 2.16 um on the east and west and 0.2 um
on the north and south. The core's M5 straps then end at 95.0 um under the
north macro row, one row closer than with 2.16 um on all four sides, and the
cells in the 2.16 um band along the macro edge are fed through their rails
from the straps beside the macros. With 2.16 um on all four sides, the
estimate's worst VSS point was a cell in that band under the spectrum buffer
(2.43%); with 0.2 um it moved to the references (2.34%, before their clock
gates).

The references stand centred under the easternmost VDD bump column
(289.16 um), in place of flush with the east edge, which was 28 um from the
nearest VDD strap. A placement midway between a VDD and a VSS column was
tried in the estimate, and the core grid then left a short rail without an
M5 strap below one reference, which pdngen refuses. ``flow/bumps.py`` models
each 16 um pad as points 4 um apart over its square on the strap, kept
0.8 um inside the strap's edges, 15 to 25 points a bump.

Result
------

The sign-off ``ir`` check (``signoff run --only power,ir`` on the final layout
of r21) gives the figures in the following table, with the estimate on the
same layout and power report.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Supply
     - Sign-off
     - Estimate
     - Worst point
   * - VDD
     - 1.35%
     - 1.42%
     - clock buffer at (124.4, 27.8) um, between the two 64-word delay lines
   * - VSS
     - 1.24%
     - 1.47%
     - clock buffer at (232.6, 14.6) um, beside the sub-block delay lines

Both supplies have more than 1.0 point of margin to the limit, and the
worst points now lie in the channels between the delay lines, which draw
9.2 mW each in every cycle. Before the layout of r21 was built, the same
grid was judged on the r20 placement with the r20 power, the references
moved and their clock power scaled by 0.12, and read 1.61% on VDD and
1.90% on VSS.

Estimate
========

``flow/ir_estimate.tcl`` reads a routed DEF into OpenROAD and runs
``analyze_power_grid`` once for each supply. The make target ``ir-estimate``
of ``flow/ir.mk`` runs it with the variables below, in about 4 minutes and
2.6 GB for r20.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Variable
     - Meaning
     - Default
   * - ``IR_DEF``
     - Routed layout
     - ``$(FLOW_DIR)/final/sjc.def``
   * - ``IR_POWER``
     - Power per instance (TSV, instance first, watts last)
     - the sign-off's instance power report
   * - ``IR_LIMITS``
     - File with the memory array power (empty: none)
     - ``signoff/sjc.limits.toml``
   * - ``IR_BUMPS``
     - Bump points on M9
     - ``signoff/sjc.bumps.toml``
   * - ``IR_SOURCE_SIZE``
     - Side of the square source at each point (um)
     - 1.6
   * - ``IR_THREADS``
     - Threads of the analysis
     - 4
   * - ``IR_DIR``
     - Output folder (``summary.tsv``, voltage of every supply pin)
     - ``$(FLOW_DIR)/ir``

The sheet resistance of each metal and the resistance of each via cut are set
on the technology layers before the analysis, because the kit's LEF carries
none.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Layers
     - Resistance
   * - M1, M2, M3, M4, M5, M6
     - 1.268, 0.832, 0.654, 0.487, 0.463, 0.38 ohm/sq
   * - M7, M8, M9
     - 0.401 ohm/sq
   * - V1 to V3, V4 and V5, V6 and V7, V8 and V9
     - 17.2, 11.8, 8.2, 6.3 ohm per cut

Every instance of the layout must have a line in the power file, or the run
fails. The summary gives the worst drop of each supply, where it lies, and the
worst drop among standard cells.

Calibration
-----------

On the final layout of r20, with the sign-off's power report and bump file,
the estimate lands within 0.4 mV of the sign-off on VDD and within 2.8 mV on
VSS, as the following table shows. The per-pin comparison covers all 298,291
instances.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - VDD sign-off
     - VDD estimate
     - VSS sign-off
     - VSS estimate
   * - Worst drop
     - 14.06%
     - 14.00%
     - 8.97%
     - 8.58%
   * - Worst standard cell
     - 10.24%
     - 10.18%
     - 5.91%
     - 5.76%
   * - Mean drop over all pins
     - 27.3 mV
     - 27.1 mV
     - 17.1 mV
     - 16.5 mV
   * - Largest difference at one pin
     - 
     - 0.6 mV
     - 
     - 2.8 mV

Where the drop arises
=====================

The share of each layer was found by setting the resistance of a layer and
all above it, with their vias, close to zero on the r20 layout. The following
table gives the worst drop that remains.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layers made ideal
     - VDD worst
     - VSS worst
     - VDD cells
     - VSS cells
   * - none (r20)
     - 14.00%
     - 8.58%
     - 10.18%
     - 5.76%
   * - M9 and V7 to V9
     - 11.20%
     - 6.41%
     - 7.48%
     - 3.61%
   * - M8, M9 and V7 to V9
     - 6.26%
     - 5.61%
     - 3.37%
     - 2.46%
   * - M7 to M9 and V6 to V9
     - 4.22%
     - 3.88%
     - 1.25%
     - 1.15%
   * - M6 to M9 and V5 to V9
     - 3.01%
     - 3.09%
     - 1.05%
     - 1.03%
   * - M5 to M9 and V4 to V9
     - 1.17%
     - 1.20%
     - 0.89%
     - 0.89%

Even a perfect grid from M6 up leaves 3.0% at ``u_ref_1``, so no change of
M7, M8, M9 or their vias can bring the register files under 2.4%. Their
current leaves through the one or two M5 straps of each supply that cross a
6 um wide macro, and M5 with its vias accounts for 1.8 points of the 3.0.

Grid variants
=============

Each variant is drawn on a copy of the r20 routed DEF by
``flow/grid_variant.py``. It removes the VDD and VSS wires on M8 and M9 (and
on M7 when M7 changes), the via arrays V7 and V8 (and V6), and redraws them
with the supply pins on M9, from the widths and pitches given. Signal wires
are left as they are. Via arrays fill each crossing of two straps of one
supply at the pitches of ``flow/pdn.tcl`` (V6 and V7 cuts at 0.078 um, V8 cuts
at 0.114 um). The bump points are written for the variant with the bumps on
the same 50 um columns and rows as in r20. Redrawn with r20's own widths and
pitches, the script gives the sign-off's bump file point for point and the
estimate's r20 figures to the last digit.

``flow/grid_check.py`` reads each variant into OpenROAD and fails on a signal
shape on M8, M9, V7 or V8, on a signal wire that overlaps a supply strap on
M7, M8 or M9, on an M8 strap wider than 2.0 um, and on two M8 or M9 straps
closer than 1.0 um. These are the rules of the technology LEF for the mesh:
``MAXWIDTH 2.0`` on M8, and the spacing tables of M8 and M9, which ask for
1.0 um between wires at least 1.0 um wide over a parallel run of 1.8 um. M7
widths are taken from its width table (0.544 um at most) at the 0.072 um
spacing of wide M7 wires. Via arrays keep the cut sizes and spacings of the
kit's via rules, with V8 cuts 0.02 um inside both straps. The ``MINIMUMCUT``
rule of M8 and M9 (two cuts for wires 1.805 um wide) is met by arrays of
hundreds of cuts. The check was seen to fail on a variant with an M9 strap
widened to 0.5 um from the other supply. The r20 layout has no signal shape on
M8, M9, V7 or V8, so the new mesh on those layers overlaps no signal. A new M7
strap set does overlap routed M7 signal wires (739 overlaps for a 5.4 um
pitch), so an M7 change needs the design to be routed again.

Each pad is modelled as 1.6 um source squares at 4 um steps over the part of
its 16 um square that lies on the strap (up to 5 x 5 points on a strap 16 um
wide or wider), except for variant G, which keeps r20's five points along the
strap axis. The following table lists the variants, with widths, pitches per
supply and metal density of M8 and M9 over the die. The edge straps are VDD
M9 straps without bumps beyond the outer bump columns (the VSS columns stand
nearer the edges).

.. list-table::
   :header-rows: 1
   :widths: 7 11 11 19 13 13 13 13

   * - Name
     - M7
     - M8
     - M9
     - Density M8/M9
     - Worst VDD/VSS (register file)
     - Cells VDD/VSS
     - Other memories VDD/VSS
   * - r20
     - 0.544/10.8
     - 1.6/25
     - 1.6/50
     - 12%/6%
     - 14.00/8.58
     - 10.18/5.76
     - 7.64/6.86
   * - A
     - 0.544/10.8
     - 2.0/10
     - 1.6/50
     - 37%/6%
     - 8.34/6.19
     - 4.77/5.07
     - 3.99/5.81
   * - B
     - 0.544/10.8
     - 1.6/25
     - 12/50, edge 6
     - 13%/49%
     - 9.27/7.04
     - 5.88/3.89
     - 5.03/4.63
   * - F
     - 0.544/10.8
     - 2.0/15
     - 8/50, edge 4
     - 25%/33%
     - 7.55/5.48
     - 4.13/3.29
     - 3.78/4.55
   * - C
     - 0.544/10.8
     - 2.0/10
     - 12/50, edge 6
     - 38%/49%
     - 6.26/5.04
     - 2.97/2.23
     - 3.06/3.51
   * - G
     - 0.544/10.8
     - 2.0/10
     - 12/50, edge 6, pad on axis
     - 38%/49%
     - 6.33/5.08
     - 3.04/2.81
     - 3.12/4.03
   * - S
     - 0.544/10.8
     - 2.0/10
     - 12/50, extra 5
     - 37%/50%
     - 6.72/4.68
     - 3.18/2.15
     - 3.41/3.47
   * - N
     - 0.544/10.8
     - 2.0/6
     - 16/50, extra 3
     - 63%/65%
     - 5.94/4.44
     - 2.58/1.77
     - 2.78/2.99
   * - L
     - 0.544/5.4
     - 2.0/12
     - 10/50, edge 5
     - 31%/41%
     - 6.61/4.97
     - 2.99/2.11
     - 2.93/3.58
   * - D
     - 0.544/5.4
     - 2.0/10
     - 12/50, edge 6
     - 38%/49%
     - 5.99/4.77
     - 2.48/1.87
     - 2.81/3.31
   * - R
     - 0.544/5.4
     - 2.0/10
     - 12/50, extra 5
     - 37%/50%
     - 6.34/4.50
     - 2.59/1.94
     - 3.03/3.25
   * - H
     - 0.544/5.4
     - 2.0/6
     - 16/50, edge 6
     - 63%/64%
     - 5.43/4.47
     - 1.93/1.52
     - 2.59/2.67
   * - M
     - 0.544/5.4
     - 2.0/6
     - 16/50, extra 3
     - 63%/65%
     - 5.66/4.33
     - 2.06/1.65
     - 2.60/2.85

Widths and pitches are in um and drops in percent of 0.7 V. An edge strap
(variants B to H) takes the space between the outer VSS strap and the die
edge, the VSS strap at the east edge being trimmed on its outer side to make
room. An extra strap (variants M, N, R and S) is one that ``add_pdn_stripe
-nets VDD`` can draw: one at the west edge of the core and one between the
last VDD and VSS columns in the east, with every bump strap kept whole.

M8 is at its widest (2.0 um), so its resistance falls only with its pitch, and
at a 6 um pitch the spacing of 1.0 um is the kit's minimum. The technology
LEF gives M9 no width limit, and a strap 16 um wide leaves 9 um between the
supplies. The sign-off DRC deck, however, limits M9 to 2.0 um as well (rule
M9.W.5), which the whole run ``r23-recorded-run`` found on every strap of
the grid of r21, so from run ``r24-m9-mesh`` M9 repeats M8's pattern (2.0
um straps, 1.0 um apart, each supply every 6.0 um), and each pad lands on
the two or three straps of its supply beneath it. The estimate reads 1.28%
on VDD and 1.63% on VSS for that grid, with the power report of r23, and
the whole run ``r26-recorded-run`` measured 1.73% and 1.81% on the layout of
``r25-tree-priced-order``, which has the same grid. With M8 and M9
this dense, the standard cells and the RAMs come close to the layers below.
The eight register files stay above the limit on every variant.

Recommended grid after r20
==========================

Variant M is recommended. It has the densest M8 that the kit allows (2.0 um
at a 6 um pitch), M9 straps 16 um wide, M7 at half its r20 pitch, and only
straps that ``add_pdn_stripe`` can draw. It gives the figures in the
following table. Without the M7 change (variant N) the standard cells reach
2.58% on VDD, so M7 is needed.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Instances
     - VDD
     - VSS
   * - Standard cells, worst
     - 2.06%
     - 1.65%
   * - Standard cells away from ``u_ref_0`` and ``u_ref_1``, worst
     - 1.59%
     - 1.65%
   * - Standard cells above 1.8%
     - 25
     - 0
   * - RAMs, worst
     - 1.27%
     - 0.93%
   * - Lane register files, worst
     - 2.60%
     - 2.85%
   * - ``u_ref_1``
     - 5.66%
     - 4.33%

The 25 cells above 1.8% stand between ``u_ref_0`` and ``u_ref_1`` and share
their M5 and M6 straps. The lines below replace the M7, M8 and M9 stripes of
``flow/pdn.tcl``, and the connections stay as they are.

.. code-block:: tcl

   add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4  -offset 1.0
   add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0  -pitch 6.0  -offset 3.5 -starts_with POWER
   add_pdn_stripe -grid core -layer M9 -width 16.0  -spacing 9.0  -pitch 50.0 -offset 12.0
   add_pdn_stripe -grid core -layer M9 -width 3.0   -pitch 298.0 -offset 1.5 -nets VDD

   add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
   add_pdn_connect -grid core -layers {M7 M8}
   add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

The offsets are read as the distance from the core origin to the centre of
the first strap, which is how r20's grid was drawn (VSS first unless
``-starts_with`` says otherwise). The east VSS strap (306.16 to 322.16 um)
reaches beyond the core, so the first run must show that it is drawn whole,
with ``-allow_out_of_core`` if needed.

The bump file must follow the grid. ``flow/bumps.py`` puts a bump on every M9
strap of a supply, at the strap's centre, so it would place bumps on the two
extra VDD straps. It should take the bump columns from the 50 um plan (VSS at
14.16 um, VDD at 39.16 um, then every 50 um) and model each pad as points at
4 um steps over its whole 16 um square, which fits on a 16 um strap as 5 x 5
points. With five points along the axis alone, the drops of variant C rise by 0.04
to 0.58 points (variant G).

The eight register files remain above 2.4% on both supplies with any grid
from M7 up. Bringing them under the limit needs a change below M7, such as
denser M5 and M6 straps in the memory grid over the register files, which
now cross a 6 um wide macro with one or two M5 straps of each supply, or a placement
that spreads them under the bumps. On variant M, setting the resistance of
M5, V4 and V5 close to zero brings the worst drop to 1.77% on VDD and 1.43%
on VSS (standard cells 1.22% and 1.06%), so variant M with a much stronger M5
over the memories would meet the limit with margin. That figure is a bound,
because no real M5 grid is ideal.

Bumps at 50 um
==============

Plan
----

The requirements feed the block from bumps at 50 um pitch, and a bump pitch
is the centre spacing of neighbouring bumps of either supply. Release 1.0
stood the bumps of one supply 50 um apart with the other supply halfway in
both directions, so neighbouring bumps were 35.4 um apart. ``flow/bumps.py``
now places one square array of 50 um pitch centred on the die, seven
columns from x = 11.14 um and four rows from y = 6.81 um, with ``VDD`` at
the corner sites and the supplies in a checkerboard: 28 sites, 14 a supply,
every two bumps at least 50 um apart and the bumps of one supply 70.7 um
apart on the diagonals. It writes the bump file of the sign-off
configuration from the M9 straps of the floorplan, each 16 um pad as feed
points on the straps of its supply beneath it, and the sites are listed in
the *Mayenite-SJC Integration Notes*, section Power and bumps.

Attempts
--------

With the new bumps and the grid of release 1.0 (run
``r30-fifty-micron-bumps``) the sign-off read 2.48% on ``VDD`` and 2.66% on
``VSS``, worst beside the 64-word delay lines in the south macro row, 12 um
from a ``VDD`` bump and 38 um from the nearest ``VSS`` bump. The delay lines
are clocked in every cycle of the workload and draw 9.2 mW each. Four
changes were then laid out and measured, as the following table lists;
each run has its record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 26 30 16 16 12

   * - Run
     - Change
     - VDD
     - VSS
     - Scan wire
   * - ``r32-hold-no-padding``
     - Each delay-line pair centred between a ``VDD`` and a ``VSS`` bump
     - 2.36% (sign-off)
     - 2.88% (sign-off)
     - 4.80%
   * - ``r33-m6-m7-straps``
     - Core M6 and M7 straps at 2.7 um in place of 5.4 um
     - 1.86% (sign-off)
     - 2.29% (sign-off)
     - 5.02%
   * - ``r34-fine-m6-straps``
     - As r33, with M6 at 1.8 um over the core and the memories
     - 2.09% (sign-off)
     - 2.25% (sign-off)
     - 5.16%
   * - ``r35-d128-west``
     - The 128-word pair moved one bump pitch west, on the grid of r32
     - 2.35% (estimate, power of r33)
     - 2.58% (estimate, power of r33)
     - 4.96%
   * - ``r38-delay-line-straps``
     - M5 pairs beside the delay lines, register-file M6 at 1.08 um, on the
       grid of r32
     - 2.15% (estimate, power of r32)
     - 2.28% (estimate, power of r32)
     - 5.03%
   * - ``r39-priced-links``
     - As r38, with the chain order's price of a link between leaves
       refitted
     - 1.89% (estimate, power of r32)
     - 2.25% (estimate, power of r32)
     - 4.77%

On ``r32-hold-no-padding`` the worst ``VSS`` points lie in the channel
between the 128-word and the 64-word pairs, at x = 107 to 123 um, under the
``VDD`` bump at 111.14 um and 50 um from the ``VSS`` bumps on either side:
centring each pair between two bumps put the channel between two pairs on a
bump. The estimate of ``r35-d128-west`` is run with another layout's power,
mapped by instance name and by the mean of each cell, which reads
``r32-hold-no-padding`` at 2.34% and 2.70% in place of the 2.36% and 2.93%
of its own power, so that row compares layouts and does not give their
drop.

The denser straps of ``r33-m6-m7-straps`` meet the limit with 0.11 points
on ``VSS``, and the estimate with the same power agrees within 0.04 points
(1.86% and 2.33%). The finer M6 of ``r34-fine-m6-straps`` meets it as well,
with 0.15 points on ``VSS`` and 0.31 on ``VDD``. They take 6% of the global router's tracks and make the
routed ``clk`` tree later and wider (skew 39.3 ps against 33.5 ps at SS);
hold repair after global routing then placed 6,490 hold cells against 2,431,
and the scan wire rose from 4.80% to 5.02% of the routed signal wire, over
the specification's 5%. A longer hold buffer (``r36-long-hold-buffer``) did
not reduce the hold cells.

Where the drop arises
---------------------

The project's estimate on ``r33-m6-m7-straps``, with its sign-off power,
was run with one group of layers at a ten-thousandth of its resistance at a
time (``IR_IDEAL`` of ``make ir-estimate``), with the results in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layers made ideal
     - VDD
     - VSS
     - Worst VSS point
   * - none
     - 1.86%
     - 2.33%
     - hold cell at (121.0, 17.8) um
   * - M8 and M9
     - 1.19%
     - 1.04%
     - cell at (134.0, 123.1) um
   * - V7 and V8
     - 1.61%
     - 2.04%
     - clock buffer at (120.7, 18.4) um
   * - M6, M7 and V6
     - 1.20%
     - 1.05%
     - cell at (134.0, 123.1) um
   * - M5, V4 and V5
     - 1.39%
     - 1.32%
     - cell at (134.0, 123.1) um

No single layer carries the drop: each of the mesh, the M6 and M7 straps and
M5 with its vias removes about half of it when made ideal, so the current
spreads from the bumps on every level at once. M8 and M9 are at the kit's
widest wire and its least spacing for wide wires and carry no signals, so
the metal that can still be added is on M5 to M7, where it costs the
tracks that the clock tree and the scan links use.

Rails beside the delay lines
----------------------------

The sign-off's voltage file of ``r37-recorded-run``, read on a grid of 2.7
by 1.08 um, shows that the worst ``VSS`` drop is local. Everywhere away
from the south macro row it stays at 14 mV (2.0%) or less, and in the
channel between the pairs it rises from 14 mV to 17 to 20 mV in the last
5 um of rows before the west halo of the 64-word delay line of lane 0. The
core's M5 straps stop at a macro's halo, and the last ``VSS`` strap before
that halo stands 5.4 um from it, so the rails of those rows are fed from
one end only, through 18 nm of M1 and M2. The clock buffers and hold cells
of the delay line stand at those rail ends.

``flow/pdn.tcl`` therefore measures, for each delay-line macro, the rail
between its halo and the nearest core M5 strap on either side, after the
first pass of the grid, and draws the grid again with one more M5 pair
0.1 um outside the halo wherever that rail is longer than half the strap
pitch (six pairs on this floorplan). The register files' own M6 straps
stand at 1.08 um in place of 2.16 um. The estimate with the placement and
power of ``r32-hold-no-padding`` gives the following figures.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Grid
     - VDD
     - VSS
   * - Grid of r32
     - 2.36%
     - 2.93%
   * - Core M6 and M7 at 2.7 um (grid of r33)
     - 2.03%
     - 2.53%
   * - M5 pairs beside the delay lines
     - 1.99%
     - 2.40%
   * - M5 pairs and register-file M6 at 1.08 um
     - 1.89%
     - 2.26%

The M5 pairs take about 1% of the M5 tracks, against the 6% of all tracks
that the grid of r33 takes. Their first layout (``r38-delay-line-straps``)
still missed the scan-wiring target, because its routed tree needed more
hold cells on links between clock-tree leaves than the chain order
expected. With the order's price refitted to the links of both layouts
(``r39-priced-links``) the scan wire is 4.77%.

State
-----

The final layout is that of ``r39-priced-links``: the grid of
``r32-hold-no-padding`` with the M5 pairs beside the delay lines and the
register-file M6 straps at 1.08 um. Its whole sign-off run
``r40-recorded-run`` reads 1.94% (13.6 mV) on ``VDD`` and 2.22% (15.5 mV)
on ``VSS`` against 2.4%, so both rails meet the limit. The worst ``VSS``
point is a supply pin of the 64-word delay line of lane 0 at (127.6,
16.1) um, and the worst ``VDD`` point a cell at the end of a row at
(230.9, 134.7) um. The project's estimate read 1.89% and 2.25% on the same
layout with the power of ``r37-recorded-run`` mapped onto it. The run's
``ir`` check still failed, on its pending-list item alone, because the
list named the IR drop, which no longer failed; the row was then removed. The
whole run ``r41-recorded-run``, with the row removed, passed the ``ir``
check with the same figures.

Limits of the estimate
======================

The estimate is static and uses one power file, so it says nothing of dynamic
drop or of a workload with more activity. It takes the sign-off's sheet and
via resistances as given, with no temperature or width dependence, and
treats each bump as ideal sources on M9, without the bump, pad via or package
resistance. The memory array power is assumed to be added per instance, as the
reported total suggests, and the way the sign-off spreads it over the memory
pins is not known. The variants keep the r20 placement and its M1 to M6 grid. Their M8 straps
run out to the outer M9 straps, up to 4.5 um further east than the grid
script draws them in r20, which favours ``u_ref_1`` slightly.
They were drawn on a routed DEF, so the effect of denser M7 straps on routing
and timing, and of a larger M8 and M9 area on the router's pin access, is not
measured. The electromigration of the mesh was not checked, and the via
arrays were not checked by a DRC deck, only against the cut sizes and
spacings of the kit's via rules.
