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

The picture shows the routed layout of run `r17-port-buffers` (commit
099ee29): the window, sweep-buffer, spectrum and sine macros in the north
row, the FFT delay lines in the south row and the running references on the
east side, with the stream pins on the north edge and AXI4-Lite on the west.

The block is **not signed off**. The RTL, testbench, constraints and the flow
to a routed GDS are in place, and the sign-off command's checks that have been
run pass except where the Status section says otherwise. No whole sign-off run
has been made.

## Targets and results

The targets of the specification are compared with the measured results in
the following table. Each figure names the run that made it (the runs record
in `runs/`) and its commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup and hold, four modes, SS and FF | no negative slack | sign-off slack check passes, 75 of 75 items | sign-off timing group on `r15-detailed-route`, 0fa6492 |
| Latest routed timing at SS | WNS >= 0 | WNS -19.7 ps, hold +0.14 ps (flow, extracted) | `r17-port-buffers`, 099ee29 |
| Port buffers | a buffer at each switching port | 274 port buffers; sign-off's check was failing on 67 ports before | `r17-port-buffers`, 099ee29 |
| Routing | no marker, open or short | sign-off routing check passes (6 of 6); the router's own report has 3 markers against its pin-column keep-outs, which are blockages, not metal | `r17-port-buffers`, 099ee29 |
| Sweep period at L = 2 | at most 512 cycles | 512 cycles (`bench_sweep_cycles`) | testbench workload run, d1318bc |
| Latency, last FFT bin to first corrected bin | at most 60 cycles | 52 cycles with the fit at its 42-cycle bound; tracker worst 40 | tracker and corrector unit tests, d1318bc |
| Memory BIST, March C- on 20 macros | under 40,000 cycles | 2,565 cycles, all pass (RTL) | testbench bist run, d1318bc |
| SLVT share | at most 28% of cells | 25.3% | `r17-port-buffers`, 099ee29 |
| Utilization at RTL freeze | 63%, 2:1, long side north | 63.0% synthesized, 70.0% placed; core 317.03 x 159.03 um | `r17-port-buffers`, 099ee29 |
| Scan | 16 chains within 8 flops | 16 chains of 2,124 to 2,125 flops | `r17-port-buffers`, 099ee29 |
| Scan wiring | under 5% of signal wire | 9.11% | `r17-port-buffers`, 099ee29 |
| Placed instances | about 80,000 | 149,942 placed, 142,455 synthesized (33,993 registers) | `r17-port-buffers`, 099ee29 |
| Coverage | 90% of lines and branches | 95.1% lines, 90.5% branches | sign-off coverage check, d1318bc |
| Mutants | 85% and 70% caught | 28 of 30 and 20 of 20 | sign-off mutant check, afed975 |
| Static IR drop | 2.4% at the workload's power | not measured | |
| DRC and LVS of the GDS | no marker | sign-off drc (3 of 3, on 113 of 561 windows) and lvs (7 of 7) pass; the macros are black boxes | `r17-port-buffers`, 099ee29 |

## Status

Closed:

- Specification, interface, design review, integration notes and
  verification plan in `doc/`.
- Bit-exact reference model (`model/`), checked against floating point.
- RTL of every unit at full size, L = 2, with all 20 macros; L = 1
  elaborates, synthesizes (134,057 cells) and passes its own short run
  (`tests/lanes1`).
- Self-checking top-level testbench: ten runs pass on the RTL in the sign-off
  command's bench check. The mutant check meets its bars; the two survivors,
  a delay-line pointer's reset and a reset stage that only a reset shorter
  than the specified length shows, are explained in the *Mayenite-SJC
  Verification* document.
- A four-state reset check (`tests/xcheck`) in which no control output is
  unknown after reset, with `tck` stopped.
- Unit testbenches for capture, registers, FFT, tracker, corrector and the
  test logic, each in the simulator and in Verilator.
- Constraints for the four modes (func, shift, capture, bist); the early
  sign-off checks pass on the placed layout.
- Flow: synthesis, floorplan, power grid, scan swap, chain stitching by
  placement, placement, clock tree, global and detailed routing, fill and the
  GDS merge, each stage saving a database and a DEF. The synthesized netlist
  is proved equal to the RTL.
- Sign-off checks run on the routed layout and GDS of `r17-port-buffers`:
  size, placement, grid, macros, routing, DRC, LVS and crossings pass (the crossings of
  `trst_n` and of the domain resets are taken on their written reasons, not
  verified); structure failed only on the AXI4-Lite byte-offset address bits,
  which are unread by design and now listed.

Open:

- Size: the design has about 1.9 times the planned 80,000 instances. L = 2 is
  kept because the throughput goal of 512 cycles a sweep needs it, and L = 1
  saves only 14%. At this size a whole sign-off run may exceed the machine's
  memory, so the checks have been run by group.
- Routed timing of the latest run: the stream ready into the output register's
  clock gate, whose clock the tree delivers 146 ps early (-19.7 ps).
- The router reports three markers where its pin-column keep-outs meet
  power straps; the keep-outs are blockages, and sign-off's routing check
  passes, but the keep-outs should leave the straps out.
- Scan wire at 9.1% against 5%: the stitch order needs shorter links.
- Not run: the whole sign-off run, power and IR drop,
  equivalence of the scan and routed netlists, gate-level simulation, and the
  scan shift and BIST simulations on the final netlist.
- RTL freeze is not declared.

## Use

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
model checks, a check that the committed test cases match the model, the
four-state reset check, the unit testbenches, the one-lane run, the flow to
placement, the equivalence check of the synthesized netlist, the floorplan
and scan target check and the early sign-off checks on the placed layout. It
took about 35 minutes on this machine.

Other targets: `make model`, `make unit`, `make bench`, `make lanes`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make detail`, `make final` (fill, GDS and picture), `make scan-wire`,
`make equiv`, `make picture`, `make signoff`. Results go to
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
