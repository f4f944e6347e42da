====================
r19-control-pins
====================

The flow from the floorplan to the GDS on the netlist of
``r18-stream-enable``, at eight threads, with flow bd62233: the stream
valids, ready and sideband pins between data bits 31 and 32 of the north
edge, and the clock tree without a skew bound.

1. Figures
==========

The stages are summarised in the following table, at SS in the functional
mode. From the clock tree on, hold is the worse of SS and FF, and the
routed figures are on extracted parasitics.

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Synthesis      143,751   63.0%  n/a      n/a        n/a       n/r    n/a
Placement      151,141   70%    0.00     0.00       n/r       21.7%  n/a
Clock tree     162,725   74%    0.00     0.00       -2.67     28.0%  n/a
Global route   164,858   74%    0.00     0.00       -0.03     28.0%  n/a
Detail route   168,238   74%    0.00     0.00       +0.12     27.5%  0
=============  ========  =====  =======  =========  ========  =====  ====

Global routing ended with no overflow. The SLVT share reached the cap in
the clock-tree and global-route stages, where 5,528 and 5,604 SLVT cells
with 25 ps of slack or more were swapped back to LVT.

The routed-stage gate read the layout with OpenROAD at one corner per
session:

.. code-block:: text

   setup +16.99 ps at slow, +171.17 ps at fast
   hold  +12.29 ps at slow,   +0.12 ps at fast
   0 router markers, 0 unconstrained endpoints in any mode
   check-routed: 0 failures, 0 pending

Scan wire was 40,975 um of 846,807 um of routed signal wire, 4.84%
against the limit of 5%: the chain order behind the tree cut the scan
links from 66.8 mm to 35.6 mm, with 8,886 steps between leaf nets.

2. Diagnosis
============

With the control pins in the middle of the edge, the ready input no
longer limits the stream register, and no end failed after the clock
tree.

The netlist shift simulation failed on chain 6:

.. code-block:: text

   chain  6  length 2124  inverted 0  compared 2191  FAIL  1138 mismatches (0 unknown), first in cycle 2123

The chain ends with the TAP's ``tdo`` flop, which loads on the falling
edge of ``tck``, directly behind a rising-edge ``tck`` flop. In shift it
loads the bit that the flop before it took half a cycle earlier, so the
chain moves in 2,123 cycles and that flop's captured value cannot be
observed. The placement stage had recorded every flop as rising-edge,
since it looked at the cell and not at the inverter in the clock path.
In ``r17-port-buffers`` the same flop ended chain 7 behind a lockup latch
by chance of the order.

3. Fix
======

The first placement now reads each flop's edge through the inverters of
its clock path, and a falling-edge flop goes in a segment of its own
behind a lockup latch (``r20-falling-edge``).
