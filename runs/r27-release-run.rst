================
r27-release-run
================

The release run of release 1.0: ``make release``, which runs
``signoff run signoff/sjc.toml -j 3 -D flow=build/flow --release`` and then
the project's own checks, on a clean checkout of 7bad6a4. As for
``r26-recorded-run``, the flow stages up to placement were copied from an
earlier clean checkout (a5c1d32), and make found their content stamps
current. The checkout built the clock tree, routing, fill and GDS itself at
eight threads, and its routed DEF is the same file as that of
``r25-tree-priced-order`` and ``r26-recorded-run``. The sign-off run took
3 h 33 min, of which the release faults took 16 min.

1. Verdict
==========

The run ended SIGNOFF PASS with ``signoff/pending`` empty and the release
bars applied. Its lines are these.

.. code-block:: text

   PASS  lock 2/2, size 2/2, structure 7/7, design 14/14, grid 7/7, equiv 6/6
   PASS  placement 4/4, crossings 10/10, lvs 7/7, power 4/4, ir 2/2, coverage 3/3
   PASS  bench 17/17, rtl 7/7, parasitics 3/3, electrical 25/25, slack 75/75
   PASS  corners 17/17, routing 6/6, macros 23/23, gatesim 24/24, drc 3/3
   PASS  mutants 2/2, exceptions 3/3, clocks 35/35, sdc 40/40, constrained 33/33
   PASS  goals 2/2, faults 7/7, record 22/22
   N/A   frozen, rebuilt, antenna, levels
   SIGNOFF PASS sjc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
         ir   drop/VDD 1.7273 % (at most 2.4), 12.1 mV at clkbuf_0__035267_ (124.416, 27.81)
              drop/VSS 1.8113 % (at most 2.4), 12.7 mV at clkbuf_0__035278_ (232.524, 27.54)
         drc  note: the deck ran on 113 of the die's 561 windows; --seed draws others

2. Faults and record
====================

Each of the seven project faults was planted by the sign-off in a copy of
the checkout and its build, and each own check failed with its stated
message, as the following lines show.

.. code-block:: text

   netlist_aresetn_open   exited with 2 and printed 's_axil_awready unknown'
   stream_sideband_reset  exited with 2 and printed 'm_axis_tlast unknown'
   late_fit               exited with 2 and printed 'sweep 0: latency'
   chain_scan_enable      exited with 2 and printed 'SHIFT FAIL 1 of 16 chains'
   bist_write_bit         exited with 2 and printed 'BIST FAIL macro 4 (u_swb_2) fail bit 1'
   scan_link_spurs        exited with 2 and printed 'scan wire is'
   floorplan_cell_area    exited with 2 and printed 'FAIL utilization: synthesized cells and macros'

The record check compared the 20 figures of ``runs/signoff.csv`` with this
run's, and every one is equal to the recorded value of
``r26-recorded-run``, since both runs judged the same layout and netlists.

3. Figures
==========

The main figures are listed in the following table.

=============================  ==================
Figure                         r27
=============================  ==================
Power at the workload          262.9 mW
Static IR drop, VDD            1.73% (12.1 mV)
Static IR drop, VSS            1.81% (12.7 mV)
Setup slack, worst mode        +79.3 ps (SS)
Hold slack, worst mode         +6.4 ps (FF)
Clock skew at SS               40.0 ps
Synthesized cells              144,068
Placed cells                   174,244
Routed signal wire             851,648 um
Coverage, lines and branches   95.09%, 90.54%
Mutants                        28/30, 20/20
DRC                            clean beyond the 17 stock classes
=============================  ==================

4. Own checks
=============

After the sign-off run, ``make release`` ran the project's checks on the
same checkout and build. They gave the following lines.

.. code-block:: text

   make targets        3 pass, 0 fail, 0 pending, 0 errors
   make netsim         CHAINS, SHIFT, BIST (twice), XCHECK and CAPTURE PASS
   make netsim-timed   chains, capture and BIST at SS and FF pass, no timing violation after 1 ns
   make scan-wire      42,075 of 851,648 um, 4.94% (limit 5.00%)
   make latency        LATENCY PASS worst 50 cycles, limit 60
   make views          13 passed, 0 failed

The BIST on the routed netlist ran 2,565 BIST cycles and read done at
``tdo`` 4,734 ``clk`` cycles after the start level, with all 20 macros
passing. ``make release`` ended without error about 4 h 15 min after it
started.

5. Not checked
==============

The sign-off DRC ran its deck on 113 of the die's 561 windows. The
memories are black boxes in DRC and LVS and have typical-only timing
views. The stages up to placement were not rebuilt in this checkout.
