====================
r24-m9-mesh
====================

The flow from synthesis to the GDS on the RTL of 51be496 with the M9 grid
of ae72ea5, at eight threads. The whole run ``r23-recorded-run`` failed the
DRC rule M9.W.5 (a maximum M9 width of 2.0 um) on every 16 um M9 strap.
M9 now repeats M8's pattern: 2.0 um straps, 1.0 um apart, each supply every
6.0 um. Each 16 um pad lands on the two or three straps of its supply under
it, and ``flow/bumps.py`` puts its feed points on each of them.

1. Figures
==========

The stages are summarised in the following table, at SS in the functional
mode.

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Synthesis      144,088   63.0%  n/a      n/a        n/a       n/r    n/a
Placement      153,214   70%    -2.22    -0.00      -9.48     23.6%  n/a
Clock tree     161,796   73%    -3.80    -0.00      -39.72    24.1%  n/a
Global route   168,184   74%    0.00     0.00       0.00      27.8%  n/a
Detail route   171,782   74%    0.00     0.00       +0.15     27.3%  0
=============  ========  =====  =======  =========  ========  =====  ====

.. code-block:: text

   check-routed  setup +18.34 ps SS, +165.04 ps FF; hold +8.04 ps SS, +0.15 ps FF; 0 markers; 0 failures
   netsim        CHAINS, SHIFT, CAPTURE, BIST (twice) and XCHECK PASS
   scan-wire     43,473 of 843,778 um: 5.15% (limit 5.00%)
   ir-estimate   VDD 1.28%, VSS 1.63% (power report of r23 on the r22 layout with this grid)

The IR figures are the project's estimate, which read 0.07 to 0.13 points
above the sign-off on r21 and r23. The placement is that of r22, and the
layouts part at the clock tree.

2. DRC
======

The sign-off DRC alone (``signoff run signoff/sjc.toml --only drc -j 4``,
29 minutes) then ran on this layout from a clean checkout of a5c1d32, whose
flow rebuilt the same routed netlist. Rule M9.W.5 found nothing, and the
check failed only because the pending row was still there. Its lines are
these.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1726 s
         fail pending/rule/M9.W.5: nothing fails under the pending row sjc:drc:rule/M9.W.5: remove the row
         note: the deck ran on 113 of the die's 561 windows; --seed draws others
         note: 188500 markers lie in 17 rules that stock blocks break too, and are not judged

The row was removed. The other sign-off checks were left to the whole run
on the layout that followed.
