# Mayenite-SJC

Mayenite-SJC is the sweep-jitter and phase stabilization unit of one detection
channel of a swept-source OCT receiver. It windows each sweep of 2,048 real
samples from the 5.6 GS/s digitizer, transforms it with a 1,024-point complex
FFT and a split stage in block floating point, finds the reference-arm mirror
in a programmed 32-bin window, measures its residual phase and depth slope
against a running reference kept for each sweep direction, and rotates all
1,024 bins to remove them. It is one flat ASAP7 block, `sjc`, clocked at
1.4 GHz, with 20 SRAM macros, an AXI4-Stream input and output, AXI4-Lite
registers, scan and a memory BIST reached through an IEEE 1149.1 TAP.

![Routed layout](doc/images/sjc_routed.png)

The picture shows the routed layout of run `r22-window-read` (commit
51be496 of the RTL, ab1bd92 of the flow), which a clean checkout of
ddffed1 rebuilds exactly: the window, sweep-buffer, spectrum and sine macros in
the north row, the FFT delay lines in the south row and the running
references east of centre, with the stream pins on the north edge and
AXI4-Lite on the west.

## Release 1.0

**The block is not signed off, and release 1.0 is not cut.** A whole
sign-off run with `--record` on a clean checkout of ddffed1 (run record
`r23-recorded-run`, layout identical to `r22-window-read`) ended SIGNOFF FAIL
on one check: the DRC rule M9.W.5, a maximum M9 width of 2.0 um, which every
16 um M9 strap of the new power grid breaks. Every other check of that run
passed, the static IR drop among them (VDD 1.23%, VSS 1.50% against 2.4%).
The project's own scan-wire check also misses its target (5.29% against
5%). Both items stand in `signoff/pending` with their causes. The flow at
the head of the repository draws M9 within the rule (run `r24-m9-mesh`),
and its layout waits for a whole run. A release run
(`make release`) compares its figures with the recorded run's, which are now
in `runs/signoff.csv`, and was not made.

## RTL freeze

The RTL was frozen at commit ff7b7d3. From there the synthesized netlist has
143,751 cells (33,993 registers), and the outline is a die of 322.272 x
163.620 um (0.0527 mm2) around a core of 317.952 x 159.300 um, at 63.0%
utilization of the synthesized cells and macros, 2:1, long side north. The
outline stays fixed, and the floorplan takes it as given. Three changes
followed, each with its reason in its commit (51be496): a clock gate on
every memory clock pin (the static IR-drop report), a bound on the wait of
a table access (review finding F3), and the window read word held after its
access (review finding G1). The synthesized netlist now has 144,068 cells
and 34,011 registers, at 63.1%.

## Targets and results

