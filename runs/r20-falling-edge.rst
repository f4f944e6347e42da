====================
r20-falling-edge
====================

The flow from the floorplan to the GDS on the netlist of
``r18-stream-enable`` (RTL ff7b7d3, the frozen RTL), at eight threads, with
flow 389a4fd: each flop's edge is read through the inverters of its clock
path, and the falling-edge ``tdo`` flop sits in a chain segment of its own
behind a lockup latch. This is the layout that the whole sign-off run was
made on.

1. Figures
==========

The stages are summarised in the following table, at SS in the functional
mode. From the clock tree on, hold is the worse of SS and FF, and the
routed figures are on extracted parasitics.

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Synthesis      143,751   63.0%  n/a      n/a        n/a       n/r    n/a
Placement      151,998   70%    0.00     0.00       n/r       22.7%  n/a
Clock tree     166,146   73%    0.00     0.00       -0.02     21.3%  n/a
Global route   167,304   74%    0.00     0.00       0.00      23.1%  n/a
Detail route   170,677   74%    0.00     0.00       +0.15     22.7%  0
=============  ========  =====  =======  =========  ========  =====  ====

Global routing ended with no overflow (16.5% of the M2 to M7 tracks used).
The core is 317.952 x 159.300 um and the die 322.272 x 163.620 um.

2. Own checks
=============

The project's own checks on this layout gave the following results.

.. code-block:: text

   check-routed  setup +7.82 ps SS, +165.84 ps FF; hold +11.49 ps SS, +0.15 ps FF; 0 markers; 0 failures
   scan-wire     41,816 um of 860,670 um routed signal wire: 4.86 % (limit 5.00 %)
   targets       utilization 62.99 %, aspect 1.996, SLVT 22.71 %, clk skew 31.5 ps SS, 3 pass
   netsim        16 chains shift (5 lockup latches), BIST 2,565 cycles (4,734 to the TAP read), reset check pass
   equiv-routed  EQUIVALENT, 2,213 compare points, 51 s
   views         13 of 13 checks pass (LEF, Liberty at SS and FF, GDS, SPEF, chains)

The chain that ends with ``tdo`` now shifts in as many cycles as it has
flops, and chain 6 passes.

3. Sign-off
===========

The whole sign-off run (``signoff run signoff/sjc.toml -j 3 -D
flow=build/flow-r20 --record``) took 10,113 s (2 h 49 min). The available memory
never fell below 19 GB. Its check lines were:

.. code-block:: text

   PASS  lock         2 of 2       PASS  macros       23 of 23
   PASS  design       14 of 14     PASS  parasitics   3 of 3
   PASS  size         2 of 2       PASS  electrical   25 of 25
   PASS  structure    7 of 7       PASS  slack        75 of 75
   PASS  grid         7 of 7       PASS  corners      17 of 17
   PASS  lvs          7 of 7       PASS  rtl          7 of 7
   PASS  placement    4 of 4       PASS  routing      6 of 6
   PASS  crossings    10 of 10     PASS  gatesim      20 of 20
   PASS  equiv        6 of 6       PASS  drc          3 of 3
   PASS  coverage     3 of 3       PASS  mutants      2 of 2
   PASS  bench        15 of 15     N/A   antenna, rebuilt, frozen
   PASS  power        4 of 4
   FAIL  ir           0 of 2
           fail drop/VDD: 14.06 % (at most 2.4), 98.4 mV at u_ref_1.g_macro.u_macro (317.05, 49.584)
           fail drop/VSS: 8.9749 % (at most 2.4), 62.8 mV at u_ref_1.g_macro.u_macro (317.05, 48.816)
   PASS  exceptions   3 of 3       PASS  constrained  33 of 33
   PASS  clocks       35 of 35     PASS  goals        1 of 1
   PASS  sdc          40 of 40     N/A   levels, faults, record
   figures: ... die_area_um2=52730 core_area_um2=50650 cell_area_um2=27902 wire_length_um=8.6067e+05
            power_mw=289.48 period_ns=0.714 setup_slack_ns=0.065605 hold_slack_ns=0.000299 ...
   SIGNOFF FAIL sjc (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR rows were written to ``signoff/pending`` after the run had started,
so the run counts them as failed. The figures were recorded in
``runs/signoff.csv``.

The notes that limit what was shown are these. The memories have typical
timing views only, so the paths at them are estimates. Their power in the
check is the Liberty clock energy of each clock pin (1.345 pJ on every edge,
about 3.8 mW a pin at 1.4 GHz) plus the array power of the limits (3.0 mW a
RAM, 1.5 mW a register file), about 6.8 mW a RAM and 9.2 mW a register
file, whatever the memory's activity. An earlier version of this record
called it the specification's figure, which was wrong. The
RTL comparison is a proof except for 2,183 of 104,014 compare points, which
rest on 20,000 random cycles. The DRC deck ran on 113 of the die's 561
windows, with the macros as black boxes, and 68,739 markers in 17 rules
that stock blocks break too were not judged. LVS traced metal to the
cells' pins, with no device extraction. The mutant survivors are the two
known ones.

4. IR drop
==========

The static drop fails on both supplies at the workload's 289 mW. The worst
point is the register file ``u_ref_1`` at the east edge, where the nearest
VDD M9 strap is 28 um away. The project's own estimate (``make
ir-estimate``, *Mayenite-SJC Power Grid*) reads 14.00% and 8.58% on this
layout. It shows that with M5 and everything above made ideal the drop
would be 1.2%, and that the best of thirteen M7 to M9 grids tried still
leaves 5.7% and 4.3% at ``u_ref_1``, because each register file draws its
power through one M5 strap of each supply. The drop stands in
``signoff/pending``, and the next grid needs denser M5 and M6 over the
register files as well as wider M8 and M9 straps.
