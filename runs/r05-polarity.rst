==============
r05-polarity
==============

What the rule that registers keep their polarity costs, counted on the
gated synthesis of ``r04-clock-gates`` (fb59928). Only counts were taken.

1. Figures
==========

Each line drops one more of the register rules, as the following table
shows.

=====================================  ========  =========  ==========
Synthesis                              Cells     Registers  Inverters
=====================================  ========  =========  ==========
polarity kept, registers kept          148,989   33,383     26,322
polarity free, registers kept          148,989   33,383     26,322
polarity free, no keep list            144,608   32,370     25,720
polarity free, registers free          142,832   32,342     23,419
=====================================  ========  =========  ==========

2. Diagnosis
============

Under the register policy that keeps every register, synthesis stores the
RTL's value whether or not the polarity rule is given, so dropping the rule
alone saves nothing. The 5,400 to 6,200 cells of the last two lines come
from merged registers and free polarity together, which the sign-off RTL
comparison cannot follow. Most of the 26,000 inverters stay in any case,
because the scan flops only have QN.

3. Decision
===========

The rule stays. Equivalence of a netlist without it was not run, since it
saves no cell.
