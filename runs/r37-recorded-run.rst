================
r37-recorded-run
================

The whole sign-off run with ``--record`` on a clean checkout of 69d8098
(``signoff run signoff/sjc.toml -j 4 -D flow=build/flow --record``), on
the layout of ``r32-hold-no-padding``, which the checkout rebuilt to the
same DEF. The pending list held one row, the static IR drop on ``VSS``.

1. Result
=========

The run ended ``SIGNOFF OPEN`` in 272 minutes at four jobs: 27 checks
passed, the ``ir`` check failed on ``VSS`` alone, which the pending list
names, and six had nothing to judge (``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults``, ``record``). The block is not signed off. Its 20
figures were written to ``runs/signoff.csv``.

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 12742 s
           fail drop/VSS: 2.8834 % (at most 2.4), 20.2 mV at _215379_ (120.96, 9.72)
   SIGNOFF OPEN sjc (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the checks are listed in the following table.

==================  ===========================================================
Check               Figure
==================  ===========================================================
``slack``           75 of 75 items; worst setup +56.4 ps (func, SS, from
                    ``m_axis_tready``), worst hold +5.5 ps (func, FF)
``power``           265.0 mW at TT on the workload run
``ir``              ``VDD`` 2.36% (16.5 mV) passes; ``VSS`` 2.88% (20.2 mV)
                    fails, at a cell in the channel between the 128-word and
                    64-word delay-line pairs
``drc``             3 of 3 items; no marker beyond the 16 rules that stock
                    blocks break too (189,900 such markers), on 113 of the
                    die's 561 windows
``lvs``             7 of 7 items
``coverage``        96.54% of lines, 93.56% of branches
``mutants``         28 of 30 (93.3%) and 20 of 20 control mutants caught
``equiv``, ``rtl``  6 of 6 and 7 of 7 items; 2,184 of 105,493 compare points
                    of the RTL comparison rest on random simulation
``bench``           17 of 17 items; sweep period 512 cycles, BIST 2,565
                    cycles
``gatesim``         24 of 24 items
==================  ===========================================================

The project's estimate on the same layout and power report reads 2.36% on
``VDD`` and 2.93% on ``VSS``, at the same cell.

2. Own checks
=============

On the same layout, built at eight threads from commit e1c4953 and
identical to the DEF of the run, the project's own checks at 69d8098 passed:
``make check-routed`` (setup +2.57 ps at SS, hold +1.05 ps at FF, no router
violation, no failure), ``make targets`` (utilization 63.40%, aspect 1.996,
SLVT 27.14%), ``make netsim`` and ``make netsim-timed`` (chains, shift,
BIST, reset check and capture, the timed runs with the flow's SDF at SS and
FF), ``make scan-wire`` (4.80%), ``make latency`` (50 cycles),
``make views`` (13 of 13) and ``make equiv-routed`` (2,298 compare points).
