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

3. Not checked
==============

The remaining sign-off checks were left to the release run, which builds
the same flow from a clean checkout.
