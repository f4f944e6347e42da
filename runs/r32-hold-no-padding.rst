===================
r32-hold-no-padding
===================

The flow from the floorplan to the GDS at commit 33514b9: the RTL, bumps
and floorplan of ``r31-repairs``, with hold repair told to pad no end that
already meets hold, at eight threads. It was made to bring the scan wire
back under the specification's 5%, which ``r31-repairs`` missed at 5.36%.

1. Cause
========

``r31-repairs`` showed that most hold cells on scan links met hold without
them (section 2 of its record). Hold repair pads ends that meet hold
narrowly unless its margin is below zero, and the repair on extracted wires
after detailed routing padded some 2,900 ends a round.

A first try kept the padding and priced the chain order against the hold
cells of the new tree. It moved the share the wrong way (5.46%, with the
order's own estimate of a saving near 150 um), so it was dropped.

2. Fix
======

The hold repair of the clock-tree and global-routing stages runs with a
margin of -0.001 ps, which mends the ends that miss and pads none. The
repair on extracted wires aims at 1 ps and keeps nothing in hand at ends
that already have it. Placement and the clock tree came out identical to
``r31-repairs``.

3. Figures
==========

The stages are summarised in the following table, at SS in the functional
mode, with hold the worst of SS and FF.

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Placement      153,982   71%    0.00     0.00       -10.57    22.6%  n/a
Clock tree     164,104   74%    -51.68   -0.58      -5.79     24.8%  n/a
Global route   166,681   74%    -16.86   -0.10      -0.02     27.2%  n/a
Detail route   167,246   74%    0.00     0.00       +1.05     27.1%  0
=============  ========  =====  =======  =========  ========  =====  ====

Global routing ended with no overflow. The scan figures are compared with
``r31-repairs`` in the following table.

=========================  ===========  ===========
Figure                     r31          r32
=========================  ===========  ===========
Hold cells on scan links   8,817        4,165
Hold cells in all          15,972       8,881
Routed logic cells         174,366      167,246
Scan wire                  46,599 um    41,549 um
Signal wire                868,724 um   865,765 um
Scan share                 5.36%        4.80%
=========================  ===========  ===========

The project's own checks of the layout, run on the build folder of this
run:

.. code-block:: text

   scan-wire     scan chain wire 41,549 um, all signal wire 865,765 um, scan share 4.80 % (limit 5.00 %)
   check-routed  0 router markers, setup +2.57 ps SS, hold +1.05 ps FF, 0 failures
   targets       3 pass: utilization 63.40%, aspect 1.996, SLVT 27.14% of 167,246 cells
   netsim        CHAINS, SHIFT, BIST (twice), XCHECK and CAPTURE PASS
   latency       LATENCY PASS worst 50 cycles, limit 60

The SLVT cells are about as many as in ``r31-repairs`` (45,393 against
45,413), and 7,120 fewer cells stand in the count, so the SLVT share rose
from 26.0% to 27.1%, 0.9 points under the limit of 28%.
