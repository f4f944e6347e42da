=======================
r13-synthesis-margin
=======================

Two placements of the same RTL (60159e8), one synthesized as before and one
with a setup margin of 40 ps on ``clk`` and ``aclk`` in synthesis alone. Both
went through the committed flow to legal placement at four threads each.

1. Cause
========

Synthesis sizes every path until it just meets the clock it is given. Its
estimate reported +1 to +5 ps on every unit whatever the RTL, so stages that
carried 590 to 680 ps of logic looked met there and failed after placement,
where wires, the 5% derate and the sign-off aim are counted. Re-pipelining
alone could not show its gain through that estimate, because the tool turned
any time saved back into area.

2. Figures
==========

The two runs are compared in the following table.

=====================  ==============  ==============
Figure                 No margin       40 ps margin
=====================  ==============  ==============
Synthesized cells      141,888         142,152
Registers              32,834          32,834
Cell area (um2)        31,307          31,349
Placed cells           151,699         152,146
Utilization            70.1%           70.4%
SLVT                   24.7%           25.6%
WNS at SS              -24.7 ps        0.00 ps
TNS at SS              -0.14 ns        0.00 ns
=====================  ==============  ==============

Without the margin the worst ends were the tracker's CORDIC angle
(``u_tracker.u_cordic.y[143]`` to ``angle[167]``, 608 ps of logic) and its
mean sum, then the corrector's split products. With the margin no end
failed.

3. Decision
===========

The synthesis script keeps the 40 ps margin by default. The layout stages
read the SDC as written. The margin costs 264 cells (0.2%) and 0.9 points of
SLVT share.
