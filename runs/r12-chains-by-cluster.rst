=======================
r12-chains-by-cluster
=======================

The clock tree and global routing stages of ``r11-clock-tree``, on the same
placement, with the chains stitched again behind the tree: each chain keeps
its flops and clock segments, and takes the flops of a segment leaf cluster
by leaf cluster of the tree, a synchronizer's two stages together.

1. Hold
=======

The 26 chain segments were stitched again by 3,578 clusters (one segment,
whose end a repair had buffered, kept its order):

.. code-block:: text

   r11  Found 8354 endpoints with hold violations.  Inserted 24545 hold buffers.
   r12  Found 3294 endpoints with hold violations.  Inserted 11734 hold buffers.

Links inside a cluster see no skew. The links between clusters, and the
data inputs and macro inputs, still need hold cells.

2. Setup
========

Behind the tree and on global routes the worst ends were:

.. code-block:: text

   m_axis_tready -> u_corrector.u_output.u_skid_gate.u_icg/ENA     -127.5
   m_axis_tready -> u_corrector.u_output.u_stream_gate.u_icg/ENA   -118.5
   s_axis_tuser[0] -> u_capture.port_user[0]                        -110.1
   s_axis_tdata[58] -> u_capture.port_data[58]                      -106.7
   u_tracker.u_cordic.y[167] -> u_tracker.u_cordic.y[191]           -105.6
   u_mbist.bist_active -> u_sin_0.g_macro.u_macro/addr_in[4]         -82.1

The input port registers of capture got hold cells at the fast corner,
which cost them setup: they lie later on the tree than the mean arrival
from which the port budgets count. The macros, clocked about 150 ps early,
leave their inputs that much less time, which the BIST select's fan-out
into the sine tables does not fit.

3. Figures
==========

The runs compare as follows.

=====================  ========  =====  =======  =======  =======  =====
Run and stage          Cells     Util   WNS ps   TNS ns   Hold ps  SLVT
=====================  ========  =====  =======  =======  =======  =====
r11 clock tree         179,779   77%    -189.1   -24.64   +0.08    27.9%
r12 clock tree         165,886   75%    -201.8   -45.17   +0.07    26.8%
r11 global route       182,406   77.6%  -141.6   -20.47   +0.10    27.5%
r12 global route       168,399   75.0%  -127.5   -25.81   +0.22    28.0%
=====================  ========  =====  =======  =======  =======  =====

Global routing on M2 to M7 ended without overflow in both runs. In r12 the
repairs on global routes pushed SLVT over the cap, and 9,270 cells with
25 ps of slack or more were swapped back to LVT.

4. Open
=======

The port registers should be held to the mean arrival by the tree, and the
macros' lead over the registers cut to what their hold needs. Clusters
could be ordered by latency within a segment to spare more hold cells.
