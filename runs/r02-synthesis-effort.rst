======================
r02-synthesis-effort
======================

Synthesis at high effort, with 5% of extra late derate in its estimate, on
the RTL of fb59928, then placed and repaired as in ``r01-trial-repair``.

1. Result
=========

Synthesis gave 160,680 cells (1,587 fewer), but the placed design started
from -261 ps, at ``u_tracker.u_fit.right_diff[14]``. The repair judged the
clock out of reach (RSZ-9960) and stopped early:

.. code-block:: text

   The target was taken to be out of reach: at the pace of the first
   steps over 10 % of the period would stay missed.

It ended at -108.2 ps with 16.0% SLVT, against -44.1 ps for the default
synthesis.

2. Decision
===========

The default effort and estimate were kept. The run showed that the repair
gives up when the first steps close the worst end slowly, which decided
the repair settings of ``r08-close-reachable``.
