============================
Mayenite-SJC Target Checks
============================

.. sectnum::
   :suffix: .

The sign-off command times ``sjc`` and checks its layout and decks, but some
targets of the *Mayenite-SJC Specification* are outside it. Two make targets
of the flow cover them. ``make targets`` holds the final routed layout to
those targets and reports the clock trees, and ``make check-routed`` is the
gate of continuous integration on the detailed-routing stage. Both read the
layout as DEF in OpenROAD, one session for each mode and corner, and judge
what the sessions report in Python (``flow/check_targets.py`` and
``flow/check_routed.py``). A check that can't run fails: a missing input, a
failed or timed-out session and a report line that can't be read each end
the run with exit code 1.

Own target checks
=================

The targets that ``make targets`` applies are listed in the following table.
The locked limits of the sign-off configuration hold none of them, so they
are taken from the sections of the specification named there, and the
clock-slew limit from each mode's SDC.

.. list-table::
   :header-rows: 1
   :widths: 16 42 24 18

   * - Key
     - Figure
     - Limit
     - Source
   * - ``utilization``
     - Synthesized cell area and macro area over the core area
     - 63%, within 1 point
     - Outline
   * - ``aspect_ratio``
     - Core width over core height
     - 2.0, within 0.02, wider than high
     - Outline
   * - ``slvt_share``
     - SLVT cells among logic cells
     - at most 28%
     - Threshold voltage
   * - ``clock_slew``
     - Slew at every pin of the clock trees, in every mode at both corners
     - ``set_max_transition -clock_path``
     - SDC of the mode

Logic cells are all standard cells except fill, decap and tap cells. Clock
buffers, clock gates, hold and port buffers, scan multiplexers, lockup
latches and tie cells are counted, and macros are not. This is the count
that the flow holds to the cap during repair. The threshold flavour is read
from the cell name (``_SL``, ``_L`` or ``_R``).

The utilization target applies at RTL freeze to the synthesized design, from
which the outline is sized. It is computed from the cell and macro areas of
the floorplan plan over the core of the layout, and the plan's core must
equal the layout's. The routed utilization is reported without a limit, for
logic cells, for logic cells and macros, and for all cells with fill, decap
and taps.

Clock latency and skew have no limit and are reported for ``clk``, ``aclk``
and ``tck`` in every mode at both corners. The latency of a clock pin is
taken from the port edge that clocks it, midway between its early and late
arrival, so that the 5% derates of the SDC cancel. Register and macro clock
pins are reported apart, and clock gates are not counted as sinks. Skew is
the largest latency less the smallest. No SDC of the project limits
clock-path slew, so the worst clock-tree slew is reported without a limit
until one does. Where an SDC sets such a limit, each pin is held to the
limit of its clock, and the figure fails on any pin above it.

Each run writes ``targets.tsv`` in ``build/flow/targets``, one row for each
figure, with its mode, corner, value, unit, limit and status (pass, fail,
pending or info). The netlist of the routed stage must hold the same cells as
the DEF, master by master, or the run fails.

Routed-stage gate
=================

``make check-routed`` reads the outputs of the detailed-routing stage in
``build/flow/8_detail`` and the floorplan plan. It fails on each item in the
following table and prints one line for each failure.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Item
     - Read from
     - Fails on
   * - Unconstrained endpoints and ports
     - ``check_setup`` in each mode, slow corner
     - an endpoint or port with no constraint. One that only a
       ``set_max_delay`` bounds, or whose every path a case value stops, is
       accepted and counted.
   * - Constraints that match nothing
     - messages while each mode's SDC is read
     - any warning or error
   * - Macros
     - DEF, floorplan plan
     - a macro that is missing or not planned, not fixed, off its planned
       origin or orientation, off the site and row grid, outside the core or
       overlapping another
   * - Supplies
     - DEF
     - a power pin not on ``VDD`` or a ground pin not on ``VSS``, and a
       supply net without special wires or a port
   * - Unrouted nets
     - DEF
     - a signal net of two or more pins without wires
   * - Router log
     - ``detail.log``
     - an error, or detailed routing that did not complete
   * - Router markers
     - ``drc_final.rpt``
     - each marker, unless ``router_drc`` is pending
   * - Routed slack
     - ``setup_slow.rpt``, ``setup_fast.rpt``, ``hold_slow.rpt``,
       ``hold_fast.rpt``
     - a negative slack, unless ``routed_setup_slack`` or
       ``routed_hold_slack`` is pending

