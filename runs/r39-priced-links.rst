=================
r39-priced-links
=================

The flow from the clock tree to the GDS at commit d1146eb: the supply grid
of ``r38-delay-line-straps`` and a new price for the hold cells of a scan
link in the chain order, at eight threads. Synthesis, floorplan and
placement are those of ``r38-delay-line-straps``, whose inputs did not
change.

1. Cause
========

``r38-delay-line-straps`` met the IR estimate but missed the scan-wiring
target at 5.03%, with 7,221 repeaters on the scan links. The chain order
prices a step between two clock-tree leaves by the hold cells that such a
link takes, from the tree latency that launch and capture do not share.
That curve came from the routed links of ``r24-m9-mesh`` and charged 0.03
cells or less up to 60 ps, while the links of both ``r32-hold-no-padding``
and ``r38-delay-line-straps`` in that range took 0.07 to 0.54 cells each
(record of ``r38-delay-line-straps``, section 3).

2. Fix
======

``flow/scan_order.py`` takes the mean over the 24,000 links between leaves
of both runs, in twelve bands of equal count. The new curve reads 0.06
cells at 35 ps, 0.15 at 50 ps, 0.28 at 60 ps, 0.66 at 95 ps, 1.06 at
145 ps and 2.0 at 290 ps.

3. Result
=========

The scan figures are compared with the two runs before in the following
table.

=========================  ===========  ===========  ===========
Figure                     r32          r38          r39
=========================  ===========  ===========  ===========
Repeaters on scan links    4,773        7,221        4,820
Hold cells in all          8,881        14,144       10,029
Routed logic cells         167,246      173,230      168,665
Scan wire                  41,549 um    44,458 um    41,604 um
Signal wire                865,765 um   884,457 um   871,346 um
Scan share                 4.80%        5.03%        4.77%
=========================  ===========  ===========  ===========

The stages are summarised in the following table, at SS in the functional
mode, with hold the worst of SS and FF.

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Placement      154,899   71%    0.00     0.00       -10.76    22.6%  n/a
Clock tree     161,993   73%    -10.65   -0.02      -50.32    20.0%  n/a
Global route   167,751   74%    -26.00   -0.28      -5.67     28.0%  n/a
Detail route   168,665   74%    0.00     0.00       +1.08     27.9%  0
=============  ========  =====  =======  =========  ========  =====  ====

Global routing ended with no overflow. The hold repair of the clock-tree
stage left 50 ps open at one end, which the repairs on routed wires closed.

The project's own checks of the layout, run on the build folder of this
run:

.. code-block:: text

   scan-wire     scan chain wire 41,604 um, all signal wire 871,346 um, scan share 4.77 % (limit 5.00 %)
   check-routed  0 router markers, setup +5.58 ps SS, hold +1.08 ps FF, 0 failures
   targets       3 pass: utilization 63.40%, aspect 1.996, SLVT 27.86% of 168,665 cells

The project's IR estimate, with power mapped by instance name and cell from
the sign-off power of ``r37-recorded-run``, read 1.89% on ``VDD`` and 2.25%
on ``VSS``, both worst at the pins of the 64-word delay lines (cells 1.89%
and 2.22%). Power mapped that way read 0.2 points low on the cells of
``r32-hold-no-padding``, so the sign-off's own figure decides.
