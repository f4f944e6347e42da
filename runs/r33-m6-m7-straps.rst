=================
r33-m6-m7-straps
=================

The flow from synthesis to the GDS at commit e1c4953 with one change, not
committed: the core's M6 and M7 straps at a pitch of 2.7 um per supply in
place of 5.4 um (``flow/pdn.tcl``), at eight threads. It is the second
attempt to bring the static IR drop under 2.4% with the 50 um bump array,
after the delay-line pairs were centred between bumps
(``r32-hold-no-padding``).

1. Cause
========

The project's estimate on ``r32-hold-no-padding``, with that layout's own
sign-off power report (265.0 mW), read 2.36% on ``VDD`` and 2.93% on
``VSS``. The worst ``VSS`` points lay in the channel between the 128-word
and 64-word delay-line pairs, at x = 107 to 123 um on the south edge, under
the ``VDD`` bump at (111.14, 6.81) um and 50 um from the nearest ``VSS``
bumps. The drop is the lateral spread from those bumps: M8 and M9 are at the
kit's widest wire and its spacing for wide wires, so more metal for that
spread can only come from M6 and M7.

2. Result
=========

The sign-off ``power`` and ``ir`` checks (``signoff run --only power,ir``
on this layout) passed, and the project's estimate with the same power
report agrees, as the following table shows.

==========  =============================  ==========  ========
Supply      Sign-off                       Estimate    Limit
==========  =============================  ==========  ========
``VDD``     1.86% (13.0 mV), clock buffer  1.86%       2.4%
            at (134.6, 17.6) um
``VSS``     2.29% (16.1 mV), hold cell     2.33%       2.4%
            at (121.0, 17.8) um
==========  =============================  ==========  ========

The power was 267.9 mW. The layout fails the scan wiring target:

.. code-block:: text

   repeaters on links        6,650  (hold cells and buffers that drive a scan link)
   scan chain wire            43,840 um
   all signal wire           872,957 um
   scan share                   5.02 %  (limit 5.00 %)

against 4,773 repeaters and 41,549 um on ``r32-hold-no-padding``. The
straps take 6% of the global router's tracks (8,223,872 against
8,757,538), and the ``clk`` tree came out later and wider at SS: registers
from 313.5 to 352.8 ps (skew 39.3 ps) against 292.6 to 326.2 ps (33.5 ps).
Hold repair placed 6,043 hold cells with the clock tree, 6,490 after global
routing and 84 on extracted wires, against 6,153, 2,431 and 366 in
``r32-hold-no-padding``. The whole difference arises in the stage where the
clock nets are first routed and timed on their routes, which points to the
routed tree rather than the placement. A share of the extra cells lands on
scan links, which have no logic to absorb skew.

3. Figures
==========

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Placement      154,409   71%    0.00     0.00       -11.02    18.2%  n/a
Clock tree     165,500   74%    -40.38   -1.81      -6.02     20.2%  n/a
Global route   171,826   75%    -0.58    -0.00      -1.60     28.0%  n/a
Detail route   172,171   75%    0.00     0.00       +1.83     28.0%  0
=============  ========  =====  =======  =========  ========  =====  ====

Global routing ended with no overflow. ``make check-routed`` passed with
setup +12.69 ps at SS and hold +1.83 ps at FF, and ``make targets`` passed
with the SLVT share at 28.00%, the limit.

A bound on the skew that the clock tree may spend on timing was tried on
top of this grid and left the tree as it was (the same latencies and skew
after the tree was built), so that run was stopped.
