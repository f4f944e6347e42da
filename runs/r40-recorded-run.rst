================
r40-recorded-run
================

The whole sign-off run with ``--record`` on a clean checkout of 71b842f
(``signoff run signoff/sjc.toml -j 4 -D flow=build/flow --record``), on
the layout of ``r39-priced-links``. The checkout's ``make final`` found
every layout stage up to date and redid only the GDS and the picture; the
routed DEF is byte-equal to the one of ``r39-priced-links`` and to that of
a clean rebuild of d1146eb at eight threads (md5 034ede9d...). The pending
list held one row, the static IR drop on ``VSS``. The later commit dee5f23
changed a comment of the RTL without moving a line, and synthesis of it
gives a netlist byte-equal to the one of this layout.

1. Result
=========

The run ended ``SIGNOFF FAIL`` in 291 minutes at four jobs. 27 checks
passed, and six had nothing to judge (``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults``, ``record``). The ``ir`` check passed
both drops and failed on one item only: the pending list still named the
IR drop, which no longer failed. The block is not signed off by this run.
The row was removed from the pending list after the run; a whole run with
the empty list has not been made. Its 20 figures were written to
``runs/signoff.csv``.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 15950 s
           fail pending/*: nothing fails under the pending row sjc:ir: remove the row
           note: static, with ideal supplies: VDD at the 153 points of power.sources; VSS at the 153 points of power.sources
   SIGNOFF FAIL sjc (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the checks are listed in the following table.

==================  ===========================================================
Check               Figure
==================  ===========================================================
``slack``           75 of 75 items; worst setup +49.7 ps (SS, func, capture
                    and bist), worst hold +5.3 ps (FF)
``power``           263.8 mW at TT on the workload run
``ir``              ``VDD`` 1.94% (13.6 mV), worst at a row-end cell at
                    (230.9, 134.7) um; ``VSS`` 2.22% (15.5 mV), worst at a
                    supply pin of the 64-word delay line of lane 0 at
                    (127.6, 16.1) um; both within 2.4%
``drc``             3 of 3 items; no marker beyond the 15 rules that stock
                    blocks break too (188,796 such markers), on 113 of the
                    die's 561 windows
``lvs``             7 of 7 items
``coverage``        96.54% of lines, 93.56% of branches
``mutants``         29 of 30 (96.7%) and 20 of 20 control mutants caught;
                    mutant 26 survives
``equiv``, ``rtl``  6 of 6 and 7 of 7 items; 2,163 of 105,347 compare points
                    of the RTL comparison rest on random simulation
``bench``           17 of 17 items; sweep period 512 cycles, BIST 2,565
                    cycles
``gatesim``         24 of 24 items
``clocks``          35 of 35 items; clock skew 39.3 ps, latency 301.8 ps
                    (``clk``, SS)
==================  ===========================================================

Against ``r37-recorded-run`` on ``r32-hold-no-padding`` the drop fell from
2.36% to 1.94% on ``VDD`` and from 2.88% to 2.22% on ``VSS``, with the
power 1.2 mW lower.

2. Own checks
=============

On the same layout, the project's own checks passed: ``make check-routed``
(setup +5.58 ps at SS, hold +1.08 ps at FF, no router violation, no
failure), ``make targets`` (utilization 63.40%, aspect 1.996, SLVT
27.86%), ``make scan-wire`` (4.77%), ``make equiv-routed`` (2,298 compare
points), ``make views`` (13 of 13), ``make netsim`` (chains, shift, BIST,
reset check and capture) and ``make latency`` (50 cycles) in the build of
``r39-priced-links`` at d1146eb, and ``make netsim-timed`` (the timed runs
with the flow's SDF at SS and FF), ``make check-floorplan`` and
``make early`` (5 of 5 checks) at 71b842f.
