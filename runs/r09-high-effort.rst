=================
r09-high-effort
=================

The flow of ``r08-close-reachable`` with the layout tool at high effort in
global placement and in the placement repair (RTL of ee4052b, 139,189
synthesized cells, 32,429 registers, 1,289 inferred clock gates). This is
the best placement so far.

1. Figures
==========

The placement is summarised in the following table.

======================  ======================
Figure                  Value
======================  ======================
Core                    314.82 x 157.41 um
Utilization             63.0% synthesized, 70.3% placed
Placed cells            149,244
WNS                     -61.2 ps
TNS                     -4.17 ns
Failing registers       108, 18 under -36 ps
Hold, ideal clocks      -8.5 ps
SLVT                    26.7% of cells
Repair time             2 min 18 s
======================  ======================

2. Failing paths
================

The worst paths are given in the following table. All are logic, not wire:
the ready input is the only path with more than 70 ps of wire and buffers.

======  ================================================  ===============================================
Slack   Start                                             End
======  ================================================  ===============================================
-61.2   m_axis_tready                                     u_corrector.u_angle.sin_mem_addr[1]
-60.0   m_axis_tready                                     u_corrector.u_angle.load_busy
-58.5   m_axis_tready                                     u_corrector.u_angle.sin_ce[1]
-55.0   u_corrector.u_split.shifted_re[3][0]              u_corrector.u_split.difference_sum[1][19]
-53.7   u_corrector.u_split.first_high[0][1]              u_corrector.u_split.split_im[18]
-48.8   u_tracker.u_prep.operand_b[4]                     u_tracker.u_prep.u_mul.part_low[39]
-45.2   u_tracker.u_fit.final_valid[0]                    u_tracker.u_fit.u_mul_slope.part_low[32]
-44.4   u_tracker.u_split.bin_re[13]                      u_tracker.u_product.u_mul_re_re.part_low[26]
-44.0   u_fft.u_first_stage.g_lane[1].u_twiddle.w_re      u_fft.u_first_stage.g_lane[1].u_cmul.carry_re
-43.8   u_fft.u_first_stage.g_lane[0].u_cmul.x_sum[6]     u_fft.u_first_stage.g_lane[0].u_cmul.carry_im
-43.6   u_tracker.u_fit.diff[17]                          u_tracker.u_fit.u_mul_slope.part_high[27]
-41.6   u_corrector.u_split.multiply_minus[1][11]         u_corrector.u_split.third_high[1][27]
-39.6   u_tracker.u_prep.weight_value[1]                  u_tracker.u_prep.square[18]
-39.4   u_tracker.u_fit.diff[1]                           u_tracker.u_fit.u_mul_mean.part_low[30]
-37.4   u_corrector.u_split.multiply_plus[0][2]           u_corrector.u_split.second_low[0][25]
======  ================================================  ===============================================

3. Diagnosis
============

The ready input reaches the sine-table controls through
``advance_next``, which the corrector's output stage forms from
``m_axis_tready`` in the same cycle. With 320 ps outside the block, 170 ps
of buffers and 70 ps of wire, it cannot meet. The other paths carry 590 to
640 ps of logic (partial-product sums and their carries, or an operand
select ahead of them), which is more than the 580 ps that the plan allows
a stage. They need re-pipelining in the RTL.