The targets of the specification are compared with the measured results in
the following table. Each figure names the run that made it (the run record
in `runs/`) and its commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup and hold, four modes, SS and FF | no negative slack | sign-off slack passes, 75 of 75 items; setup +59.9 ps, hold +5.0 ps | whole run `r23-recorded-run`, ddffed1 |
| Routed timing in the flow, func, SS and FF | WNS >= 0 | WNS 0.00 ps, TNS 0; OpenROAD reads setup +16.25 ps (SS), hold +0.12 ps (FF); 0 router violations | `r22-window-read`, df12db5 |
| Sweep period at L = 2 | at most 512 cycles | 512 cycles (`bench_sweep_cycles`) | sign-off bench check, df12db5 |
| Latency, last FFT bin to first corrected bin | at most 60 cycles | 50 cycles worst (window start 496), 48 elsewhere | `make latency`, df12db5 |
| Memory BIST, March C- on 20 macros, through the TAP | under 40,000 cycles, on the routed netlist | pass on all 20 macros, 2,565 BIST cycles, 4,734 `clk` cycles to the done read at `tdo` | `make netsim` on `r22-window-read` |
| SLVT share | at most 28% of cells | 26.3% of 176,132 logic cells | flow of `r22-window-read` |
| Utilization at RTL freeze | 63%, 2:1, long side north | 62.99% at freeze (r20), 63.1% now on the fixed outline; core 317.952 x 159.300 um (1.996 to 1) | floorplan check on `r22-window-read` |
| Scan chains | 16, within 8 flops | 16 chains of 2,125 and 2,126 flops, 6 lockup latches, every chain shifts on the routed netlist | `make netsim` on `r22-window-read` |
| Scan wiring | under 5% of routed signal wire | **missed**: 5.29% (45,040 of 851,781 um); listed in `signoff/pending` | `make scan-wire` on `r22-window-read` |
| Lockup latch at each clk and aclk step | every step | 6 lockup latches, one at each step between trees and before the falling-edge `tdo` flop | chain trace of `make netsim` on `r22-window-read` |
| Static IR drop | 2.4% per rail at the workload's power (3% at 1.25 times) | VDD 1.23% (8.63 mV), VSS 1.50% (10.5 mV) at 265.1 mW | whole run `r23-recorded-run`, ddffed1 |
| LVS | clean | 7 of 7 items pass (metal traced to the cells' pins; the macros are black boxes) | whole run `r23-recorded-run`, ddffed1 |
| DRC | no class of error beyond a stock block's | **fails** M9.W.5 (M9 wider than 2.0 um) at the 16 um supply straps; listed in `signoff/pending` | whole run `r23-recorded-run`, ddffed1 |
| Placed instances | about 80,000 | 153,214 placed, 176,132 routed logic cells; 144,068 synthesized (34,011 registers) | `r22-window-read` |
| Coverage | 90% of lines and branches | 95.09% lines, 90.54% branches, no exclusion | sign-off coverage check in the continuous integration dry run of 339af14 |
| Mutants | 85% and 70% caught | 28 of 30 (93.3%) and 20 of 20; survivors 26 and 27 (see the *Mayenite-SJC Verification* document) | sign-off mutant check in the continuous integration dry run of 339af14 |
| Equivalence of the final netlist | proved | routed netlist equal to the RTL (scan_en and test_mode at 0), 2,297 compare points | `make equiv-routed` on `r22-window-read` |

## Status

Closed:

- Specification, interface, design review (with the findings of the review
  of the frozen design and of the change after freeze), integration notes,
  test access, verification plan, power grid and target checks in `doc/`;
  bit-exact reference model in `model/`.
- RTL of every unit at full size, L = 2, with all 20 macros; the memory
  clocks gated by their ports' enables; table accesses bounded.
- Self-checking top-level testbench (twelve runs), unit testbenches, the
  four-state reset check with `tck` stopped, the top-level latency run, and
  a proof that mutant 26 is unobservable at its stage's output.
- Constraints for func, shift, capture and bist.
- Flow from synthesis to the GDS under make, each stage saving a database,
  with the grid designed from the IR-drop map: M5 and M6 over every memory,
  M7 to M9 sized for the bump plan, references under a bump column.
- Static IR drop: met with 0.9 points of margin on both supplies (whole
  run `r23-recorded-run`).
- Project faults for the own checks (seven, release only), seen caught.
- Hand-off views (`make views`): GDS, LEF, Liberty at SS and FF, netlist,
  SPEF, SDC by mode, the chain description and the Test Access document.
- Continuous integration through detailed routing, with the routed-stage
  gate and the equivalence check of the routed netlist.

Open:

- DRC rule M9.W.5: the 16 um M9 supply straps of the whole run's layout
  break the deck's maximum M9 width of 2.0 um, which the technology LEF does
  not state. The flow now draws M9 as 2.0 um straps at 6.0 um per supply
  (run `r24-m9-mesh`: no router violation, WNS 0, hold +0.15 ps, IR
  estimate 1.28% and 1.63%), but no whole run has judged that layout, so
  the item stays in `signoff/pending`.
- Scan wiring 5.29% against 5% (`signoff/pending`). The hold cells on
  scan inputs between distant subtrees of the `clk` tree rose with its skew
  (31.5 to 38.2 ps) after the memory clock gates; orderings priced for the
  tree did not bring the share under 5%.
- Release 1.0, after a recorded whole run that passes.

Weaknesses that stay, each described where named:

- Size: 144,068 synthesized cells and 176,132 routed logic cells against
  the planned 80,000 instances (*Mayenite-SJC Specification*, section
  Measured size). A whole sign-off run takes about three hours.
- The flow's own timing margin at the slow corner is small (+16.25 ps setup
  read by OpenROAD on r22), and the SLVT share reaches the 28% cap during
  repair at the clock tree.
