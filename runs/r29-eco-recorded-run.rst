====================
r29-eco-recorded-run
====================

A whole sign-off run of the release 1.1 ECO with ``--record``
(``make eco-record SIGNOFF_WHOLE_CORES=4``, which runs
``signoff run signoff/sjc_tdo_enable.toml -j 4 --record`` and then the ECO's
own checks) on a clean checkout of 6f6bad9, with an empty pending list.
The 1.0 flow stages were copied from the 1.0 release build, and make found
their content stamps current; the checkout made the patched copy, its
synthesis, the ECO, the GDS and the views itself. The run was made to judge
the ECO in one whole run and to record its figures for the release run. The
sign-off run took 4 h 27 min at four jobs, with nothing else on the
machine but a DRC check of two jobs in its first half hour.

1. Verdict
==========

The run ended SIGNOFF PASS. Its lines are these.

.. code-block:: text

   PASS  lock 2/2, size 2/2, structure 7/7, grid 7/7, design 14/14, frozen 6/6
   PASS  placement 4/4, crossings 10/10, lvs 7/7, equiv 6/6, coverage 3/3
   PASS  electrical 25/25, parasitics 3/3, corners 17/17, slack 75/75, macros 23/23
   PASS  bench 17/17, power 4/4, rtl 7/7, ir 2/2, exceptions 3/3, clocks 35/35
   PASS  sdc 40/40, constrained 33/33, gatesim 24/24, routing 6/6, drc 3/3
   PASS  mutants 2/2, goals 6/6
   N/A   rebuilt, antenna, levels, faults (planted only at a release), record (written, not compared)
   SIGNOFF PASS sjc_tdo_enable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
         ir   drop/VDD 1.7273 % (at most 2.4), 12.1 mV at clkbuf_0__035267_ (124.416, 27.81)
              drop/VSS 1.8113 % (at most 2.4), 12.7 mV at clkbuf_0__035278_ (232.524, 27.54)
         drc  note: the deck ran on 113 of the die's 561 windows; --seed draws others

2. Figures
==========

The 20 main figures were written to ``runs/signoff.csv`` under
``sjc_tdo_enable``. They are compared with release 1.0's recorded figures
in the following table.

==========================  ==============  ==============
Figure                      1.0 (r26)       ECO (r29)
==========================  ==============  ==============
Setup slack, worst mode     +79.3 ps        +77.0 ps
Hold slack, worst mode      +6.4 ps         +6.4 ps
Power at the workload       262.9 mW        262.9 mW
Synthesized cells           144,068         144,260
Cell area                   28,195 um2      28,195.9 um2
Routed signal wire          851,648 um      851,793 um
Timed endpoints             283,539         283,549
Excepted endpoints          1,378           1,384
Exceptions                  27              27
Sweep period at L = 2       512 cycles      512 cycles
BIST cycles                 2,565           2,565
==========================  ==============  ==============

The frozen figures are 8 cells added, 0 removed, 0 resized, 0 moved and 17
nets rerouted, each within its goal. Coverage is 95.20% of lines and
91.24% of branches, and the mutants 28 of 30 (93.3%) and 20 of 20, with
survivors 26 and 27 as in release 1.0. DRC found no marker beyond the 17
stock rules (191,282 stock markers). The setup slack differs from 1.0 by
the reference register of the input budget (``r28-tdo-enable-eco``,
section 4).

In this run the RTL comparison proved 31,864 of 34,041 register next
states and 118 of 118 outputs; 2,177 of 104,099 compare points rest on
the random runs. It gave no note on the split stage's part registers,
which the configuration still lists under ``[[retimed]]``; the partial
runs of ``r28-tdo-enable-eco`` had read 33,593 registers. A later run of
the RTL comparison alone, on the same ECO layout with a scratch copy of the
configuration without the ``[[retimed]]`` entry, failed as before (216 of
33,593 registers' next states differ, all behind the part registers), so
the entry stays. Why the two runs count the registers differently was not
traced.

3. Own checks
=============

After the sign-off run, ``make eco-record`` ran the ECO's own checks on the
same checkout and build, and ended without error after 4 h 59 min in all
(exit 0). The checks gave the following lines.

.. code-block:: text

   make eco-pins          check_pins: 294 start pins unchanged in shape, place and order; tdo_en added as planned
   make eco-targets       3 pass, 0 fail, 0 pending, 0 errors (SLVT 24.33% of logic cells)
   make eco-netsim        CHAINS, SHIFT (16 chains, chain 7 of 2,127 inverted), BIST twice, XCHECK, CAPTURE (16 points) PASS;
                          BIST tdo_en checked at 319 points over 321 TAP steps
   make eco-netsim-timed  chains, capture and BIST at SS and FF pass; TIMING PASS, 0 violations
   make eco-scan-wire     42,324 of 851,793 um, 4.97% (limit 5.00%)
   make eco-latency       LATENCY PASS worst 50 cycles, limit 60
   make eco-views         13 passed, 0 failed

4. Not run
==========

The release run with ``--release``, which applies the release bars, plants
the project fault ``eco_tdo_en_low`` and compares the figures with this
record, was not made.
