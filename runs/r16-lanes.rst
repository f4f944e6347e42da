============
r16-lanes
============

Synthesis of the whole block at both legal values of ``LANES`` on the RTL of
96ba868, with the synthesis script of that commit (registers kept, no clock
gate inference, no setup margin) and ``LANES`` given as a parameter.

1. Figures
==========

The two builds are compared in the following table. Cell counts include the
macros.

=================  =========  =========
Figure             L = 1      L = 2
=================  =========  =========
Macros             17         20
Cells              134,057    155,309
Registers          28,128     32,429
Area (um2)         28,239     32,180
Macro area (um2)   8,466      9,200
=================  =========  =========

2. Decision
===========

``LANES`` stays at 2. One lane takes 14% of the cells off, far less than the
35% that the plan expected, because the tracker, the corrector and the
test logic do not scale with the lanes, and it halves the sweep rate, which
the throughput goal of 512 cycles a sweep does not allow. Neither value
comes near the planned 80,000 instances.
