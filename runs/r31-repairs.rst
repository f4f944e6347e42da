===========
r31-repairs
===========

The flow from synthesis to the GDS at commit 4425b29: the RTL with the three
repairs (no phase of a zero-weight bin in the fit, the pair store indexed by
bin mod 32, the ``clk`` reset seen by the ``aclk`` side only through its
synchronizer), the 50 um bump array and the delay-line pairs centred
between bumps, at eight threads.

1. Figures
==========

The stages are summarised in the following table, at SS in the functional
mode, with hold the worst of SS and FF from the clock tree on.

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Placement      153,982   71%    0.00     0.00       -10.57    22.6%  n/a
Clock tree     164,104   74%    -51.68   -0.58      -5.79     24.8%  n/a
Global route   168,294   74%    -11.15   -0.06      +0.01     26.9%  n/a
Detail route   174,366   75%    0.00     0.00       +1.05     26.0%  0
=============  ========  =====  =======  =========  ========  =====  ====

Global routing ended with no overflow. Synthesis gave 145,012 cells and
34,428 registers.

2. Scan wire
============

Continuous integration failed on this layout at the scan-wire step:

.. code-block:: text

   scan chain wire            46,599 um
   all signal wire           868,724 um
   scan share                   5.36 %  (limit 5.00 %)

The chains carried 8,817 hold cells, against 6,537 in
``r25-tree-priced-order``. The links were read on the routed database,
each with the hold slack at its scan input, the hold cells on it and the
clock latency that launch and capture do not share.

=================================  ======  =============================
Links                              Count   Median hold slack at the end
=================================  ======  =============================
No hold cell                       27,371  10.8 ps
One hold cell                      5,505   15.3 ps
Two hold cells                     1,266   17.4 ps
=================================  ======  =============================

Links with one hold cell ended 4.5 ps above those with none, and the first
percentile of their slack was 8.4 ps, so most of them met hold without the
cell. Of the 8,817 cells, 3,592 were placed with the clock tree, 1,330 after
global routing and 3,895 in the repair on extracted wires after detailed
routing. The log of that repair counts 15 ends that missed hold and 2,988
hold cells inserted in its first round, and one end and 2,855 cells in a
later round.

The hold repair pads ends that meet hold narrowly unless it is told not to,
so about 2,900 cells a round went to ends that already met hold. The fix is
in ``r32-hold-no-padding``.

3. Not run
==========

The sign-off ``ir`` check of this layout was started and stopped when the
next layout replaced it, so the effect of the delay-line move was measured
only on ``r32-hold-no-padding``.
