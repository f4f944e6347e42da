=====================
r18-stream-enable
=====================

The whole flow from synthesis to the GDS at eight threads, on RTL ff7b7d3
(the stream register loads by an enable, with no clock gate) and flow
15ce488: a 30 ps skew bound on the clock tree, the chains ordered behind
the tree by distance and leaf net, and macro pin keep-outs that stop short
of the M5 straps.

1. Figures
==========

The stages are summarised in the following table, at SS in the functional
mode. From the clock tree on, hold is the worse of SS and FF, and the
routed figures are on extracted parasitics.

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Synthesis      143,751   63.0%  n/a      n/a        n/a       n/r    n/a
Placement      151,938   70%    0.00     0.00       n/r       21.4%  n/a
Clock tree     170,159   n/r    -71.4    -7.46      -12.10    24.6%  n/a
Global route   171,719   n/r    -50.6    -3.94      -0.07     28.0%  n/a
Detail route   171,859   n/r    -12.1    -0.13      +0.04     28.0%  0
=============  ========  =====  =======  =========  ========  =====  ====

The outline grew with the synthesized area to a core of 317.95 x 159.30 um
(die 322.272 x 163.62 um). The router reported no violation, so the new
keep-outs cured the three markers of ``r17-port-buffers``.

2. Diagnosis
============

The two ends that stayed negative after detailed routing were:

.. code-block:: text

   m_axis_tready -> u_corrector.u_output.m_axis_tdata[7]   -12.1 ps  skew -61.4  wire 64.7  distance 253 um
   beat[4] -> u_corrector.u_angle.token_quadrant             -9.5 ps  skew -34.9  logic 512.9

Without the clock gate the ready input reaches the 73 enables of the
stream register directly, but the register bits sit beside their pins
along the whole north edge, and the ready pin was at its east end, 253 um
from the farthest bit. The stream input valid and sideband had the same
reach into the capture port registers (-35 ps at global route).

The skew bound gave a tree of 17 ps skew but 383 to 400 ps of latency, so
the derate took more from each path, and it balanced the macros with the
registers: their inputs then needed hold padding, which cost setup on the
macro input paths (-60 ps at the clock tree). A tree built without the
bound on the same placement ended the clock-tree stage at -60.9 ps and
-2.15 ns with 19.0% SLVT.

3. Sign-off checks
==================

The sign-off timing group was run on this GDS with four jobs
(24 minutes):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  corners      17 of 17 items passed
   PASS  slack        75 of 75 items passed

Sign-off's slack passes where the flow read -12.1 ps, as in
``r15-detailed-route``: the flow's own timing aims 4% over the tables.

4. Fix
======

The stream valids, ready and sideband pins moved to the middle of the
north edge, between data bits 31 and 32, and the skew bound was taken out
(``r19-control-pins``).
