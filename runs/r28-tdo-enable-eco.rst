====================
r28-tdo-enable-eco
====================

The release 1.1 ECO on the routed 1.0 layout (``r25-tree-priced-order``,
rebuilt by a clean checkout of 7bad6a4): ``make eco`` on commit f91f4b2 and
the sign-off configuration ``signoff/sjc_tdo_enable.toml`` run on the result
in parts with ``--only``. No whole sign-off run of the ECO has been made, so
this record gives no verdict for release 1.1.

1. Change
=========

The patched RTL adds the ``tdo_en`` register in ``sjc_tap`` and its port.
Synthesis of the patched RTL with the unchanged script took 31 s and gave
144,260 cells, and the cones of the new register and port in it are eight
cells: the register (DFFASRHQNx1), an OR2, a NOR2 and two inverters of the
state decode, and the inverter to the port. The ECO adds them to the routed
database with a scan multiplexer built like the ``tdo`` flop's and a buffer
at the new pin, and joins the register to the ``tdo`` flop's clock, clear,
set and scan-enable nets. The new flop follows the ``tdo`` flop at position
2,126 of chain 7.

The new cells were placed in fill set aside around their start points with
every start cell fixed, and the router placed them and routed the changed
nets in about 25 s (no overflow, 0 violations). Of the 138 fill cells set
aside, 126 went back under their own names and 12 lay under new cells, and 11
new fill cells filled the gaps. The stage, from reading the database to the
extracted timing, took about two minutes at eight threads.

2. Frozen figures
=================

The sign-off's ``frozen`` check compared the ECO's final DEF with the 1.0
routed DEF. It counts no fill cell. Its figures are given in the following
table.

=====================  =====  =====
Figure                 Value  Goal
=====================  =====  =====
``cells_added``        8      8
``cells_removed``      0      0
``cells_resized``      0      n/a
``cells_moved``        0      0
``nets_rerouted``      17     17
=====================  =====  =====

The 17 nets are the 8 new ones and the 9 that gained or lost a pin. The
outline, the shapes of the start pins, the placement and the clock tree
items passed, the last with the new flop under ``frozen.except``. The pin
order item failed on ``test_mode``, whose neighbour is now the excepted
``tdo_en``. It is listed as a ``tool:`` row, and ``make eco-pins`` passed.

.. code-block:: text

   fail pin_order: 1 changes: test_mode (was bottom edge after tdo, is bottom edge after tdo_en)
   check_pins: 294 start pins unchanged in shape, place and order; tdo_en added as planned

Later, with the same layout and signoff 1.6d, the item failed the same
way. The check's settings say that ``frozen.except`` takes names as the
failure prints them, with a reason, so ``test_mode`` was added to it (the
reason says that its south-edge neighbour is now ``tdo_en``) and the
``tool:`` row was removed. The frozen group then passed, with the ``pins``
item still allowing only the one change ``tdo_en``, so that the shape and
place of ``test_mode`` stay checked there.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 234 s
         pass pins: 0 changes
         pass pin_order: 0 changes
         note: pins: frozen.except allows 1 changes
         note: pin_order: frozen.except allows 2 changes

3. Before and after
===================

The figures of release 1.0 and of the ECO are compared in the following
table. The 1.0 figures are those of ``r27-release-run``, with the scan wire
recounted by the corrected script.

=====================================  ====================  ====================
Figure                                 1.0                   ECO
=====================================  ====================  ====================
Sign-off slack, four modes, SS and FF  75 of 75 items        75 of 75 items
Sign-off setup, SS                     +79.3 ps              +77.0 ps
Sign-off hold, FF                      +6.4 ps               +6.4 ps
Static IR drop, VDD and VSS            1.73%, 1.81%          1.73%, 1.81%
Power at the workload                  262.9 mW              262.9 mW
Flow setup, func, SS                   +6.69 ps              +7.40 ps
Flow hold, func, FF                    +0.34 ps              +0.34 ps
``tdo`` and ``tdo_en`` setup, SS       +1,738 ps             +1,733 and +1,787 ps
Scan wire                              42,324 um, 4.97%      42,324 um, 4.97%
Routed signal wire                     851,648 um            851,793 um
Logic cells                            174,244               174,252
=====================================  ====================  ====================

4. Sign-off checks run
======================

The checks of ``signoff/sjc_tdo_enable.toml`` were run on the ECO layout with
``--only``, in several runs of two to six jobs beside each other, and gave
the following lines.

