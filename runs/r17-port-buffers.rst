====================
r17-port-buffers
====================

The whole flow from synthesis to the GDS on commit 099ee29, at twelve
threads: the RTL of d1318bc (stream sideband reset in the corrector) and a
buffer on every switching port in the placement stage, which sign-off's
electrical check asked for on the layout of ``r15-detailed-route`` (67 ports
met logic with no buffer).

1. Figures
==========

The stages are summarised in the following table, at SS in the functional
mode; from the clock tree on, hold is the worse of SS and FF, and the routed
figures are on extracted parasitics.

=============  ========  =====  =======  =========  ========  =====  ====
Stage          Cells     Util   WNS ps   TNS ns     Hold ps   SLVT   DRC
=============  ========  =====  =======  =========  ========  =====  ====
Synthesis      142,455   63.0%  n/a      n/a        n/a       n/r    n/a
Placement      149,942   70.0%  0.00     0.00       n/r       19.3%  n/a
Clock tree     163,279   73.1%  -79.8    -42.86     -0.37     16.5%  n/a
Global route   166,827   74.0%  -63.0    -1.09      0.00      26.2%  n/a
Detail route   172,661   75.0%  -19.7    -0.05      +0.14     25.3%  3
=============  ========  =====  =======  =========  ========  =====  ====

Buffer_ports added 141 input and 133 output buffers. The core is
317.03 x 159.03 um. Scan wire is 9.11% of the 880,221 um of routed signal
wire, against the limit of 5%.

2. Diagnosis
============

The worst end is again the stream ready into the enable of the output
register's clock gate (``u_corrector.u_output.u_stream_gate.u_icg/ENA``):
the gate sits near the root of the tree, so its clock arrives 146 ps before
the mean, and the ready input has 320 ps outside the block, 74 ps of
buffers and 42 ps of wire. The other ends (-10.5 ps and better) are tracker
and corrector multiplier stages of 510 to 560 ps of logic. The three router
violations are M5 spacing and a short between VDD or VSS straps and the M5
keep-out that the detail stage puts over the macros' pin columns, at two
macros whose columns now fall under a strap.

Compared with ``r15-detailed-route`` (WNS met, no violation), the same flow
on a netlist that differs in the port buffers and one clock gate's enable
ends 20 ps worse. The repair's outcome moves by that much between runs, so
the port buffers are not shown to be the cause.

3. Sign-off checks
==================

The sign-off command was run on this layout by groups, since a whole run at
this size may not fit the machine's memory. The results are given below.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   FAIL  structure    6 of 7 items passed
         fail unread_input: 4 unread inputs not listed under [[allow]]:
         s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
   PASS  grid         7 of 7 items passed
   PASS  macros       23 of 23 items passed
   PASS  routing      6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 113 of the die's 561 windows
         note: 68878 markers lie in 17 rules that stock blocks break too

The routing check, which runs the router's checker afresh, finds none of
the three markers, since the keep-outs are blockages and not metal. The
four unread inputs are the byte offset of the word-wide registers and are
now listed. A second run of the crossings check with the crossings listed
passed 10 of 10 items.

4. Next
=======

The clock gate of the stream register needs its clock at the mean arrival
(a tree exception, or no gate on that register), the keep-outs must leave
the straps out, and the chains need a shorter stitch order for the 5% scan
wire target.
