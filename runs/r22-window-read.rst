====================
r22-window-read
====================

The flow from synthesis to the GDS on RTL 51be496, which adds the window
read fix to the RTL of ``r21-memory-gates``, with the flow of ab1bd92, at
eight threads. It was made to see the layout that the release run would
build, and to run the timing checks of the sign-off and the project's
netlist simulations on it before that run.

1. Figures
==========

The stages are summarised in the following table, at SS in the functional
mode.

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Synthesis      144,088   63.0%  n/a      n/a        n/a       n/r    n/a
Placement      153,214   70%    -2.22    -0.00      -9.48     23.6%  n/a
Clock tree     170,217   74%    -9.00    -0.03      -12.88    28.0%  n/a
Global route   172,732   75%    0.00     0.00       0.00      26.7%  n/a
Detail route   176,132   75%    0.00     0.00       +0.12     26.3%  0
=============  ========  =====  =======  =========  ========  =====  ====

Global routing ended with no overflow (16.9% of the M2 to M7 tracks used).
Synthesis counts the 20 macros among its cells.

2. Checks
=========

The checks on this layout gave the following lines.

.. code-block:: text

   check-routed  setup +16.25 ps SS, +165.52 ps FF; hold +7.21 ps SS, +0.12 ps FF; 0 markers; 0 failures
   netsim        CHAINS PASS (34,011 flops, 2,125 to 2,126 a chain); SHIFT PASS (16 of 16)
                 BIST PASS, status 0x000281400003, 2,565 BIST cycles, 4,734 clk cycles to the done read
                 XCHECK PASS
   latency       LATENCY PASS worst 50 cycles, limit 60
   signoff --only timing
     PASS  electrical   25 of 25
     PASS  parasitics   3 of 3
     PASS  corners      17 of 17
     PASS  slack        75 of 75

The BIST runs through the new memory clock gates: its enables pass the BIST
multiplexer ahead of the gates, so every macro is reached.

3. Scan wire
============

``make scan-wire`` fails on this layout: 45,040 um of scan wire in 851,781
um of routed signal wire, 5.29% against 5% (r20: 41,816 of 860,670 um,
4.86%). The ordering behind the tree gave links of 36,308 um (r20: 36,002),
so the rise comes from the routing. Hold cells on scan inputs rose from
6,448 to 7,636, and the skew of the ``clk`` registers from 31.5 to 38.2 ps
at SS. The links of r22 were sorted by how far apart their two flip-flops
sit in the clock tree, as in the following table.

=========================  ======  ==========  ========
Launch and capture clock   Links   Hold cells  Per link
=========================  ======  ==========  ========
Same leaf net              23,492  9           0.00
Same parent                2,527   140         0.06
Same grandparent           2,573   813         0.32
Farther apart              5,372   6,674       1.24
=========================  ======  ==========  ========

Two other orderings were routed from the same placement (six threads),
with a larger price on every step between leaf nets. They halved the hold
cells on scan inputs but lengthened the links more.

==============  =========  ============  ==========  ===========
Step price      Links um   Cross steps   Hold cells  Scan wire
==============  =========  ============  ==========  ===========
1 um (r22)      36,308     10,477        7,636       5.29%
5 um            46,072     5,144         3,615       5.75%
20 um           51,226     4,552         3,724       6.11%
By tree level   36,110     12,363        7,902       5.25%
1 um, HB cells  36,308     10,477        8,383       5.23%
Both            36,110     12,363        n/r         5.21%
==============  =========  ============  ==========  ===========

The last row frees the kit's HB delay cells for hold repair (six threads).
Repair then used 16,256 of them and the scan wire fell to 43,779 um, but the
other signal wire fell as well (837,610 um), so the share moved little.
Both changes together (eight threads) gave 43,523 of 834,955 um, 5.21%.

A fit of the first three routes gives about 0.70 um of scan wire for each
um of link and 0.81 um for each hold cell. The last row prices a step by the
level of the tree that it leaves (0.07, 0.3 and 1.06 um for the leaf net,
its parent and its grandparent, from the table above) and moves single
points after the reversals (eight threads). The fit predicted 5.1% for it,
but the routed layout needed more hold cells, not fewer, and gave 5.25%,
so the clock arrivals behind the repaired tree differ from those that the
ordering sees. The latencies of r22 also show about 0.13 hold cells a link
between flip-flops of equal clock arrival (within 5 ps), which sets a floor
near 4,400 hold cells whatever the order. That ordering was not adopted,
and the miss stands in ``signoff/pending``. A lower skew between the
subtrees of the ``clk`` tree, or a hold repair that needs fewer cells on
scan inputs, is the next step.

4. Not checked
==============

The remaining sign-off checks were left to the release run, which builds
the same flow from a clean checkout.
