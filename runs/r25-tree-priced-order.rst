=====================
r25-tree-priced-order
=====================

The flow from the placement of ``r24-m9-mesh`` to the GDS with the chain
order of cd40ad0, at eight threads. It was made to bring the scan wire under
the specification's 5%, which ``r24-m9-mesh`` missed at 5.15%.

1. Cause
========

The hold cells on scan inputs follow the clock latency that the launch and
capture flip-flops do not share. The 5% derates act on that latency, so a
step between flip-flops whose clock paths part near the root needs hold
cells at FF, while a step between two flip-flops on one leaf net needs
none. The routed links of ``r24-m9-mesh`` gave the following figures, with
the unshared latency taken at the fast corner from the routed clock tree.

==================  ======  ==========  ========
Unshared latency    Links   Hold cells  Per link
==================  ======  ==========  ========
Under 70 ps         28,364  536         0.02
70 to 100 ps        2,079   1,482       0.71
100 to 150 ps       1,742   1,700       0.98
150 to 250 ps       801     1,330       1.66
250 ps and more     713     1,552       2.18
==================  ======  ==========  ========

The earlier order priced every step between leaf nets at 1 um of link,
whether the two clock paths parted at a leaf buffer or at the root.

2. Fix
======

Behind the tree, ``flow/scan_restitch.tcl`` now writes the clock tree above
the leaf nets with the earliest arrival at each driver. ``flow/scan_order.py``
prices a step by the hold cells of the table above at its unshared latency,
each hold cell worth 1.16 um of link (0.81 um of scan wire for a hold cell
and 0.70 um for each um of link, from the routes of ``r22-window-read``),
and moves single flip-flops to their cheapest place after the reversals.

3. Figures
==========

The stages are summarised in the following table, at SS in the functional
mode. The placement is that of ``r24-m9-mesh``.

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Placement      153,214   70%    -2.22    -0.00      -9.48     23.6%  n/a
Clock tree     162,106   73%    -6.90    -0.01      -42.28    21.7%  n/a
Global route   170,848   74%    0.00     0.00       +0.02     24.8%  n/a
Detail route   174,244   75%    0.00     0.00       +0.34     24.3%  0
=============  ========  =====  =======  =========  ========  =====  ====

Global routing ended with no overflow. The scan figures are compared with
``r24-m9-mesh`` in the following table.

=====================  ===========  ===========
Figure                 r24          r25
=====================  ===========  ===========
Links                  36,308 um    35,619 um
Steps between leaves   10,477       13,793
Hold cells on links    6,600        6,537
Scan wire              43,473 um    42,075 um
Signal wire            843,778 um   851,648 um
Scan share             5.15%        4.94%
=====================  ===========  ===========

.. code-block:: text

   scan-wire     scan chain wire 42,075 um, all signal wire 851,648 um, scan share 4.94 % (limit 5.00 %)
   netsim        CHAINS, SHIFT, CAPTURE, BIST (twice) and XCHECK PASS
   equiv-routed  EQUIVALENT, 2,297 compare points, scan_en and test_mode held at 0

The links of this layout fall into the same classes as in the following
table.

==================  ======  ==========  ========
Unshared latency    Links   Hold cells  Per link
==================  ======  ==========  ========
Under 70 ps         29,554  1,850       0.06
70 to 100 ps        1,772   1,477       0.83
100 to 150 ps       1,739   1,839       1.06
150 to 250 ps       402     690         1.72
250 ps and more     290     681         2.35
==================  ======  ==========  ========

The share passes by 0.06 points, about 500 um of scan wire. The order
predicted 4,592 hold cells on the links, but the route needed 6,537, so the
gain came from shorter links and from where the hold cells stood, and not
from fewer hold cells. More steps now fall between leaf nets under one clock
gate (unshared latency of 40 to 60 ps), and these needed 0.09 to 0.25 hold
cells a link here against 0.04 in ``r24-m9-mesh``. The price leaves out the
skew between launch and capture, which decides those steps. A price that
also takes the arrival difference, in its direction, is the next step if the
margin is wanted.

4. Not checked
==============

The sign-off checks were left to the whole run that follows on a clean
checkout.
