=============
r35-d128-west
=============

The flow from synthesis to the GDS at commit e1c4953 with one change, not
committed: the 128-word delay-line pair centred between the bumps at 11.14
and 61.14 um in place of those at 61.14 and 111.14 um (``flow/floorplan.py``,
its share of the core width 0.10 in place of 0.24), on the grid of
``r32-hold-no-padding``, at eight threads. It tried to take the current of
one pair out of the channel at the ``VDD`` bump at 111.14 um, where the
worst ``VSS`` drop of ``r32-hold-no-padding`` lay, without giving up
routing tracks.

1. Result
=========

The layout has no power report of its own. The project's estimate was run
with the sign-off power of ``r33-m6-m7-straps`` taken over by instance name,
and by the mean of each cell for instances that layout does not have, so it
compares layouts rather than giving their drop. With the same power, the
estimate reads as in the following table.

=========================  ============  ============
Layout                     ``VDD``       ``VSS``
=========================  ============  ============
``r32-hold-no-padding``    2.34%         2.70%
``r35-d128-west``          2.35%         2.58%
=========================  ============  ============

The worst points moved to the ``clk`` root buffers beside the sub-block
delay lines, at (237.5, 28.0) um. With its own power report
``r32-hold-no-padding`` reads 2.36% and 2.93%, so the mapped power
understates the channel by about 0.2 points and the move gains about 0.1.
The layout met the flow's gates (setup +1.86 ps at SS, hold +0.99 ps at FF,
no router violation) and its scan share was 4.96%. The move was not
taken further.

2. Figures
==========

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Placement      153,718   71%    0.00     0.00       -9.30     25.7%  n/a
Clock tree     164,660   74%    -18.47   -0.39      -24.28    21.8%  n/a
Global route   171,391   75%    -9.17    -0.07      +0.01     27.0%  n/a
Detail route   171,678   75%    0.00     0.00       +0.99     27.0%  0
=============  ========  =====  =======  =========  ========  =====  ====

Global routing ended with no overflow.
