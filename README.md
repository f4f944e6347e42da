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

![Placed layout](doc/images/sjc_placed.png)

The picture shows the placed design of run `r14-head` (commit 7fa5e13): the
window, sweep-buffer, spectrum and sine macros in the north row, the
FFT delay lines in the south row and the running references on the east side.

The block is **not signed off**. RTL, testbench, constraints and the flow
through global routing are in place. Detailed routing, the GDS and the
sign-off run in every mode are open (see Status).

## Targets and results

The targets of the specification are compared with the measured results in
the following table. Each figure names the run that made it and its commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock `clk` | 714 ps at SS | placed WNS 0.00 ps, TNS 0.00 | r14-head placement, 7fa5e13 |
| Timing after clock tree and global routing | WNS >= 0 | WNS -1.0 ps, TNS -1.06 ps, hold +0.31 ps (SS and FF) | r14-head global route, 7fa5e13 |
| Sweep period at L = 2 | at most 512 cycles | 512 cycles (`bench_sweep_cycles`) | testbench workload, 7fa5e13 |
| Latency, last FFT bin to first corrected bin | at most 60 cycles | 52 cycles with the fit at its 42-cycle bound; tracker worst 40 | tracker and corrector unit tests, 968d687 |
| Memory BIST, March C- on 20 macros | under 40,000 cycles | 2,565 cycles, all pass | testbench bist run, 7fa5e13 |
| SLVT share | at most 28% of cells | 19.6% placed, 26.7% after global routing | r14-head, 7fa5e13 |
| Utilization at RTL freeze | 63%, 2:1, long side north | 63.0% synthesized, 70.0% placed; core 318.17 x 159.30 um | r14-head, 7fa5e13 |
| Scan | 16 chains within 8 flops | 16 chains of 2,124 to 2,125 flops | r14-head, 7fa5e13 |
| Placed instances | about 80,000 | 151,879 placed, 144,113 synthesized (33,993 registers) | r14-head, 7fa5e13 |
| Global routing overflow | 0 | 0 | r14-head, 7fa5e13 |
| Scan wiring | under 5% of signal wire | not measured (needs detailed routing) | |
| Static IR drop | 2.4% at the workload's power | not measured | |
| Sign-off in four modes | SIGNOFF PASS | not run | |

## Status

Closed:

- Specification, interface, design review and integration notes in `doc/`.
- Bit-exact reference model (`model/`), checked against floating point.
- RTL of every unit at full size, L = 2, with all 20 macros; L = 1 elaborates,
  synthesizes (134,057 cells) and passes its own short run (`tests/lanes1`).
- Self-checking top-level testbench: ten runs pass on the RTL in the
  sign-off command's bench check. The mutant check meets its bars (28 of 30
  and 20 of 20 caught); the two survivors, a delay-line pointer's reset and a
  reset stage that only a reset shorter than the specified length shows, are
  explained in the *Mayenite-SJC Verification* document.
- A four-state reset check (`tests/xcheck`) in which no control output is
  unknown after reset, with `tck` stopped.
- Unit testbenches for capture, registers, FFT, tracker, corrector and the
  test logic, each in the simulator and in Verilator.
- Constraints for the four modes (func, shift, capture, bist), early sign-off
  checks passing on the placed layout.
- Flow: synthesis, floorplan, power grid, scan swap, chain stitching by
  placement, placement, clock tree and global routing, each stage saving a
  database and a DEF; the synthesized netlist is proved equal to the RTL.

Open:

- Size: the design has about 1.8 times the planned 80,000 instances. L = 2
  is kept because the throughput goal of 512 cycles a sweep needs it. At this
  size a whole sign-off run may exceed the machine's memory.
- Detailed routing (146 router violations at a macro's pin edge in the first
  try), fill, GDS, scan wire length, IR drop and the sign-off run in every mode.
- Equivalence of the scan-inserted and placed netlists, gate-level and scan
  shift simulations on the final netlist, BIST simulation on the final netlist.
- Coverage is measured only from RTL freeze on, which is not declared yet.

## Use

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
model checks, the unit testbenches, the one-lane run, the flow to placement,
the equivalence check of the synthesized netlist, the floorplan and scan
target check and the early sign-off checks on the placed layout.

Other targets: `make model`, `make unit`, `make bench`, `make lanes`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make detail`, `make equiv`, `make picture`, `make signoff`. Results go to
`build/`, which a fresh checkout does not have.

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
| `tests/` | unit testbenches, the one-lane run, generated test cases |
| `constraints/` | SDC by mode |
| `flow/` | layout stages and their scripts |
| `tools/` | tool-specific scripts and the make include |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | table and records of the layout runs |
