================
r11-clock-tree
================

The clock tree stage (``make cts``) and the global routing stage
(``make route``) on the placement of ``r10-clean-checkout``, with aclk
balanced to clk at its root, hold repaired at both corners without a margin,
and the layout tool at normal effort. ``r11-global-route`` is the second
stage of the same run.

1. Tree
=======

.. code-block:: text

   clk   Latency 252.3 - 327.3 ps, skew 74.9 ps, largest slew at a register 36.4 ps
   aclk  Latency 220.1 - 230.3 ps, skew 10.2 ps
   tck   Latency 102.5 - 104.0 ps, skew 1.5 ps
   cts: 4 delay buffers at the aclk root, mean latency clk 328.4, aclk 332.9

The tree builder puts the macros on a tree of their own, about 150 ps
ahead of the registers (138 ps at ``u_dsb`` of lane 1), which is the early
clock that the floorplan plan asks for.

2. Hold
=======

Hold repair at the fast corner found 8,354 ends and inserted 24,545
buffers. On the same tree before repair, 6,883 of 8,963 failing ends were
scan inputs (SI) of the chains and 870 were data inputs; the rest were
macro inputs. The chains are stitched in placement order before the tree
exists, so a link between two leaf clusters of the tree can see more clock
skew than a flop's clock-to-output at FF. Hold met after repair (+0.08 ps).

3. Setup
========

Behind the tree the worst paths are the clock-gate enables of the
corrector's output stage, which ``m_axis_tready`` drives in the same cycle
while the gates sit 160 ps early on the tree:

.. code-block:: text

   m_axis_tready -> u_corrector.u_output.u_skid_gate.u_icg/ENA     -192.1
   u_tracker.u_fit.final_valid[0] -> u_mul_slope.part_low[37]       (next)

4. Global routing
=================

Signals were routed on M2 to M7 without overflow (the router stops on
overflow, and it did not), in 3 s. Repair on the routed wires was taken
back once as worse than its start (RSZ-9930), and hold needed 2,627 more
buffers.

5. Figures
==========

The two stages compare as follows.

===============  ========  =====  =======  =======  =======  =====  ======
Stage            Cells     Util   WNS ps   TNS ns   Hold ps  SLVT   Time
===============  ========  =====  =======  =======  =======  =====  ======
clock tree       179,779   77%    -189.1   -24.64   +0.08    27.9%  7 min
global route     182,406   77.6%  -141.6   -20.47   +0.10    27.5%  2 min
===============  ========  =====  =======  =======  =======  =====  ======

6. Open
=======

The chains should be stitched again after the tree, in an order that
follows the clock arrival, to spare most of the hold buffers. The ready
input needs a register before the output stage's gates. Detailed routing,
shift-mode hold and hold with extracted wires were not run.
