======================
r30-fifty-micron-bumps
======================

The flow from synthesis to the GDS at commit 227bbe3, the RTL of release 1.1
with ``tdo_en`` and the bumps on one square array of 50 um pitch with the
two supplies in a checkerboard (28 sites, 14 a supply). Before it the sites
of one supply stood 50 um apart with the other supply halfway in both
directions, so neighbouring bumps were 35.4 um apart and the die held 45
sites. The run was made to measure the static IR drop of the specification's
bump pitch.

1. Result
=========

The sign-off ``ir`` check (``signoff run --only power,ir``) failed on both
supplies, as the following table shows against the layout of
``r25-tree-priced-order`` with the former plan.

=========  =====================  ==================
Supply     r25, 45 sites          r30, 28 sites
=========  =====================  ==================
VDD        1.73%                  2.48%
VSS        1.81%                  2.66%
Limit      2.4%                   2.4%
=========  =====================  ==================

Both worst points lay beside the 64-entry delay lines in the south macro
row, which are clocked in every cycle of the workload. The pair stood 12 um
from a ``VDD`` bump and 38 um from the nearest ``VSS`` bump.

The scan wire was 5.09% of the routed signal wire, with 7,129 hold cells on
scan links, against 5% in the specification.

2. Fix
======

Each delay-line pair is centred between the two bumps of the south row
nearest its lane stage, 25 um from a bump of each supply (commit c959b46).
The next layout, ``r31-repairs``, also takes the three RTL repairs.

3. Not recorded
===============

The build folder of this run was lost with the machine it ran on, so its
stage figures, power and reports are not in the runs table. The figures
above are those read from the sign-off's summary at the time.
