=====================
r15-detailed-route
=====================

Detailed routing, fill and routed timing of the ``r14-head`` layout (RTL of
968d687, flow of 7fa5e13 up to global routing), with the detail stage of
commit 0fa6492, at twelve router threads.

1. Cause
========

The first detailed route left 146 violations, almost all on M4 along the
west pin edge of the second 128-word delay line
(``g_lane_macros[1].u_d128``, R0 at x = 82.836 um) and five on M6 and V5
near (118, 12) um.

::

  Violations left: 56 Metal Spacing on M4, 40 Lef58SpacingEndOfLine on M4,
  24 Short on M4, 16 Lef58EolKeepOut on M4, 5 Short on M6, 3 Cut Spacing
  on V5, 1 Corner Spacing on M6, 1 Lef58SpacingEndOfLine on M6.
  Short srcs: net:_034731_ net:VSS bbox = (82.8840, 2.9280) - (82.9200, 2.9520) on Layer M4

The register-file macro (``fakeregfile_128x64``) has its M4 signal pins in
a 24 nm column at the edge and its M4 supply pins starting 24 nm further in,
on the same rows as some of the signal pins. The logic that reads this
macro lies east of it, so the router lifts each pin to M5 and M6 right at
the pin and crosses over the macro. At this macro's x position an M5 track
falls on the inner edge of the pin column (82.860 um), and about 40 pins were
reached by a via there. The via's M4 cover and its minimum-area patch reach
82.92 um, over the supply pins that start at 82.884 um. The grid straps are
not involved: the nearest M5 strap is 0.56 um inside the macro. The macro
mirrored west of it and the 64-word delay lines (whose supply pins start
96 nm in) did not show the fault. A trial that moved the macro by two sites
put the track in the pin centre and made things worse (360 violations),
because the patches still grew inward.

Fill then stopped on ``DPL-0050 No fillers found for SLVTN``: the fill list
held LVT masters only, and gaps between SLVT cells (and beside the RVT
clock gate) need fillers of their own flavour.

2. Fix
======

Before detailed routing, M5 is blocked over each macro's pin column and
the first 0.1 um inside the macro, on every macro. A pin is then reached on
M4 and lifted to M5 outside the macro, as on the mirrored twin. The fill
list now holds the decap and filler masters of LVT, SLVT and RVT. The
database and DEF are written before extraction, which drops the router's
patches. Setup and hold are then repaired on extracted parasitics and
routed again.

3. Results
==========

Routing and timing before and after are given in the following table.
Timing is on parasitics extracted from the routed wires, in the functional
mode. Hold at FF after the first clean route failed by 3.0 ps at eight ends
(``u_fft.u_twiddle_64.w_sum[11]`` SI, three ``m_axis_tdata`` outputs), which
the repair closed.

==========================  ===============  ==============  ==============
Figure                      First route      Clean route     After repair
==========================  ===============  ==============  ==============
Router violations           146              0               0
Violations after fill       n/a (no fill)    n/a             0
Setup WNS at SS, ps         n/r              +7.7            +6.4
Setup WNS at FF, ps         n/r              n/r             +165.9
TNS, ns                     n/r              0.00            0.00
Hold WNS at SS, ps          n/r              n/r             +15.8
Hold WNS at FF, ps          n/r              -3.0            +0.7
Cells                       166,576          166,576         169,448
Design area, um2            37,291           37,291          37,522
Utilization                 73.7%            73.7%           74.0%
SLVT share                  26.7%            26.7%           26.3%
Signal wire, um             897,553          897,818         901,542
Scan wire share             n/r              8.49%           8.58%
==========================  ===============  ==============  ==============

The repair inserted 2,552 hold buffers and resized 260 cells (0.5% area)
for eight failing ends, so it pads well beyond those ends. Fill placed
117,874 cells. The final check of the filled layout reported no violation.

The scan wire share is the routed wire that serves scan inputs alone (the
branches of a flop's output net that lead only to the next scan input, and
the whole of the lockup, hold-buffer and port links) over all routed signal
wire. It is over the 5% target, and the check fails. Counting every net
that carries a chain link whole gives 24.9%. The 34,714 links average
2.2 um of scan-only wire, about a flop and a half apart, so the target would
need chains that step to an abutting flop almost everywhere.

The merged GDS (208 MB, 230 masters) has the five memory masters as empty
cells, since the kit has no layout for them.

The sign-off placement, grid, macros and routing checks passed on the final
DEF (the router's checker run afresh, then opens, shorts and wires inside
the die), with 901,540 um of signal wire. The routing check noted that nets
with a non-default rule were held to the LEF's spacing.

Sign-off timing on the final DEF passed all 75 slack items over the four
modes and both corners, with 53.4 ps of setup slack at the 714 ps period
and 7.1 ps of hold slack. The memories' paths are estimates, since their
timing views are typical only. The electrical check failed on one item,
unrelated to routing:

::

  fail port_buffers: 67 ports meet logic with no buffer or pad between:
  s_axil_araddr[11], s_axil_araddr[4], ... and 62 more

4. Not checked
==============

No full sign-off ran on this layout. The DRC and LVS decks were not run
on the GDS, and neither were the antenna, power, IR and logic checks. The
M5 keep-outs are laid in the detail stage, so global routing did not see
them. The stage reads guides that differ from the routes in 44,663 places.
Extraction flagged 10 nets that coupling could push past the sign-off
limits (``RCX-0948``), which the sign-off electrical check did not report.
