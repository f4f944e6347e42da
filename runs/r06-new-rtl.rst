=============
r06-new-rtl
=============

The RTL of 31f4011, after the cuts to the FFT, tracker and corrector, with
inferred clock gates (139,189 synthesized cells), placed and repaired as in
``r01-trial-repair``. ``r07-no-clock-gates`` is the same RTL without the
gates (155,309 cells).

1. Failing paths
================

Both repairs judged the clock out of reach (RSZ-9960) and stopped early:

.. code-block:: text

   r06  u_tracker.u_fit.final_valid[0] -> u_tracker.u_fit.u_mul_slope.part_high[27]  -112.5
   r07  m_axis_tready -> u_corrector.u_angle.sin_mem_wdata[21]                       -89.7

The r06 path selects the multiplier's operand by ``final_valid`` and then
runs through the partial products and the carry of the upper half (672 ps
of logic). Many ends that ``r01-trial-repair`` closed to -30 ps stayed near
-100 ps, because the repair took fewer steps.

2. Diagnosis
============

The clock gates are not the cause: without them the repair stopped too.
The new RTL has paths that no repair can close (the ready input and the
operand selects ahead of multipliers), and the repair stops for all ends
when the worst one closes slowly.

3. Figures
==========

The two runs compare as follows.

=====================  ========  ======  =======  ======
Run                    Cells     WNS ps  TNS ns   SLVT
=====================  ========  ======  =======  ======
r06-new-rtl            149,882   -112.5  -68.89   18.6%
r07-no-clock-gates     165,709   -89.7   -74.91   12.4%
=====================  ========  ======  =======  ======
