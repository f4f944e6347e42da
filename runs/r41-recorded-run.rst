================
r41-recorded-run
================

The whole sign-off run with ``--record`` on a clean checkout of 565585e
(``signoff run signoff/sjc.toml -j 4 -D flow=build/flow --record``), on
the layout of ``r39-priced-links``, with the pending list empty. The
checkout's ``make final`` (51 s) synthesized the RTL again, since a
comment of it had changed, got a netlist byte-equal to the layout's (md5
af48ebc1...), found every later layout stage up to date and redid only the
GDS and the picture; the routed DEF is byte-equal to that of
``r39-priced-links`` (md5 034ede9d...).

1. Result
=========

The run ended ``SIGNOFF FAIL`` in 321 minutes at four jobs. 27 checks
passed, six had nothing to judge (``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults``, ``record``), and the ``rtl`` check failed one item,
``registers``. The block is not signed off by this run. Every figure of the
other checks equals that of ``r40-recorded-run``, and ``runs/signoff.csv``
was left unchanged by the record.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 16244 s
           fail registers: 216 of 34009 registers' next states differ from the RTL: u_corrector.u_split.first_product[0][0], ... and 211 more
           note: 448 registers of the RTL have no partner: u_corrector.u_split.second_part[0][73], ... and 443 more
           note: 456 registers of the final netlist have no partner: clockgate$_1120, clockgate$_517, scan_lockup_0_1870, ... and 451 more
   PASS  ir           2 of 2 items passed, 16600 s
   SIGNOFF FAIL sjc (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. The failed item
==================

The 216 registers are ``first_product``, ``second_total`` and
``third_total`` of both lanes of the corrector's split stage, and each is
fed by the stage's part registers (``first_part``, ``second_part``). The
check paired none of the part registers with the netlist's: it named the
RTL's ``second_part[0][73]`` (the three 25-bit parts of a lane as one
word) where the netlist has ``second_part[0][2][23]``, and every difference
it reports comes through them. Its folder shows that in this run it read
the RTL twice, the second time with an optimising reading that the
partial runs below did not use.

The same check was then run alone on the same files, with nothing else
sharing the machine but a second copy of itself:

- ``signoff run signoff/sjc.toml --only lock,rtl -j 4`` on this checkout
  (565585e) and its build: ``rtl`` 7 of 7 items, 14 minutes, with 2,163 of
  105,347 compare points resting on random simulation, as in
  ``r40-recorded-run``;
- the same on the checkout of ``r40-recorded-run`` (71b842f), whose RTL
  differs only in a comment: 7 of 7 items, 14 minutes.

The split stage's RTL and the netlist are unchanged since
``r40-recorded-run``, whose ``rtl`` check passed 7 of 7 items. The verdict
of the check on these files therefore depends on the run it is part of,
not on the design; this is a fault of the sign-off command, and the item
is listed in ``signoff/pending`` with a reason that says so. The routed
netlist's own equivalence check against the RTL (``make equiv-routed``,
2,298 compare points, passed on this layout in ``r39-priced-links``)
stands in for it. No cause inside the design was found, and no change was
made to work round it.

3. Figures
==========

==================  ===========================================================
Check               Figure
==================  ===========================================================
``slack``           75 of 75 items; worst setup +49.7 ps (SS), worst hold
                    +5.3 ps (FF)
``power``           263.8 mW at TT on the workload run
``ir``              ``VDD`` 1.94% (13.6 mV) at a row-end cell at (230.9,
                    134.7) um; ``VSS`` 2.22% (15.5 mV) at a supply pin of the
                    64-word delay line of lane 0 at (127.6, 16.1) um; limit
                    2.4%
``drc``             3 of 3 items; no marker beyond the 15 rules that stock
                    blocks break too (188,796 such markers)
``lvs``             7 of 7 items
``coverage``        96.54% of lines, 93.56% of branches
``mutants``         29 of 30 (96.7%) and 20 of 20; mutant 26 survives
``equiv``           6 of 6 items
``rtl``             5 of 6 items; ``registers`` failed as above
``bench``           17 of 17 items; sweep period 512 cycles, BIST 2,565
                    cycles
``gatesim``         24 of 24 items
``clocks``          35 of 35 items; clock skew 39.3 ps, latency 301.8 ps
==================  ===========================================================

The run took 321 minutes against 291 for ``r40-recorded-run``; its last
23 minutes shared the machine with the two partial runs above.
