====================
r21-memory-gates
====================

The flow from synthesis to the GDS on the RTL with a clock gate on every
memory clock pin and the bounded table accesses (51be496 without the window
read fix), with the grid, bump model and floorplan of ab1bd92, at eight
threads. It was made to decide whether the static IR drop of r20 (VDD
14.06%, VSS 8.97% against 2.4%) is met, and only the sign-off checks
``power`` and ``ir`` were run on it.

1. Cause
========

The r20 power report, summed by unit and cell class (*Mayenite-SJC Power
Grid*, section Where the power goes), showed that the memories carried
156.8 of the 289.5 mW, because the check charges the Liberty energy of a
memory clock pin on every edge and every pin toggled in every cycle. The
estimate showed that no grid from M7 up could hold the register files under
the limit, because each drew its current through one M5 strap of each
supply.

2. Changes
==========

- RTL: each macro clock pin behind the clock-gate wrapper, enabled by that
  port's enable (28 gates).
- Grid: M5 and M6 straps over every memory (0.312 um at 1.44 um over the
  register files), M7 at 5.4 um, M8 2.0 um at 6 um, M9 16 um.
- Bumps: each pad modelled as 15 to 25 points over its square.
- Floorplan: the references under the easternmost VDD bump column, the
  outline of RTL freeze taken as given.

3. Figures
==========

The stages are summarised in the following table, at SS in the functional
mode.

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Synthesis      143,897   63.0%  n/a      n/a        n/a       n/r    n/a
Placement      152,582   70%    0.00     0.00       -9.42     23.5%  n/a
Clock tree     166,852   74%    -54.98   -2.13      -0.52     28.0%  n/a
Global route   168,328   74%    -6.90    -0.07      -0.70     28.0%  n/a
Detail route   171,670   75%    0.00     0.00       +0.16     27.5%  0
=============  ========  =====  =======  =========  ========  =====  ====

The first detailed route left four M5 spacing markers between the wider
register-file straps and the router's keep-outs at the macro pins, which
kept 0.048 um where the kit's table asks 0.072 um for wide wires. With the
keep-outs widened the route was clean. Global routing ended with no
overflow. The flow's routed check (``make check-routed``) read setup
+5.75 ps at SS and hold +0.16 ps at FF, with no failure.

The sign-off checks gave the following lines.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1680 s
         total: 263.6 mW on the run test=workload, mode func, corner TT
   FAIL  ir           2 of 4 items passed, 2047 s
         drop/VDD: 1.3504 % (at most 2.4), 9.45 mV at clkbuf_0__035266_ (124.416, 27.81)
         drop/VSS: 1.2381 % (at most 2.4), 8.67 mV at clkbuf_leaf_228__035253_ (232.632, 14.58)
         fail pending/drop/VDD: nothing fails under the pending row sjc:ir:drop/VDD: remove the row

The check failed only on its pending rows, which were then removed.

=================  ==============  ==============
Figure             r20             r21
=================  ==============  ==============
Power              289.5 mW        263.6 mW
Memories           156.8 mW        131.5 mW
VDD drop           14.06%          1.35%
VSS drop           8.97%           1.24%
Worst point        ``u_ref_1``     delay-line channels
=================  ==============  ==============

4. Not checked
==============

No other sign-off check ran on this layout. Its setup margin in the flow was
smaller than r20's (SLVT at the 28% cap at the clock tree and global route),
and the window read fix that followed changes the RTL, so the layout that is
signed off is the one that the release run builds.
