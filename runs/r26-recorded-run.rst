================
r26-recorded-run
================

A whole sign-off run with ``--record`` (``make record``, which runs
``signoff run signoff/sjc.toml -j 3 -D flow=build/flow --record`` and then
the project's own checks) on a clean checkout of 7c80ccb. The flow stages
up to placement were copied from an earlier clean checkout (a5c1d32), and
make found their content stamps current, since their inputs are the same.
The checkout built the clock tree, routing and GDS itself at eight threads. Its routed layout is the same file
as that of ``r25-tree-priced-order``. The sign-off run took 3 h 08 min
beside other work on the machine. It was made to judge the M9 mesh of
``r24-m9-mesh`` and the chain order of ``r25-tree-priced-order`` in a whole
run, and to record their figures for the release run.

1. Verdict
==========

The run ended SIGNOFF PASS with ``signoff/pending`` empty. Its lines are
these.

.. code-block:: text

   PASS  lock 2/2, size 2/2, design 14/14, placement 4/4, structure 7/7, grid 7/7
   PASS  equiv 6/6, lvs 7/7, crossings 10/10, power 4/4, electrical 25/25, parasitics 3/3
   PASS  coverage 3/3, slack 75/75, corners 17/17, bench 17/17, rtl 7/7, ir 2/2
   PASS  macros 23/23, routing 6/6, gatesim 24/24, drc 3/3, mutants 2/2
   PASS  exceptions 3/3, clocks 35/35, sdc 40/40, constrained 33/33, goals 2/2
   N/A   rebuilt, frozen, antenna, levels, faults, record
   SIGNOFF PASS sjc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
         ir   drop/VDD 1.7273 % (at most 2.4), 12.1 mV at clkbuf_0__035267_ (124.416, 27.81)
              drop/VSS 1.8113 % (at most 2.4), 12.7 mV at clkbuf_0__035278_ (232.524, 27.54)
         drc  note: the deck ran on 113 of the die's 561 windows; --seed draws others

2. Figures
==========

The main figures are listed in the following table and were written to
``runs/signoff.csv``.

=============================  ==================  ==================
Figure                         r23                 r26
=============================  ==================  ==================
Power at the workload          265.1 mW            262.9 mW
Static IR drop, VDD            1.23% (8.63 mV)     1.73% (12.1 mV)
Static IR drop, VSS            1.50% (10.5 mV)     1.81% (12.7 mV)
Setup slack, worst mode        +59.9 ps            +79.3 ps
Hold slack, worst mode         +5.0 ps             +6.4 ps
Synthesized cells              144,068             144,068
Placed cells                   176,132             174,244
Routed signal wire             851,781 um          851,648 um
Clock skew at SS               37.8 ps             40.0 ps
Coverage, lines and branches   95.09%, 90.54%      95.09%, 90.54%
Mutants                        28/30, 20/20        28/30, 20/20
DRC                            M9.W.5, 13 markers  clean
=============================  ==================  ==================

The IR drop rose by 0.5 and 0.3 points against r23, because the M9 straps
are 2.0 um wide now, within the deck's rule, in place of 16 um under the
pads, and each pad lands on two or three of them. The project's estimate
had given 1.28% and 1.63% for this grid with r23's power. The RTL
comparison proved 117 of 117 outputs and 31,975 of 34,182 register next
states, and the other 2,207 rely on random simulation. Equivalence of the
routed netlist proved all 34,043 register next states with ``scan_en`` and
``test_mode`` at 0.

3. Own checks
=============

After the sign-off run, ``make record`` ran the project's checks on the
same checkout and build, and ended without error after 3 h 52 min in all.
The views were current from a run of ``make views`` on that checkout beside
the sign-off run, so make did not build them again. The checks gave the
following lines.

.. code-block:: text

   make targets        3 pass, 0 fail, 0 pending
   make netsim         CHAINS, SHIFT, BIST (twice), XCHECK and CAPTURE PASS
   make netsim-timed   chains, capture and BIST at SS and FF pass, no timing violation after 1 ns
   make scan-wire      42,075 of 851,648 um, 4.94% (limit 5.00%)
   make latency        LATENCY PASS worst 50 cycles, limit 60
   make views          13 passed, 0 failed

The seven project faults of the release were also planted by hand, each in
a copy of this checkout with the routed files it needs, and each own check
failed with its stated message. The release run, which plants them itself,
was not made.
