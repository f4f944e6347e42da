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

The picture shows the routed layout of run `r20-falling-edge` (flow commit
389a4fd): the window, sweep-buffer, spectrum and sine macros in the north
row, the FFT delay lines in the south row and the running references on the
east side, with the stream pins on the north edge and AXI4-Lite on the west.

The block is **not signed off**. The whole sign-off run on the layout of
`r20-falling-edge` ended SIGNOFF FAIL with 27 checks passed and one failed:
the static IR drop (VDD 14.06% and VSS 8.97% against 2.4%, at the
workload's 289 mW), which now stands in `signoff/pending`, so the block is
open on that one item. Its figures are in `runs/signoff.csv`. The run record
`runs/r20-falling-edge.rst` has the report's lines.

## RTL freeze

The RTL is frozen at commit ff7b7d3. From there the synthesized netlist has
143,751 cells (33,993 registers, 31,677.5 um2 with the macros), and the
outline is a die of 322.272 x 163.620 um (0.0527 mm2) around a core of
317.952 x 159.300 um, at 63.0% utilization of the synthesized cells and
macros, 2:1, long side north. An RTL change after freeze needs a reason from
a report, a review finding or a failing test, written in its commit.

## Targets and results

The targets of the specification are compared with the measured results in
the following table. Each figure names the run that made it (the run record
in `runs/`) and its commit. The layout figures are those of
`r20-falling-edge` (RTL ff7b7d3, flow 389a4fd).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup and hold, four modes, SS and FF | no negative slack | sign-off slack passes, 75 of 75 items (setup, hold, recovery, removal, gating, pulse width) | whole sign-off run on `r20-falling-edge`, 389a4fd |
| Routed timing in the flow, func, SS and FF | WNS >= 0 | WNS 0.00 ps, TNS 0; OpenROAD reads setup +7.82 ps (SS), hold +0.15 ps (FF); 0 router violations | `r20-falling-edge`, 389a4fd |
| Sweep period at L = 2 | at most 512 cycles | 512 cycles (`bench_sweep_cycles`) | sign-off bench check, ff7b7d3 |
| Latency, last FFT bin to first corrected bin | at most 60 cycles | 50 cycles worst (window start 496), 48 elsewhere | top-level latency run (`make latency`), ff7b7d3 |
| Memory BIST, March C- on 20 macros, through the TAP | under 40,000 cycles, on the routed netlist | pass on all 20 macros, 2,565 BIST cycles, 4,734 `clk` cycles to the done read at `tdo` | `make netsim` on `r20-falling-edge`, 389a4fd |
| SLVT share | at most 28% of cells | 22.71% of 170,677 logic cells | `make targets` on `r20-falling-edge` |
| Utilization at RTL freeze | 63%, 2:1, long side north | 62.99% of the core by synthesized cells and macros; core 317.952 x 159.300 um (1.996 to 1) | `make targets` on `r20-falling-edge` |
| Scan chains | 16, within 8 flops | 16 chains of 2,124 and 2,125 flops, 5 lockup latches, every chain shifts on the routed netlist | `make netsim` on `r20-falling-edge` |
| Scan wiring | under 5% of routed signal wire | 4.86% (41,816 of 860,670 um) | `make scan-wire` on `r20-falling-edge` |
| Lockup latch at each clk and aclk step | every step | 5 lockup latches, one at each step between trees and before the falling-edge `tdo` flop | chain trace of `make netsim` |
| Static IR drop | 2.4% per rail at the workload's power | **missed**: VDD 14.06% (98.4 mV), VSS 8.97% (62.8 mV) at 289 mW, worst at `u_ref_1` on the east edge; listed in `signoff/pending` | whole sign-off run on `r20-falling-edge` |
| Placed instances | about 80,000 | 151,998 placed, 170,677 routed logic cells; 143,751 synthesized (33,993 registers) | `r20-falling-edge` |
| Coverage | 90% of lines and branches | 95.06% lines, 90.48% branches, no exclusion | sign-off coverage check, ff7b7d3 |
| Mutants | 85% and 70% caught | 28 of 30 (93.3%) and 20 of 20 | sign-off mutant check, ff7b7d3 |
| Clock skew and insertion | reported | `clk` registers 284.0 to 315.5 ps at SS (skew 31.5 ps), macros 245 ps mean, `aclk` 307 to 313 ps | `make targets` on `r20-falling-edge` |
| Equivalence of the final netlist | proved | routed netlist equal to the RTL (scan_en and test_mode at 0), 2,213 compare points | `make equiv-routed` on `r20-falling-edge` |
| DRC and LVS of the GDS | no marker | sign-off DRC passes (3 of 3, deck on 113 of 561 windows) and LVS passes (7 of 7, metal traced to pins); the macros are black boxes | whole sign-off run on `r20-falling-edge` |

## Status

Closed:

- Specification, interface, design review, integration notes, verification
  plan and target checks in `doc/`; bit-exact reference model in `model/`.
- RTL of every unit at full size, L = 2, with all 20 macros, frozen at
  ff7b7d3. L = 1 elaborates, synthesizes and passes its own short run.
- Self-checking top-level testbench (ten runs), unit testbenches, the
  four-state reset check with `tck` stopped, and the top-level latency run.
  Coverage and mutants meet their bars; the two mutant survivors are
  explained in the *Mayenite-SJC Verification* document.
- Constraints for func, shift, capture and bist.
- Flow from synthesis to the GDS under make, each stage saving a database:
  synthesis, floorplan, power grid to the M9 bump straps, scan swap, chain
  stitching by placement and again by distance behind the clock tree,
  clock trees with `aclk` balanced to `clk`, repair at SS and FF, global
  and detailed routing on M2 to M7, fill and the KLayout GDS merge.
- On `r20-falling-edge`: no failing end in the flow at any stage after
  placement, no router violation, scan wire 4.86%, SLVT 22.7%, every chain
  shifts and the BIST passes through the TAP on the routed netlist, the
  reset check passes on it, and it is proved equal to the RTL.
- Hand-off views (`make views`): GDS, LEF, Liberty at SS and FF, netlist,
  SPEF, SDC by mode and the chain description, checked against each other.
- Continuous integration through detailed routing, with the routed-stage
  gate and the equivalence check of the routed netlist.

Open:

- Static IR drop: 14.06% on VDD and 8.97% on VSS against 2.4%, at the
  workload's 289 mW, about twice the early estimate. The M8 and M9 straps
  are 1.6 um wide, 25 and 50 um apart per supply, and each register file
  draws its power through a single M5 strap of each supply. The project's
  own estimate (`make ir-estimate`, *Mayenite-SJC Power Grid*) matches the
  sign-off's figure within 0.4 points and finds that the best M7 to M9 grid
  tried still leaves 5.7% and 4.3% at `u_ref_1`: the next grid needs
  denser M5 and M6 straps over the register files as well.
- The block is not signed off while the IR drop stands in `signoff/pending`.

Weaknesses that stay, each described where named:

- Size: 143,751 synthesized cells and 170,677 routed logic cells against
  the planned 80,000 instances. The tracker is the largest unit, and about
  26,000 inverters keep register polarity with QN-only scan flops.
- The flow's own timing aims about 4% over the tables, so its margin at the
  slow corner is small (+7.8 ps setup read by OpenROAD on the final layout).
- The memories have typical-only timing views, so the figures near them are
  estimates, and the memories are empty cells in the GDS.
- The netlist simulations run at zero delay; they show function, not
  timing, of shift and capture.
- The equivalence proof of the routed netlist holds `scan_en` and
  `test_mode` at 0, so scan mode is shown only by simulation.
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
dry run from a fresh clone of 54793a3 with an empty `HOME` passed all 15 steps
in about 40 minutes.

`make signoff` builds every stage from a clean checkout to the GDS, runs the
whole sign-off command with three jobs, and then the project's own checks
of the final layout and netlist: `make targets` (utilization, Vt mix, clock
latency, skew and slew), `make netsim`, `make scan-wire` and `make latency`.
`make views` writes the hand-off views (GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC by mode and the chain description) to `build/flow/views`.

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
