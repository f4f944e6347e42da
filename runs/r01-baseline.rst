==================
r01-baseline
==================

The flow as it stood, on the RTL of fb59928 (162,267 synthesized cells,
33,383 registers), placed without setup repair, and a trial setup repair
on that placement (``r01-trial-repair``).

1. Failing paths
================

Before repair the worst ends were the partial-product sums of the
multipliers:

.. code-block:: text

   u_corrector.u_split.split_im[37]                      -179.80
   u_fft.g_lane[1].u_lane.u_cmul_16.carry_re             -179.68
   u_tracker.u_peak.u_mul_re.part_high[27]               -178.35

After the trial repair the worst path ran from the shared twiddle register
``u_fft.u_twiddle_16.w_difference[13]`` through a fan-out of 19 and six full
adders to ``u_fft.g_lane[1].u_lane.u_cmul_16.carry_im`` (logic 576 ps, wire
43 ps against 8 ps at best), all of it SLVT already. The second was
``m_axis_tready`` into ``u_corrector.u_angle.sin_mem_addr[8]``, 217 um away.

2. Diagnosis and fix
====================

The repair reaches to about 6% of the period, and the cells it leaves are
already the fastest. What remains is logic depth in the RTL and the long
way from the ready input. Setup repair was added to the placement stage.

3. Figures
==========

The two runs compare as follows.

=================  =========  ==========  ==========
Run                WNS ps     TNS ns      SLVT
=================  =========  ==========  ==========
r01-baseline       -179.8     -157.47     14.5%
r01-trial-repair   -44.1      -11.08      26.7%
=================  =========  ==========  ==========

A second repair at top effort on the same placement changed nothing.
