=================
r04-clock-gates
=================

Clock-gate inference in synthesis on the RTL of fb59928, with the LVT x1
gate, against the same synthesis without it (``r01-baseline``).

1. Figures
==========

The saving is given in the following table.

===================  ========  =========  ==========  =======
Synthesis            Cells     Registers  Area um2    Gates
===================  ========  =========  ==========  =======
no inferred gates    162,267   33,383     33,302.8    60
gates, any size      150,455   33,383     32,508.9    1,603
gates, 8 bits least  148,989   33,383     32,305.5    1,352
===================  ========  =========  ==========  =======

Gates count the 60 that the RTL instantiates. With eight bits at least,
1,292 gates hold 9,619 register bits and 13,278 cells (8.2%) go, because
each gated register loses its enable multiplexer.

2. Test enable
==============

Synthesis ties the test enable (SE) of an inferred gate low, which would
stop the shift clock of every register behind it. The scan swap now joins
the SE pin of every gate whose SE is tied low and that is not an RTL gate
(the RTL's gates are RVT cells) to ``test_mode``, and removes ties that
are left without a load. In ``r09-high-effort`` it joined 1,289 gates and
found no RTL gate tied low.

3. Equivalence
==============

The gated netlist of ``r09-high-effort`` was proved equal to the RTL with
the synthesis hints and ``clock_gates: as_enables`` (section 2 of the run
table).

4. Unchecked
============

A scan shift through the gated registers was not simulated, and the clock
tree behind 1,289 gates was built once only (``r09-cts-trial``).
