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

The run had not ended when this record was written. The checks that had
ended are listed in the following excerpt of its log.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  grid         7 of 7 items passed, 1517 s
   PASS  equiv        6 of 6 items passed, 4572 s
   PASS  crossings    13 of 13 items passed, 5305 s
   PASS  coverage     3 of 3 items passed, 10231 s
   PASS  lvs          7 of 7 items passed, 12174 s