The routed slack is the flow's own, in the mode that the flow times (func).
Every mode at both corners is left to sign-off. The SDC is read as sign-off
reads it, with the port delays referred to the mean clock arrival of the
built tree.

Open items
==========

A missed target stands in ``signoff/pending`` as a row whose key has no
colon, followed by its figure and cause, for example::

    routed_setup_slack  -19.71 ps at the stream clock gate enable (slow corner)

The keys are ``utilization``, ``aspect_ratio``, ``slvt_share`` and
``clock_slew`` for ``make targets``, and ``router_drc``,
``routed_setup_slack`` and ``routed_hold_slack`` for ``make check-routed``.
A listed failure is printed as pending and does not fail the run, and a row
under which nothing fails is noted so that it can be removed. Unconstrained
endpoints, SDC messages, macros, supplies and unrouted nets cannot be listed.
A row without a reason fails the run.

Sessions
========

Each session reads the technology, cell and macro LEF, the DEF, and the
libraries of one corner as the flow's setup reads them (SS for slow, FF for
fast). ``make targets`` also reads the SPEF of the routed stage and runs
eight sessions, ``make check-routed`` runs four at the slow corner without
parasitics. ``CHECK_JOBS`` sessions (4) run at a time, each on one thread.
The inputs are make variables (``TARGETS_DEF``, ``TARGETS_SPEF``,
``TARGETS_NETLIST``, ``TARGETS_PLAN``, ``ROUTED_DIR``, ``ROUTED_PLAN``,
``CHECK_SDC_DIR``, ``PENDING``), and neither target starts a layout stage.

The kit's clock gates lose their rising clock-to-output arc in the timer
wherever the condition of their first falling arc holds. With ``test_mode``
at 1 that condition holds at every gate, and in shift and capture 25,359 of
the 33,498 ``clk`` registers were reached by no rising clock edge, so their
checks were not timed. Each session therefore reads the sequential
libraries from copies without that condition, written to its own folder
under ``build/``. The flow itself times only func, where the arc stays.

``make targets`` reads each SDC without the tree's reference pins for the
port delays, which move no clock pin and take about three minutes a mode to
find on this layout.

Results on the final layout
===========================

Both targets were run on the layout of run ``r39-priced-links`` (flow
commit d1146eb), which the whole sign-off run takes as it stands.
``make targets`` passed. Its figures are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Limit
   * - Synthesized cells and macros over the core
     - 63.40%
     - 63%, within 1 point
   * - Core
     - 317.952 x 159.300 um, 1.996 to 1
     - 2.0 to 1, within 0.02
   * - SLVT share of the 168,665 logic cells
     - 27.86%
     - at most 28%
   * - LVT and RVT share
     - 72.09% and 0.05%
     -
   * - Routed logic cells, with macros, with fill, decap and taps
     - 55.3%, 73.9%, 91.3%
     -
   * - Worst clock-tree slew, SS and FF (any mode)
     - 73.9 ps and 55.5 ps, at a clock gate
     - not limited by the SDC

The clock latencies at SS in the functional mode are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - Clock and sinks
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``clk`` registers
     - 33,930
     - 285.1
     - 301.5
     - 326.9
     - 41.7
   * - ``clk`` macros
     - 20
     - 241.9
     - 252.2
     - 261.2
     - 19.2
   * - ``aclk`` registers
     - 405
     - 291.4
     - 293.5
     - 297.5
     - 6.1
   * - ``tck`` registers
     - 100
     - 93.6
     - 94.6
     - 95.9
     - 2.3