.. code-block:: text

   PASS  size 2/2, placement 4/4, structure 7/7, grid 7/7, crossings 10/10, equiv 6/6
   PASS  macros 23/23, routing 6/6, electrical 25/25, parasitics 3/3, slack 75/75
   PASS  corners 17/17
   OPEN  frozen 5/6 (pin_order, tool row)
   FAIL  rtl 5/6: 216 of 33,593 registers' next states differ from the RTL (twice)
   PASS  rtl 7/7 with the part registers under [[retimed]], 1,925 s
   PASS  bench 17/17 (patched testbench), faults 1/1 (eco_tdo_en_low)
   PASS  coverage 3/3: lines 95.20%, branches 91.24% (3,680 s at six jobs)
   PASS  mutants 2/2: 28 of 30 and 20 of 20, survivors 26 and 27 (3,750 s at six jobs)
   PASS  lock 2/2, design 14/14, lvs 7/7
   PASS  gatesim 24/24: the twelve runs on the patched synthesis and on the ECO netlist, three random starts and all ones
   PASS  power 4/4 (262.9 mW), ir 2/2: VDD 1.7273% (12.1 mV), VSS 1.8113% (12.7 mV)
   PASS  drc 3/3: 191,282 markers in the 17 stock rules (1.0: 191,281), 113 of 561 windows (1,109 s at six jobs)
   ERROR goals 5/6: the four ECO goals and die_area_um2 pass; bench_sweep_cycles needs the bench in the same run

The ``rtl`` comparison read the RTL of the patched copy a second way after
its first reading, and in that reading the corrector split stage's part
registers (``first_part[l]`` as one 78-bit vector) have no partner in the
netlist (``first_part[l][p]``), so the 216 product registers that they feed
were reported as different. The release 1.0 run had matched them. A second
run gave the same result. Equivalence checking proves the ECO netlist equal
to the patched RTL's synthesis (``make eco-equiv``, 74,260 compare points)
and that synthesis equal to the patched RTL (``make eco-equiv-synth``, 91 s),
so the part registers are listed under ``[[retimed]]`` in the ECO's
configuration. With them listed the check passed: 31,668 of 33,593 register
next states proved, 118 of 118 outputs, and no difference in 64 random runs
of 20,000 cycles. It noted that eight registers behind the listed ones
(``first_product[l][0]`` and ``[l][1]``, ``second_total[0][0]`` and three
more) never changed in the random cycles, so those bits rest on the
equivalence proofs alone.

The sign-off setup slack at SS is 77.0 ps against 79.3 ps for 1.0. The path
is the same in both (``m_axis_tready`` to ``m_axis_tdata[30]``) and only its
input delay reference moved, from 0.6459 to 0.6482 ns; the clock arrivals
that the port budgets follow differ by less than 0.1 ps.

Traced later on the two runs' timing files: the sign-off's SDC helper takes
as the input's reference pin the register whose clock arrival is nearest
the mean arrival of the 33,515 ``clk`` sinks. That mean moved by 0.02 ps
(0.301115 to 0.301134 ns in the sinks' table), and the nearest register
changed from ``u_corrector.u_read.half_shift[147]`` to
``u_tracker.u_update.store_re[81]``, both within 0.003 ps of it. At SS the
second one's clock arrives 2.3 ps later (0.3282 against 0.3259 ns), which
is the whole difference: the data path, the capture clock (0.1 ps) and the
cells on the path are the same. The clock tree's root nets are the same to
the fourth digit; the ``clk`` port's net reads 0.0035 fF more, the only
change seen on the path.

5. Own checks
=============

The project's own checks on the ECO layout gave the following lines.

.. code-block:: text

   make eco-check-routed  0 failures, 0 pending; setup +7.40 ps SS, hold +0.34 ps FF
   make eco-equiv         EQUIVALENT, 74,260 compare points, 27 s
   make eco-pins          PASS
   make eco-scan-wire     42,324 of 851,793 um, 4.97% (limit 5.00%)
   make eco-targets       3 pass, 0 fail, 0 pending, 0 errors
   make eco-netsim        SHIFT PASS (chain 7 of 2,127, inverted), BIST PASS twice, XCHECK PASS, CAPTURE PASS
   make eco-xcheck        XCHECK PASS
   make eco-latency       LATENCY PASS worst 50 cycles, limit 60
   make eco-views         13 passed, 0 failed

The DRC deck runs on a sample of 113 windows. The router's own check of the
whole ECO layout after fill (``drt::check_drc``) found no violation. Later,
the windows' GDS files were read for the ECO cells' places: the default
draw covers three of the eight new cells (the decode gates near x = 145,
y = 22 to 27 um, window 58) and the south edge at the new pin (window 66,
M5 down to the die edge at x = 196.2 um), not the five cells beside the
``tdo`` flop (x = 150 to 152, y = 2 to 3.5 um). A second run of the DRC
check alone with ``--seed 1`` drew a sample whose window 100 covers those
five (flop, scan multiplexer, NOR2, output inverter, port buffer) and
passed:

.. code-block:: text

   signoff run signoff/sjc_tdo_enable.toml --only drc --seed 1 -j 2
   PASS  drc          3 of 3 items passed, 2440 s
         note: the deck ran on 113 of the die's 561 windows; --seed draws others
         note: 190234 markers lie in 17 rules that stock blocks break too, and are not judged

So each new cell lies in a window of one of the two draws that passed. The
new wires between them and to the pin were not all inside a window.

6. Not run
==========

The whole sign-off run with ``--record`` from a clean checkout and the
release run with ``--release`` were not made, so the checks were never run
together, the record check did not run, and the fault was planted from a
scratch copy of the configuration with ``release = false`` (the release
bars plant release faults only in a whole run).
