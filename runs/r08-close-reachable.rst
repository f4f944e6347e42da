=====================
r08-close-reachable
=====================

The repair of ``r06-new-rtl`` with ``close_reachable`` set, so that it goes
on past ends that cannot meet and closes every end within reach (RTL of
31f4011).

1. Result
=========

.. code-block:: text

   Work on ends within reach took +0.55 % of area: 133 endpoints miss
   (1677 before). Slack: worst -100.319 (-112.484 before)

TNS fell from -68.89 to -7.68 ns, and the worst path became the ready
input, ``m_axis_tready`` to ``u_corrector.u_angle.sin_mem_addr[2]``.

2. Chain stitching
==================

The same repair on the placement before the chains were stitched left 29
registers failing at a worst of -86.6 ps, against 133 here, although the
chains add only 1.9 um of wire a link on average (62 mm in all). Stitching
after the repair and repairing again gave -100.5 ps. The repair's outcome
moves by tens of picoseconds on small changes of its input, so single
runs compare only roughly.

3. Decision
===========

``close_reachable`` was kept, and the chains stay stitched before the
repair, so that the repair sees their load.
