=====================
r38-delay-line-straps
=====================

The flow from the floorplan to the GDS with the supply grid of commit
1a7bbef (the script ran before two comment lines were added), on the RTL
and floorplan of ``r32-hold-no-padding``, at eight threads. It is the fifth
attempt to bring the static ``VSS`` drop under 2.4% with the 50 um bump
array.

1. Cause
========

The voltage file of the whole sign-off run ``r37-recorded-run`` was read
on a grid of 2.7 by 1.08 um around the worst point. The drop is not spread
over the channel between the 128-word and 64-word delay-line pairs: it rises
from 14 mV to 17 to 20 mV in the last 5 um of rows before the west halo of
the 64-word delay line of lane 0, and in smaller steps before the other
delay-line halos.

.. code-block:: text

   x (um)      105   108   111   113   116   119   (halo from 121.3)
   y 9.7 um   13.9  13.9  14.9  15.7  19.2  20.2   mV on VSS
   y 19.4 um  16.1  15.4  13.6  13.9  17.8  19.7

The core's M5 straps stop at a macro's halo, and the last ``VSS`` strap
before this halo stands at 115.9 um. The rails of the 5.4 um beyond it are
fed from that end only, through 18 nm of M1 and M2, and the clock buffers
and hold cells at the rail ends carry the delay line's clock and inputs. The
bump pitch sets the drop everywhere else at 14 mV or less.

2. Fix
======

``flow/pdn.tcl`` now measures, for each delay-line macro, the rail between
its halo and the nearest core M5 strap on either side, after the first pass
of the grid. Where that rail is longer than half the strap pitch, the grid
is drawn again with one more M5 pair 0.1 um outside the halo. A pair that
would touch a core strap above or below the macro row moves outward past
it. On this floorplan six pairs were added, at x = 70.9, 101.1, 120.1,
134.1, 237.2 and 251.5 um. The register files' own M6 straps go from
2.16 um to 1.08 um.

The project's estimate with the placement and sign-off power of
``r32-hold-no-padding`` gives the following figures for the steps of the
fix.

====================================================  ======  ======
Grid                                                  VDD     VSS
====================================================  ======  ======
Release grid (r32)                                    2.36%   2.93%
Core M6 and M7 at 2.7 um (grid of r33)                2.03%   2.53%
Extra M6 and M7 only near the south macro row         2.08%   2.58%
M5 pairs beside the delay lines                       1.99%   2.40%
M5 pairs and register-file M6 at 1.08 um              1.89%   2.26%
As above, register-file M5 at 0.96 um                 1.85%   2.25%
As above, with register-file M7 at 2.7 um             1.85%   2.30%
====================================================  ======  ======

The last two rows gave nothing more and were not taken. The denser grid of
r33 removes only 0.4 points on this placement, against 0.6 on its own.

3. Result
=========

Placement and the clock tree differ from ``r32-hold-no-padding``, and the
routed tree of this run needed far more hold cells on the scan links, so
the layout misses the scan-wiring target:

.. code-block:: text

   repeaters on links        7,221  (hold cells and buffers that drive a scan link)
   scan chain wire            44,458 um
   all signal wire           884,457 um
   scan share                   5.03 %  (limit 5.00 %)

The stages are summarised in the following table, at SS in the functional
mode, with hold the worst of SS and FF.

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Placement      154,899   71%    0.00     0.00       -10.76    22.6%  n/a
Clock tree     167,213   74%    -45.45   -2.00      -9.39     21.9%  n/a
Global route   172,945   75%    -28.49   -0.24      +0.30     28.0%  n/a
Detail route   173,230   75%    0.00     0.00       +1.03     28.0%  0
=============  ========  =====  =======  =========  ========  =====  ====

Global routing ended with no overflow, and the layout holds 14,144 hold
cells against 8,881 in ``r32-hold-no-padding``. Sorted by the clock latency
that launch and capture do not share on the tree as built, the links
between two leaves took the following mean number of hold cells.

=================  ========  ========
Unshared latency   r32       r38
=================  ========  ========
40 to 60 ps        0.07      0.22
60 to 75 ps        0.11      0.54
75 to 90 ps        0.26      0.66
90 to 100 ps       0.36      0.84
100 to 120 ps      0.75      0.95
140 to 180 ps      0.93      1.18
=================  ========  ========

The price of a step between leaves in the chain order came from ``r24``
and charged 0.03 cells up to 60 ps, so the order made some 12,000 links
between leaves. ``r39-priced-links`` refits it. The project's estimate with
power mapped from ``r37-recorded-run`` read 2.15% on ``VDD`` and 2.28% on
``VSS`` on this layout; this layout was not given to the sign-off.
