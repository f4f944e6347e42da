====================
r10-clean-checkout
====================

``make place check-floorplan early`` from a fresh clone of c7f0c9b, with
the committed design description and the default build folder, at eight
threads.

1. Result
=========

The whole call took 13 min 10 s: synthesis, floorplan, scan swap, global
placement and placement in under 5 min, the early sign-off in 8 min. The
floorplan check and the early sign-off passed:

.. code-block:: text

   floorplan: core 314.82 x 157.41 um, synthesized 63.0%, placed 70.4%,
              20 macros, 292 pins, 16 chains of 2026 to 2027
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          40 of 40 items passed
   PASS  constrained  33 of 33 items passed
   SIGNOFF PARTIAL sjc (not signed off)

The BIST case analysis found its one pin by the new pattern.

2. Timing
=========

Synthesis gave the same 139,189 cells as ``r09-high-effort``, after RTL
commits that added the LANES parameter to the tracker and corrector, but
the placement ended at -87.7 ps and -27.30 ns against -61.2 ps and
-4.17 ns, with 105 registers failing and 72 of them under -36 ps. SLVT was
26.7%. The failing ends are the same groups of paths, led by
``u_tracker.u_fit.final_valid[0]`` into ``u_mul_slope.part_high[26]``.

3. Diagnosis
============

The setup repair's outcome moves by 25 ps and more on netlists that differ
only in names and order, because it decides early how far a miss is in
reach. Figures of single runs are therefore rough, and the target of
-36 ps is reached by neither run. Both leave only paths of 590 to 680 ps of
logic and the ready input, which the RTL has to shorten.
