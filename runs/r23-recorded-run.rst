====================
r23-recorded-run
====================

A whole sign-off run with ``--record`` (``signoff run signoff/sjc.toml -j 3
-D flow=build/flow --record``) on a clean checkout of ddffed1, after its flow
had been built from synthesis to the GDS at eight threads. The routed netlist
is the same file as that of ``r22-window-read``, so the layout is r22's. The
run took 3 h 29 min beside other work on the machine. It was made to record
the figures of the new layout, which a release run compares with, and to
judge every check on it.

1. Verdict
==========

The run ended SIGNOFF FAIL with one check failed, ``drc``, on a rule that
the earlier layouts did not break. Every other check passed or had nothing
to judge. Its lines are these.

.. code-block:: text

   PASS  lock 2/2, design 14/14, bench 17/17, coverage 3/3, mutants 2/2, gatesim 24/24
   PASS  size 2/2, equiv 6/6, rtl 7/7, structure 7/7, crossings 10/10
   PASS  placement 4/4, macros 23/23, grid 7/7, routing 6/6, power 4/4, ir 2/2
   FAIL  drc          3 of 4 items passed
         fail rule/M9.W.5 13 of 'Max. width of M9 : 2000nm' at (314.16, 81.81) in sjc,
              (289.16, 81.81) in sjc, (264.16, 81.81) in sjc and 10 more; stock blocks have none
   PASS  lvs 7/7, corners 17/17, parasitics 3/3, slack 75/75, clocks 35/35, electrical 25/25
   PASS  sdc 40/40, constrained 33/33, exceptions 3/3, goals 2/2
   N/A   frozen, antenna, rebuilt, levels, faults, record

2. Figures
==========

The main figures are listed in the following table and were written to
``runs/signoff.csv``.

=============================  ==================  ==================
Figure                         r20 (whole run)     r23
=============================  ==================  ==================
Power at the workload          289.5 mW            265.1 mW
Static IR drop, VDD            14.06%              1.23% (8.63 mV)
Static IR drop, VSS            8.97%               1.50% (10.5 mV)
Setup slack, worst mode        +65.6 ps            +59.9 ps
Hold slack, worst mode         +0.3 ps             +5.0 ps
Synthesized cells              143,731             144,068
Placed cells                   170,677             176,132
Routed signal wire             860,670 um          851,781 um
Clock skew at SS               31.5 ps             37.8 ps
Coverage, lines and branches   95.06%, 90.48%      95.09%, 90.54%
Mutants                        28/30, 20/20        28/30, 20/20
=============================  ==================  ==================

The RTL comparison proved 117 of 117 outputs and 31,859 of 34,040 register
next states, and the other 2,181 rely on random simulation, as in r20.

3. The M9 width rule
====================

The technology LEF gives M8 a maximum width of 2.0 um and M9 none, and the
grid of r21 was drawn to the LEF with 16 um M9 straps under the pads. The
sign-off DRC deck has rule M9.W.5, a maximum width of 2.0 um on M9 as well,
and marks every strap in the windows that it ran. The IR drop passes with
these straps, so the grid has to keep their conductance within that rule:
each 16 um strap becomes a group of 2.0 um straps at the wide-wire spacing
of 1.0 um under each pad (five straps in 14 um), and the 3 um VDD strap
becomes 2.0 um. The drop must then be judged again. The item stands in
``signoff/pending``.

4. Own checks
=============

The project's checks on the same checkout gave: ``make targets`` 3 pass;
``make netsim`` chains, capture, BIST and reset check pass; ``make views``
13 of 13; ``make scan-wire`` 5.29% against 5% (fails, listed in
``signoff/pending``); ``make latency`` did not compile on that checkout,
because the latency testbench lacked declarations that the new table runs
had added to the shared register tasks. That was fixed in the next commit,
and ``make latency`` passes there (worst 50 cycles). ``make netsim-timed``
was not run on this checkout; it passed on r22 with the same netlist.
