==========================
Mayenite-SJC layout runs
==========================

1. Runs
=======

The runs that decided something are listed in the following table, oldest
first. Each has a record of its own in this folder. Timing is taken at the
slow corner (SS, 0.63 V, 100 C) in the functional mode, with 5% derate,
21 ps of setup uncertainty, the scan flops and clock gates in, and the
layout tool's sign-off aim, which reads data paths 4% slower than the
tables. Up to placement the clocks are ideal, so hold is read on ideal
clocks at SS. Cells are the placed standard cells without taps, and the
area is the tool's design area with the macros.

======================  ==========  =======  =====  ======  =======  =======  ========  ===  ======  =======
Run                     Stage       Cells    Util   WNS ps  TNS ns   Hold ps  Overflow  DRC  Area    Commit
======================  ==========  =======  =====  ======  =======  =======  ========  ===  ======  =======
r01-baseline            place       173,052  69.9%  -179.8  -157.47  -11.1    n/a       n/a  37,143  fb59928
r01-trial-repair        place       173,379  70.2%  -44.1   -11.08   n/r      n/a       n/a  37,296  fb59928
r02-synthesis-effort    place       172,632  70.1%  -108.2  -72.21   n/r      n/a       n/a  37,121  fb59928
r04-clock-gates         synthesis   148,989  n/a    n/a     n/a      n/a      n/a       n/a  n/a     fb59928
r05-polarity            synthesis   148,989  n/a    n/a     n/a      n/a      n/a       n/a  n/a     fb59928
r06-new-rtl             place       149,882  70.2%  -112.5  -68.89   -9.3     n/a       n/a  34,787  31f4011
r07-no-clock-gates      place       165,709  70.3%  -89.7   -74.91   -9.1     n/a       n/a  35,875  31f4011
r08-close-reachable     place       150,767  70.3%  -100.3  -7.68    -9.6     n/a       n/a  34,926  31f4011
r09-high-effort         place       149,244  70.3%  -61.2   -4.17    -8.5     n/a       n/a  34,814  ee4052b
r09-cts-trial           cts         182,040  n/r    -181.5  -38.65   n/r      n/a       n/a  n/r     ee4052b
r10-clean-checkout      place       150,412  70.4%  -87.7   -27.30   -9.4     n/a       n/a  34,866  c7f0c9b
r11-clock-tree          cts         179,779  77.0%  -189.1  -24.64   +0.08    n/a       n/a  38,189  c7f0c9b
r11-global-route        groute      182,406  77.6%  -141.6  -20.47   +0.10    0         n/a  38,413  c7f0c9b
r12-chains-by-cluster   groute      168,399  75.0%  -127.5  -25.81   +0.22    0         n/a  37,113  c7f0c9b
r13-no-margin           place       151,699  70.1%  -24.7   -0.14    n/r      n/a       n/a  35,067  60159e8
r13-synthesis-margin    place       152,146  70.4%  0.00    0.00     n/r      n/a       n/a  35,237  60159e8
r14-head                place       151,879  70.0%  0.00    0.00     n/r      n/a       n/a  35,466  7fa5e13
r14-head                cts         162,954  73.0%  -121.1  -1.17    -0.95    n/a       n/a  36,952  7fa5e13
r14-head                groute      166,576  73.7%  -1.0    -0.00    +0.31    0         n/a  37,291  7fa5e13
r15-detailed-route      droute      166,576  73.7%  n/r     n/r      n/r      n/a       146  37,291  7fa5e13
r15-detailed-route      droute      169,448  74.0%  0.00    0.00     +0.66    n/a       0    37,522  0fa6492
r16-lanes, L = 1        synthesis   134,057  n/a    n/a     n/a      n/a      n/a       n/a  28,239  96ba868
r16-lanes, L = 2        synthesis   155,309  n/a    n/a     n/a      n/a      n/a       n/a  32,180  96ba868
r17-port-buffers        place       149,942  70.0%  0.00    0.00     n/r      n/a       n/a  35,239  099ee29
r17-port-buffers        cts         163,279  73.1%  -79.8   -42.86   -0.37    n/a       n/a  36,829  099ee29
r17-port-buffers        groute      166,827  74.0%  -63.0   -1.09    0.00     0         n/a  37,250  099ee29
r17-port-buffers        droute      172,661  75.0%  -19.7   -0.05    +0.14    n/a       3    37,694  099ee29
r18-stream-enable       place       151,938  70%    0.00    0.00     n/r      n/a       n/a  n/r     15ce488
r18-stream-enable       cts         170,159  n/r    -71.4   -7.46    -12.10   n/a       n/a  n/r     15ce488
r18-stream-enable       groute      171,719  n/r    -50.6   -3.94    -0.07    0         n/a  n/r     15ce488
r18-stream-enable       droute      171,859  n/r    -12.1   -0.13    +0.04    n/a       0    n/r     15ce488
r19-control-pins        place       151,141  70%    0.00    0.00     n/r      n/a       n/a  35,457  bd62233
r19-control-pins        cts         162,725  74%    0.00    0.00     -2.67    n/a       n/a  37,245  bd62233
r19-control-pins        groute      164,858  74%    0.00    0.00     -0.03    0         n/a  37,330  bd62233
r19-control-pins        droute      168,238  74%    0.00    0.00     +0.12    n/a       0    37,622  bd62233
r20-falling-edge        place       151,998  70%    0.00    0.00     n/r      n/a       n/a  35,534  389a4fd
r20-falling-edge        cts         166,146  73%    0.00    0.00     -0.02    n/a       n/a  37,227  389a4fd
r20-falling-edge        groute      167,304  74%    0.00    0.00     0.00     0         n/a  37,272  389a4fd
r20-falling-edge        droute      170,677  74%    0.00    0.00     +0.15    n/a       0    37,558  389a4fd
r21-memory-gates        place       152,582  70%    0.00    0.00     -9.42    n/a       n/a  35,577  ab1bd92
r21-memory-gates        cts         166,852  74%    -55.0   -2.13    -0.52    n/a       n/a  37,488  ab1bd92
r21-memory-gates        groute      168,328  74%    -6.9    -0.07    -0.70    0         n/a  37,572  ab1bd92
r21-memory-gates        droute      171,670  75%    0.00    0.00     +0.16    n/a       0    37,846  ab1bd92
r22-window-read         place       153,214  70%    -2.2    -0.00    -9.48    n/a       n/a  35,622  51be496
r22-window-read         cts         170,217  74%    -9.0    -0.03    -12.88   n/a       n/a  37,689  51be496
r22-window-read         groute      172,732  75%    0.00    0.00     0.00     0         n/a  37,807  51be496
r22-window-read         droute      176,132  75%    0.00    0.00     +0.12    n/a       0    38,079  51be496
r23-recorded-run        sign-off    176,132  75.2%  0.00    0.00     +5.0     n/a       13   37,847  ddffed1
r24-m9-mesh             place       153,214  70%    -2.2    -0.00    -9.48    n/a       n/a  35,622  ae72ea5
r24-m9-mesh             cts         161,796  73%    -3.8    -0.00    -39.72   n/a       n/a  36,860  ae72ea5
r24-m9-mesh             groute      168,184  74%    0.00    0.00     0.00     0         n/a  37,364  ae72ea5
r24-m9-mesh             droute      171,782  74%    0.00    0.00     +0.15    n/a       0    37,656  ae72ea5
r25-tree-priced-order   place       153,214  70%    -2.2    -0.00    -9.48    n/a       n/a  35,622  cd40ad0
r25-tree-priced-order   cts         162,106  73%    -6.9    -0.01    -42.28   n/a       n/a  36,853  cd40ad0
r25-tree-priced-order   groute      170,848  74%    0.00    0.00     +0.02    0         n/a  37,582  cd40ad0
r25-tree-priced-order   droute      174,244  75%    0.00    0.00     +0.34    n/a       0    37,854  cd40ad0
r26-recorded-run        sign-off    174,244  74.7%  0.00    0.00     +6.4     n/a       0    37,622  7c80ccb
r27-release-run         sign-off    174,244  74.7%  0.00    0.00     +6.4     n/a       0    37,622  7bad6a4
r28-tdo-enable-eco      eco         174,252  74.7%  0.00    0.00     +0.34    n/a       0    37,623  f91f4b2
r29-eco-recorded-run    sign-off    174,252  74.7%  0.00    0.00     +6.4     n/a       0    37,623  6f6bad9
r30-fifty-micron-bumps  sign-off    n/r      n/r    n/r     n/r      n/r      n/r       n/r  n/r     227bbe3
r31-repairs             place       153,982  71%    0.00    0.00     -10.57   n/a       n/a  35,851  4425b29
r31-repairs             cts         164,104  74%    -51.7   -0.58    -5.79    n/a       n/a  37,232  4425b29
r31-repairs             groute      168,294  74%    -11.2   -0.06    +0.01    0         n/a  37,623  4425b29
r31-repairs             droute      174,366  75%    0.00    0.00     +1.05    n/a       0    38,097  4425b29
r32-hold-no-padding     groute      166,681  74%    -16.9   -0.10    -0.02    0         n/a  37,503  33514b9
r32-hold-no-padding     droute      167,246  74%    0.00    0.00     +1.05    n/a       0    37,559  33514b9
r33-m6-m7-straps        droute      172,171  75%    0.00    0.00     +1.83    n/a       0    38,236  e1c4953
r34-fine-m6-straps      droute      173,341  75%    0.00    0.00     +2.09    n/a       0    37,979  e1c4953
r35-d128-west           droute      171,678  75%    0.00    0.00     +0.99    n/a       0    37,851  e1c4953
r36-long-hold-buffer    droute      173,020  76%    0.00    0.00     +1.40    n/a       0    38,290  e1c4953
r37-recorded-run        sign-off    167,246  74.2%  0.00    0.00     +5.5     n/a       0    37,329  69d8098
r38-delay-line-straps   groute      172,945  75%    -28.5   -0.24    +0.30    0         n/a  38,153  1a7bbef
r38-delay-line-straps   droute      173,230  75%    0.00    0.00     +1.03    n/a       0    38,192  1a7bbef
r39-priced-links        groute      167,751  74%    -26.0   -0.28    -5.67    0         n/a  37,599  d1146eb
r39-priced-links        droute      168,665  74%    0.00    0.00     +1.08    n/a       0    37,669  d1146eb
r40-recorded-run        sign-off    168,665  74.4%  0.00    0.00     +5.3     n/a       0    37,439  71b842f
r41-recorded-run        sign-off    168,665  74.4%  0.00    0.00     +5.3     n/a       0    37,439  565585e
======================  ==========  =======  =====  ======  =======  =======  ========  ===  ======  =======

The synthesis runs give the synthesized cell count in place of the placed
one. n/r marks a figure that the run did not report. From the clock tree on,
clocks are propagated and hold is the worst of the slow and fast corners.
After detailed routing, timing is on extracted parasitics and DRC counts
the router's violations. A sign-off row is a whole sign-off run: timing is the
worst of every mode at SS and FF on its own extraction, and DRC counts the
deck's markers in the rules that it judges. An eco row is a scripted change
of a routed layout, read as a detailed-routing row on its extraction. The
commit of a trial of the supply grid (r33 to r36) is the one it started
from; its change was not committed and is given in its record.

2. Equivalence
==============

The synthesized netlist of ``r09-high-effort`` (139,189 cells, 1,289
inferred clock gates, no scan yet) was proved equal to the RTL by
equivalence checking in 46 s, with registers free, the three clocks
listed, pulse checks off and the synthesis hints. Scan netlists and the
placed netlist were not checked.