At FF the ``clk`` registers lie between 168.7 and 198.3 ps (skew 29.7 ps)
and the macros between 143.5 and 158.7 ps. ``make check-routed`` passed
with no failure: no router marker, setup +5.58 ps at SS and +164.44 ps at
FF, hold +4.67 ps at SS and +1.08 ps at FF, no unconstrained endpoint in
any mode, 20 macros against the plan, 587,406 supply pins and 179,951
routed signal nets.

Results on r20
==============

Both targets were run on the layout of run ``r20-falling-edge`` (flow commit
389a4fd), with two sessions at a time beside the sign-off command.
``make targets`` took 8 min 51 s and passed. Its figures are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Limit
   * - Synthesized cells and macros over the core
     - 62.99%
     - 63%, within 1 point
   * - Core
     - 317.952 x 159.300 um, 1.996 to 1
     - 2.0 to 1, within 0.02
   * - SLVT share of the 170,677 logic cells
     - 22.71%
     - at most 28%
   * - LVT and RVT share
     - 77.26% and 0.04%
     -
   * - Routed logic cells, with macros, with fill, decap and taps
     - 55.1%, 73.7%, 91.4%
     -
   * - Worst clock-tree slew, SS and FF (any mode)
     - 47.1 ps and 33.1 ps
     - not limited by the SDC

The clock latencies at SS, the same in all four modes, are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - Clock and sinks
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``clk`` registers
     - 33,496
     - 284.0
     - 298.7
     - 315.5
     - 31.5
   * - ``clk`` macros
     - 20
     - 227.9
     - 245.4
     - 254.9
     - 27.0
   * - ``aclk`` registers
     - 403
     - 307.2
     - 310.6
     - 313.0
     - 5.8
   * - ``tck`` registers
     - 99
     - 91.4
     - 92.5
     - 97.0
     - 5.6

At FF the ``clk`` registers lie between 168.1 and 192.0 ps (skew 23.9 ps)
and the macros between 140.2 and 156.3 ps. ``make check-routed`` took
3 min 15 s and passed with no failure: no router marker, setup +7.82 ps at
SS and +165.84 ps at FF, hold +11.49 ps at SS and +0.15 ps at FF, no
unconstrained endpoint in any mode, 20 macros against the plan, 596,582
supply pins on ``VDD`` or ``VSS`` and 181,971 routed signal nets.

Results on r17
==============

Both targets were run on the snapshot of run ``r17-port-buffers`` (commit
099ee29). ``make targets`` took 4 min 19 s and passed. Its targets are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Limit
   * - Synthesized cells and macros over the core
     - 63.00%
     - 63%, within 1 point
   * - Core
     - 317.034 x 159.030 um, 1.994 to 1
     - 2.0 to 1, within 0.02
   * - SLVT share (43,628 of 172,661 logic cells)
     - 25.27%
     - at most 28%
   * - LVT and RVT share
     - 74.70% and 0.04%
     -
   * - Routed logic cells, with macros, with fill, decap and taps
     - 55.6%, 74.3%, 91.3%
     -
   * - Worst clock-tree slew (``clockgate$_468/CLK``), SS and FF
     - 61.9 ps and 45.5 ps
     - not limited by the SDC

