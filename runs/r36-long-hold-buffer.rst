====================
r36-long-hold-buffer
====================

The flow from synthesis to the GDS at commit e1c4953 with the grid of
``r33-m6-m7-straps`` and one more change, not committed: the LVT hold
buffer ``HB4xp67_ASAP7_75t_L`` taken off the cells that the flow may not
use (``flow/setup.tcl``), at eight threads. At the fast corner it gives
about 28.6 ps for the 11.0 ps of a ``BUFx2`` in 1.4 times the row space, so
a link that misses hold by much could take one cell in place of several,
and the scan wire of ``r33-m6-m7-straps`` would fall.

1. Result
=========

Hold repair used the cell 3,826 times, but placed as many hold cells as
before (12,829 against 12,630 in ``r33-m6-m7-straps``), and the scan wire
rose:

.. code-block:: text

   repeaters on links        8,641  (hold cells and buffers that drive a scan link)
   scan chain wire            44,180 um
   all signal wire           865,752 um
   scan share                   5.10 %  (limit 5.00 %)

The detailed route ended with no router violation, setup +9.40 ps at SS
and hold +1.40 ps at FF, 173,020 logic cells and an SLVT share of 28.0%.
The change was not taken further.
