==========
r14-head
==========

The committed flow from synthesis to global routing on commit 7fa5e13, the
RTL of 968d687 (timing fixes in the corrector, tracker and FFT) with the
40 ps synthesis margin of ``r13-synthesis-margin``, at eight threads.

1. Figures
==========

The stages are summarised in the following table. Timing is at SS in the
functional mode with the 5% derate and 21 ps of uncertainty; from the clock
tree on, clocks are propagated and hold is the worse of SS and FF.

=============  ========  =====  =======  =========  ========  =====  ========
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   Overflow
=============  ========  =====  =======  =========  ========  =====  ========
Synthesis      144,113   63.0%  n/a      n/a        n/a       n/r    n/a
Placement      151,879   70.0%  0.00     0.00       n/r       19.6%  n/a
Clock tree     162,954   73.0%  -121.1   -1.17      -0.95     22.2%  n/a
Global route   166,576   73.7%  -1.0     -0.001     +0.31     26.7%  0
=============  ========  =====  =======  =========  ========  =====  ========

Synthesis gave 33,993 registers and 1,289 inferred clock gates. The core is
318.17 x 159.30 um in a die of 322.49 x 163.62 um, and the 16 chains hold
2,124 to 2,125 flops each.

2. Clock tree
=============

After the tree the worst ends were FFT lane registers fed from the first
stage's multiply (``u_first_stage.g_lane[0].u_cmul.p_im`` to
``u_span_128.out_im``, -121.1 ps, 408 ps of logic plus skew), the stream
ready into the output clock gate's enable (-55.0 ps), and the BIST select
into the delay-line macros' data pins (-29.7 ps), where the macros are
clocked early. The hold repair at FF added 5,763 buffers.

3. Global routing
=================

Repair on the routed wires closed all but one end: the stream ready into the
enable of the output clock gate (``u_corrector.u_output.u_stream_gate.u_icg``),
at -1.0 ps, whose clock arrives 142.7 ps early. It added 606 buffers for setup
and 3,296 for hold. Usage was 17% of the tracks on M2 to M7 with no overflow,
and the tightest spot (84.4, 8.0) um, next to a south-row delay-line macro,
reached 118% of what detailed routing can fill.

4. Not checked
==============

Detailed routing, extracted parasitics, shift-mode hold and the scan and
placed netlists' equivalence were not run here.
