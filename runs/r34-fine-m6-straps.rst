===================
r34-fine-m6-straps
===================

The flow from synthesis to the GDS at commit e1c4953 with the grid of
``r33-m6-m7-straps`` made denser on M6, not committed: the M6 straps of the
core and of the memory grids at a pitch of 1.8 um per supply, the core's M7
straps at 2.7 um, at eight threads. It is the third attempt at the static
IR drop with the 50 um bump array. M7 at 1.8 um was tried first and refused
by the grid generator, whose least pitch for straps of that width and
spacing on M7 is 2.048 um.

1. Result
=========

The sign-off ``power`` and ``ir`` checks (``signoff run --only power,ir``
on this layout) passed at 264.8 mW: 2.09% (14.6 mV) on ``VDD`` at a clock
buffer at (252.2, 14.3) um, and 2.25% (15.7 mV) on ``VSS`` at a ``clk``
root buffer at (135.6, 28.6) um, against 2.4%. The finer M6 moved the worst
``VSS`` point from the channel to the root of the clock tree and gained
0.04 points on ``VSS`` over ``r33-m6-m7-straps``, while ``VDD`` rose by 0.23
points at a buffer beside the sub-block delay lines.

The layout fails the scan wiring target by more than ``r33-m6-m7-straps``:

.. code-block:: text

   repeaters on links        7,743  (hold cells and buffers that drive a scan link)
   scan chain wire            45,323 um
   all signal wire           878,567 um
   scan share                   5.16 %  (limit 5.00 %)

The straps take 8.5% of the global router's tracks (8,013,004 against
8,757,538 in ``r32-hold-no-padding``), and the ``clk`` registers lie between
301.4 and 337.6 ps at SS (skew 36.2 ps).

2. Figures
==========

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Placement      155,353   71%    0.00     0.00       -11.00    21.7%  n/a
Clock tree     166,813   74%    -27.85   -0.36      -2.55     22.2%  n/a
Global route   173,015   75%    -29.15   -0.07      +1.74     24.2%  n/a
Detail route   173,341   75%    0.00     0.00       +2.09     24.2%  0
=============  ========  =====  =======  =========  ========  =====  ====

Global routing ended with no overflow. ``make check-routed`` passed with
setup +4.53 ps at SS and hold +2.09 ps at FF.