- The memories have typical-only timing views, so the figures near them are
  estimates; the memories are empty cells in the GDS, and their power in the
  IR check is the Liberty clock energy plus the limits' array power.
- The delay lines and sine tables are clocked in every cycle of the
  workload, and the worst IR-drop points lie between the delay lines.
- Under back-to-back sweeps every sine-table access is refused with SLVERR;
  software must load the tables while the input pauses.
- The netlist simulations run at zero delay unless stated; the equivalence
  proof of the routed netlist holds `scan_en` and `test_mode` at 0.
- Mutant survivors 26 (proved unobservable at its stage, argued at the
  ports) and 27 (seen only with an `aresetn` pulse shorter than one `aclk`
  period) stay.
- The TAP has no boundary-scan register and `tdo` no output enable, and the
  IDCODE manufacturer field is left at 0 for the chip team.

## Use

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the model checks, a check that the committed test cases match the
model, the four-state reset check, the unit testbenches, the one-lane run,
the top-level latency run, the flow to placement with the equivalence check
of the synthesized netlist, the floorplan and scan target check and the
early sign-off checks, then the flow to detailed routing, the routed-stage
gate against `signoff/pending`, the equivalence check of the routed netlist
and the scan shift, BIST and reset simulations of the routed netlist. A
dry run from a fresh clone of 339af14 with an empty `HOME` passed all 15 steps
in about an hour, beside a whole sign-off run on the same machine.

`make signoff` builds every stage from a clean checkout to the GDS, runs the
whole sign-off command with three jobs, and then the project's own checks
of the final layout and netlist: `make targets` (utilization, Vt mix, clock
latency, skew and slew), `make netsim`, `make scan-wire`, `make latency` and
`make views`. `make record` does the same and writes the run's figures to
`runs/signoff.csv`. `make release` applies the sign-off's release bars,
which plant the project's faults in a copy, need an empty `signoff/pending`
and compare the figures with `runs/signoff.csv`, so a changed layout needs a
recorded run before its release run.
`make views` writes the hand-off views (GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC by mode and the chain description) to `build/flow/views`.
`make ir-estimate` runs the project's own static IR-drop estimate, and
`flow/power_table.py` and `flow/size_table.py` sum power and cells by unit
and cell class.

Other targets: `make model`, `make unit`, `make bench`, `make lanes`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make detail`, `make final` (fill, GDS and picture), `make equiv`,
`make equiv-routed`, `make check-routed`, `make check-floorplan`,
`make bumps`, `make picture`. Results go to `build/`, which a fresh checkout
does not have. `FLOW_DIR` names another flow folder, and the sign-off
configuration takes the same folder with `-D flow=FOLDER`.

## Tools

The project needs the machine's `signoff` command (the sign-off), the team's
synthesis, layout, simulation and equivalence tools (versions and the step each
runs in the Tools document of `tools/`), Verilator, OpenROAD (pictures), KLayout, Python 3
with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` simulation models of the macros |
| `model/` | bit-exact reference model in Python |
| `tb/` | top-level testbench |
| `tests/` | unit testbenches, the one-lane run, netlist simulations, the latency run, generated test cases |
| `constraints/` | SDC by mode |
| `flow/` | layout stages and their scripts |
| `tools/` | tool-specific scripts and the make include |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes, verification plan, target checks, power grid |
| `runs/` | table and records of the layout runs |
