===============
r09-cts-trial
===============

A first clock tree on the placement of ``r09-high-effort``: the tree
builder with its defaults on LVT buffers and M5 wire values, the
constraints read again behind the tree, setup repair, then hold repair at
both corners with a margin of 5 ps, all at high effort.

1. Tree
=======

.. code-block:: text

   clk   Latency 254.9 - 327.3 ps, skew 72.5 ps, largest slew at a register 36.8 ps
   aclk  Latency 222.0 - 227.2 ps, skew 5.1 ps
   tck   Latency 106.8 - 107.7 ps, skew 0.9 ps

The macros were put on a tree of their own and clocked about 150 ps before
the registers (latency 141 ps at ``u_d64`` of lane 0), which is the early
clock that the plan asks for.

2. Failing paths
================

.. code-block:: text

   m_axis_tready -> u_corrector.u_output.u_skid_gate.u_icg/ENA       -181.9
   Found 14686 endpoints with hold violations.
   5998 of them meet hold and miss the margin alone.
   Inserted 25417 hold buffers.

3. Diagnosis
============

The output stage's clock gates sit early on the tree, so their enables,
which come from ``m_axis_tready`` in the same cycle, lose the tree's
latency. The aclk tree ended 100 ps before the clk tree, so every crossing
from aclk missed hold, and the hold margin was paid twice under the sign-off
aim. The setup repair took 881 s at high effort with two corners.

4. Fix
======

The clock tree stage now brings aclk's mean register latency to within
10 ps of clk's with delay buffers at its root, repairs hold without a
margin, and runs at normal effort. The enable of the output stage's clock
gates needs an RTL change.