The clock latencies are listed in the following table. They are the same in
all four modes, because the modes change no clock path.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 12 12 12 12 12

   * - Clock
     - Corner
     - Sinks
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - registers
     - 33,498
     - 290.0
     - 305.6
     - 322.7
     - 32.7
   * - ``clk``
     - SS
     - macros
     - 20
     - 236.1
     - 247.1
     - 267.3
     - 31.1
   * - ``aclk``
     - SS
     - registers
     - 403
     - 311.2
     - 313.6
     - 316.7
     - 5.5
   * - ``tck``
     - SS
     - registers
     - 98
     - 90.3
     - 91.0
     - 91.5
     - 1.2
   * - ``clk``
     - FF
     - registers
     - 33,498
     - 169.2
     - 184.2
     - 197.7
     - 28.4
   * - ``clk``
     - FF
     - macros
     - 20
     - 144.1
     - 151.6
     - 160.2
     - 16.1
   * - ``aclk``
     - FF
     - registers
     - 403
     - 190.6
     - 192.2
     - 195.1
     - 4.5
   * - ``tck``
     - FF
     - registers
     - 98
     - 55.3
     - 57.0
     - 57.7
     - 2.4

The macro clock pins are reached about 58 ps before the registers at SS. The
earliest register is ``u_fft.u_index_out.valid`` and the latest
``u_capture.u_window.read_coefficients[97]``.

``make check-routed`` took 3 min 40 s and failed with four lines, on the
three router markers on M5 (two spacing, one short, each between a supply
strap and a macro pin-column keep-out) and on the setup slack of -19.71 ps at
the slow corner at ``u_corrector.u_output.u_stream_gate.u_icg/ENA``. Hold was
+15.98 ps at SS and +0.14 ps at FF. No endpoint was unconstrained in any mode,
and no SDC message was given. In func, capture and bist 51 ports and
endpoints are bounded by ``set_max_delay`` alone (the resets and the scan
ports), and in shift 366, with three resets stopped by ``test_mode``. The 20
macros match the plan, 595,872 supply pins are on ``VDD`` or ``VSS``, and
all 184,221 signal nets of two or more pins have wires. With ``router_drc``
and ``routed_setup_slack`` in a scratch copy of the pending list it passed
with four pending lines.

Failures seen
=============

Each check was seen to fail on scratch copies of the r17 inputs under
``build/``. The changes and what was reported are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Failure reported
   * - Plan cell area 25,000 um² instead of 22,334.4 um²
     - ``utilization``: 0.6828 against 0.63 within 0.01
   * - Every ``SDFHx1_ASAP7_75t_L`` in the DEF made SLVT, with
       ``slvt_share`` pending
     - ``slvt_share`` 41.83% pending, and the netlist and DEF differ in
       ``SDFHx1`` cells
   * - ``set_max_transition -clock_path 50`` on ``clk`` and ``aclk`` in func
     - ``clock_slew``: 484 pins over the limit, worst ``clockgate$_468/CLK``
       at 61.90 ps
   * - A DEF path that does not exist
     - missing input, exit code 1 before any session
   * - ``scan_in`` bound removed from the interface SDC
     - 16 ports and 16 first scan flops unconstrained in func, capture and bist
   * - ``set_case_analysis`` on a port that does not exist in func
     - ``port 'scan_enable' not found``
   * - Routing of one net removed
     - ``unrouted net _000001_ with 2 pins``
   * - A macro's ``VDD`` pin joined to ``VSS``
     - ``supply pin u_ref_0.g_macro.u_macro/VDD (POWER) on VSS``
   * - One macro moved 2 nm and turned, one moved onto it, one placed but not
       fixed, one moved past the core
     - orientation, origin, grid, overlap, fixed and core lines for each
   * - End of detailed routing removed from the log
     - ``detailed routing did not complete``
   * - A marker without its box, and a line that is no report line
     - a line for each that cannot be read
   * - A hold slack of -1.00 ps in the slow hold report
     - ``routed hold slack -1.00 ps at slow``

Not checked
===========

The routed slack is taken from the flow's func timing, so the other modes are
timed only by sign-off. The routed-stage gate finds nets without wires but
not opens within a wired net, which the sign-off routing check covers. Clock
skew is global, the largest latency less the smallest, and not the skew
between launching and capturing registers. The clock-gate libraries are
mended by one pattern, and a library whose gates are written otherwise ends
the session with an error rather than a silent change.
