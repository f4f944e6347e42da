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

The picture shows the routed layout of run `r25-tree-priced-order` (flow
commit cd40ad0, RTL 51be496), which clean checkouts of 7c80ccb and of the
release commit 7bad6a4 rebuilt exactly: the window, sweep-buffer, spectrum and sine macros in the north
row, the FFT delay lines in the south row and the running references east
of centre, with the stream pins on the north edge and AXI4-Lite on the west.

## Release 1.0

**Release 1.0 is commit 7bad6a4, and the block is signed off.** The release
run (`make release` on a clean checkout of 7bad6a4, run record
`r27-release-run`) ended SIGNOFF PASS with the release bars applied: 30
checks passed, `signoff/pending` empty, the seven project faults each
caught by its own check, and all 20 recorded figures equal to those of
`r26-recorded-run`. The project's own checks on the same checkout then all
passed: targets, the netlist simulations at zero delay and with SDF at SS
and FF, scan wiring, latency and the hand-off views. No item is open
against a target. The commits after 7bad6a4 add test cases, a further
bench run in the sign-off configuration (table accesses at their wait
limits) and documents, and change no RTL, constraint or layout script.

## Release 1.1 (in progress)

Release 1.1 adds `tdo_en`, the output enable of `tdo` (high exactly in
Shift-IR and Shift-DR, registered on the falling edge of `tck`, cleared by
`trst_n`), as an ECO on the routed 1.0 database. The 1.0 RTL, testbench,
constraints and layout scripts are unchanged, and `make` still rebuilds the
1.0 layout. The change is a set of patches in `eco/tdo_enable/` (RTL,
testbench, netlist tests and constraints) that `make eco` applies to a copy
in `build/eco/tdo_enable/`, and a scripted ECO (`eco/tdo_enable/eco.tcl`) on
the 1.0 routed database. The plan, its review and the fixes are in the
*Mayenite-SJC Release 1.1 ECO: TDO Enable* document and the design review.

The ECO synthesizes the patched RTL with the unchanged synthesis script,
copies the fan-in cones of the new register and port (8 cells) into the
routed database, stitches the new flop after the `tdo` flop at the end of
chain 7 on the same falling-edge clock net, places the `tdo_en` pin on M5
between `tdo` and `test_mode`, places the new cells in fill set aside around
them with every start cell fixed, and routes the changed nets alone. The
sign-off's `frozen` check compares the result with the 1.0 routed DEF.

![ECO corner](doc/images/sjc_eco_tdo_enable.png)

The picture shows the part of the ECO layout around the TAP, on the south
edge, in run `r28-tdo-enable-eco` (x from 138 to 200 um, y from 0 to 30 um,
cells only), with the 17 nets that the ECO routed highlighted: the decode
beside the state flops at the top left, the new flop beside the `tdo` flop
at the south edge, and the `tdo_en` wire to its pin at the right
(`make eco-picture`).

The frozen figures are given in the following table.

| Figure | ECO | Bound |
|---|---|---|
| Cells added | 8 | 8 |
| Cells removed | 0 | 0 |
| Cells moved | 0 | 0 |
| Nets rerouted | 17 | 17 |
| Outline, start pins, placement, clock tree | unchanged | frozen |

**Release 1.1 is signed off in a whole run, but has no release run or
release commit yet.** The whole sign-off run of the ECO's configuration
`signoff/sjc_tdo_enable.toml` with `--record` (`make eco-record` on a clean
checkout of 6f6bad9, run record `r29-eco-recorded-run`) ended SIGNOFF PASS:
29 checks passed, `signoff/pending` empty, and its 20 figures written to
`runs/signoff.csv`. The release run (`make eco-release`), which applies the
release bars, plants the ECO's project fault and compares the figures with
that record, has not been made. The checks had first been run in parts
(`r28-tdo-enable-eco`). The frozen pin-order item reads `test_mode` as
changed because its neighbour on the south edge is now the new pin; it
passes with `test_mode` named under `frozen.except` with that reason, the
shape and place of `test_mode` stay under the `pins` item, and
`make eco-pins` checks that every start pin keeps its shape, place and
order. Release 1.0 stays as described above and builds as before.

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
the following table, for the release 1.1 ECO and for release 1.0. Each
figure names the run that made it (the run record in `runs/`). The ECO's
figures come from `r28-tdo-enable-eco`: `make eco` and the ECO's own checks
on commit f91f4b2 and later, and the sign-off configuration
`signoff/sjc_tdo_enable.toml` run in parts with `--only`. The whole
recorded run `r29-eco-recorded-run` (clean checkout of 6f6bad9, the same
ECO layout) gave the same sign-off figures: slack, power, IR drop, DRC,
coverage, mutants and the frozen figures. The 1.0 figures come from the release run `r27-release-run` and the
own checks after it, on a clean checkout of 7bad6a4, whose layout is that of
`r25-tree-priced-order` (flow of cd40ad0, RTL 51be496).

| Target | Limit | Release 1.1 ECO (`r28-tdo-enable-eco`) | Release 1.0 (`r27-release-run`, 7bad6a4) |
|---|---|---|---|
| Setup and hold, four modes, SS and FF | no negative slack | sign-off slack 75 of 75 items; setup +77.0 ps, hold +6.4 ps | 75 of 75 items; setup +79.3 ps, hold +6.4 ps |
| Routed timing in the flow, func, SS and FF | WNS >= 0 | WNS 0.00 ps; OpenROAD reads setup +7.40 ps (SS), hold +0.34 ps (FF); 0 router violations (`make eco-check-routed`) | WNS 0.00 ps; setup +6.69 ps, hold +0.34 ps; 0 router violations (`r25-tree-priced-order`) |
| `tdo` and `tdo_en` output budget | 8 ns against `tck`, from the falling edge | `tdo` +1,733 ps, `tdo_en` +1,787 ps at SS (ECO stage report) | `tdo` +1,738 ps |
| Sweep period at L = 2 | at most 512 cycles | 512 cycles (sign-off bench, patched testbench) | 512 cycles |
| Latency, last FFT bin to first corrected bin | at most 60 cycles | 50 cycles worst (`make eco-latency`) | 50 cycles worst, 48 elsewhere |
| Memory BIST, March C- on 20 macros, through the TAP | under 40,000 cycles, on the routed netlist | pass on all 20 macros, `tdo` read only under `tdo_en` (319 checks); also with SDF at SS and FF (`make eco-netsim`, `make eco-netsim-timed`) | pass, 2,565 BIST cycles, 4,734 `clk` cycles to the done read; also with SDF |
| SLVT share | at most 28% of cells | 24.3% of 174,252 logic cells (`make eco-targets`) | 24.3% of 174,244 |
| Utilization at RTL freeze | 63%, 2:1, long side north | 63.05% on the fixed outline, 1.996 to 1 (`make eco-targets`) | 62.99% at freeze (r20), 63.05% now |
| Scan chains | 16, within 8 flops | 16 chains of 2,125 to 2,127 flops, `tdo_en` at position 2,126 of chain 7; every chain shifts (`make eco-netsim`) | 16 chains of 2,125 and 2,126 |
| Scan wiring | under 5% of routed signal wire | 4.97% (42,324 of 851,793 um, `make eco-scan-wire`) | 4.97% (42,324 of 851,648 um) with the multiplexers' scan inputs counted; 4.94% as first reported |
| Lockup latch at each step between trees | every step | 6 lockup latches; the new flop shares the `tdo` flop's clock net, so none is added | 6 lockup latches |
| Static IR drop | 2.4% per rail at the workload's power | VDD 1.73% (12.1 mV), VSS 1.81% (12.7 mV) at 262.9 mW, as for 1.0 | VDD 1.73% (12.1 mV), VSS 1.81% (12.7 mV) at 262.9 mW |
| LVS | clean | 7 of 7 items pass | 7 of 7 items pass |
| DRC | no class of error beyond a stock block's | no marker beyond the 17 stock rules (191,282 stock markers, one more than 1.0); the deck ran on 113 of 561 windows, and the router's own check of the whole ECO layout found no violation | no marker beyond the 17 stock rules; 113 of 561 windows |
| Placed instances | about 80,000 | 174,252 routed logic cells; 144,260 synthesized (34,012 registers) | 174,244 routed; 144,068 synthesized |
| Coverage | 90% of lines and branches | 95.20% lines, 91.24% branches, no exclusion (sign-off coverage on the patched RTL and testbench) | 95.09% lines, 90.54% branches |
| Mutants | 85% and 70% caught | 28 of 30 (93.3%) and 20 of 20; survivors 26 and 27, as for 1.0 | 28 of 30 and 20 of 20 |
| Equivalence of the final netlist | proved | sign-off `equiv` 6 of 6 against the patched synthesis; `make eco-equiv` 74,260 compare points | 34,043 of 34,043 register next states |
| Frozen layout | outline, pins, order, placement, clock tree | 8 cells added, 0 removed, 0 moved, 17 nets rerouted; 6 of 6 items, `test_mode` named under `frozen.except` for its new neighbour | not applicable |

## Status

Closed:

- Specification, interface, design review (with the findings of the review
  of the frozen design and of the change after freeze), integration notes,
  test access, verification plan, power grid and target checks in `doc/`;
  bit-exact reference model in `model/`.
- RTL of every unit at full size, L = 2, with all 20 macros; the memory
  clocks gated by their ports' enables; table accesses bounded.
- Self-checking top-level testbench (twelve runs and a further run of the
  table limits), unit testbenches, the four-state reset check with `tck`
  stopped, the top-level latency run, and a proof that mutant 26 is
  unobservable at its stage's output.
- Constraints for func, shift, capture and bist.
- Flow from synthesis to the GDS under make, each stage saving a database,
  with the grid designed from the IR-drop map: M5 and M6 over every memory,
  M7 to M9 sized for the bump plan and the DRC deck, references under a
  bump column; chains ordered behind the clock tree by wire and by the
  clock latency that launch and capture do not share.
- Sign-off: SIGNOFF PASS in a whole run with `--record` from a clean
  checkout (`r26-recorded-run`), and again in the release run with the
  release bars (`r27-release-run`), static IR drop 1.73% and 1.81% against
  2.4%.
- Project faults for the own checks (seven, release only), each planted by
  the release run and caught by its check.
- Release 1.0 (7bad6a4), from the release run above.
- Hand-off views (`make views`, 13 of 13 checks in the release run): GDS, LEF,
  Liberty at SS and FF, netlist, SPEF, SDC by mode, the chain description
  and the Test Access document.
- Netlist simulations on the final layout: every chain, capture, BIST and
  the reset check at zero delay, and chain shift, capture and BIST with SDF
  at SS and FF.
- Continuous integration through detailed routing, with the routed-stage
  gate, the equivalence check of the routed netlist and the scan-wire share,
  then the release 1.1 ECO with its testbench, routed-stage gate,
  equivalence, pin and scan-wire checks.
- Release 1.1 ECO (`make eco`): patches, synthesis of the patched RTL, the
  scripted ECO on the routed 1.0 database, GDS and views (13 of 13 checks);
  its plan reviewed before the patches were written (findings E1 to E8 and
  H1 to H3 in the design review); the patched testbench's enable checks,
  each seen to fail on a faulty copy of the RTL; netlist simulations of the
  ECO netlist at zero delay and with SDF; one project fault for the ECO's
  own checks.
- Release 1.1 sign-off: SIGNOFF PASS in a whole run of the ECO's
  configuration with `--record` from a clean checkout of 6f6bad9
  (`r29-eco-recorded-run`), 29 checks, with the pending list empty; the
  ECO's own checks after it all passed (pins, targets, netlist simulations
  at zero delay and with SDF, scan wire, latency, views).

Open:

- Release 1.1 has no release run and no release commit: the release run
  (`make eco-release`, with the release bars and the planted fault
  `eco_tdo_en_low`) has not been made. The whole recorded run
  (`r29-eco-recorded-run`) passed, and its figures are in
  `runs/signoff.csv` for the release run to compare with.
- No target, sign-off item or review finding of release 1.0 is open.

Weaknesses that stay, each described where named:

- Size: 144,068 synthesized cells and 174,244 routed logic cells against
  the planned 80,000 instances (*Mayenite-SJC Specification*, section
  Measured size). A whole sign-off run takes five to six hours (see Run
  times).
- The scan wiring passes by 0.03 points (258 um) once the scan inputs of the
  multiplexers in front of flops with an asynchronous clear are counted,
  which the script left out until release 1.1 (the 1.0 figure was first
  given as 4.94%). The chain order predicted fewer hold cells than the route
  needed, so a change of the flow can move the share over 5%.
- The flow's own setup margin at the slow corner is small (+6.69 ps read
  by OpenROAD on r25, against +79.3 ps in the sign-off), and the hold
  margin at FF is +6.4 ps in the sign-off.
- The sign-off's RTL comparison leaves 2,207 of 34,182 register next
  states to random simulation; the routed netlist is proved equal to the
  synthesized one.
- The memories have typical-only timing views, so the figures near them are
  estimates; the memories are empty cells in the GDS, and their power in the
  IR check is the Liberty clock energy plus the limits' array power.
- The delay lines and sine tables are clocked in every cycle of the
  workload, and the worst IR-drop points lie between the delay lines.
- Under back-to-back sweeps every sine-table access is refused with SLVERR;
  software must load the tables while the input pauses.
- The top-level run of table accesses at their limits reads window macro 0
  during forward sweeps only, and accepts either data for an OKAY sine read
  during a BIST, which the *Mayenite-SJC Interface* leaves open.
- The sign-off DRC runs the deck on a sample of the die's windows (113 of
  561). For release 1.1, each of the eight new cells lies in a window of
  the default draw or of a second draw (`--seed 1`) that also passed; not
  all of the new wires do (run record `r28-tdo-enable-eco`).
- The equivalence proof of the routed netlist holds `scan_en` and
  `test_mode` at 0.
- Mutant survivors 26 (proved unobservable at its stage, argued at the
  ports) and 27 (seen only with an `aresetn` pulse shorter than one `aclk`
  period) stay.
- The TAP has no boundary-scan register, release 1.0 has no output enable
  for `tdo` (release 1.1 adds `tdo_en`), and the IDCODE manufacturer field is
  left at 0 for the chip team.
- Release 1.1: the ECO's RTL comparison reads the corrector split stage's
  part registers under other names than release 1.0's did, so they are
  listed under `[[retimed]]` in its configuration and rest on the two
  equivalence proofs (`make eco-equiv`, `make eco-equiv-synth`); eight
  product bits behind them never changed in the check's random runs.
- Release 1.1: `tdo_en` is valid only with `test_mode` at 0, since it is a
  scan flop; the chip gates the pad enable with test mode.
- Release 1.1: the patched testbench walks the Pause and Exit2 states in
  the `bist` run only, and its checks 0.1 ns after an edge assume zero delay.
- Release 1.1: the sign-off setup slack at SS reads 77.0 ps against 79.3 ps
  for 1.0 on the same path (`m_axis_tready`). The whole 2.3 ps is the input
  delay's reference: the register nearest the mean clock arrival, which the
  sign-off picks as reference, changed between two that lie within 0.003 ps
  of the mean at the corner of the pick and 2.3 ps apart at SS (run record
  `r28-tdo-enable-eco`). A port budget thus moves by a few ps with the pick.

## Use

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the model checks, a check that the committed test cases match the
model, the four-state reset check, the unit testbenches, the one-lane run,
the top-level latency run, the flow to placement with the equivalence check
of the synthesized netlist, the floorplan and scan target check and the
early sign-off checks, then the flow to detailed routing, the routed-stage
gate against `signoff/pending`, the equivalence check of the routed netlist,
the scan-wire share and the scan shift, BIST and reset simulations of the
routed netlist, and then the release 1.1 ECO: the sign-off's lock, design
and bench checks of the ECO configuration on the patched RTL, `make eco`,
`make eco-check-routed`, `make eco-equiv`, `make eco-pins` and
`make eco-scan-wire`. Continuous integration ran this command on a clean
checkout of 8ba77e0 and passed in 6,500 s (108 min), the flow from scratch
included; its steps are the same on later commits, whose changes are in the
ECO's sign-off configuration, the pending list and the documents.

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

The release 1.1 ECO has targets of its own. `make eco` builds the patched
copy, its synthesis, the ECO on the routed 1.0 layout, the GDS and the
picture in `build/eco/tdo_enable`. `make eco-signoff` runs the sign-off
command on `signoff/sjc_tdo_enable.toml` and then the own checks of the ECO
layout (`eco-pins`, `eco-targets`, `eco-netsim`, `eco-netsim-timed`,
`eco-scan-wire`, `eco-latency`, `eco-views`), and `make eco-record` and
`make eco-release` add `--record` and `--release`. `make eco-check-routed`,
`make eco-equiv`, `make eco-equiv-synth`, `make eco-xcheck` and
`make eco-bench` run single checks.

Run times, as measured: `make signoff` of release 1.0 from an empty clone
took 5 h 44 min, of which the sign-off command took 17,873 s at three jobs
and its mutant check ended at 17,036 s (review finding H3); the release run
`r27-release-run`, before the `limits` run joined the mutants, took 3 h 33
min. The ECO's configuration was run in parts (`r28-tdo-enable-eco`): the
logic, layout and timing groups took 5,287 s at four jobs, the RTL
comparison 1,925 s, and the bench 1,890 s; `make eco` takes a few minutes
after the 1.0 flow, and its own checks about an hour, most of it
`eco-netsim-timed` (41 min). The whole recorded ECO run
`r29-eco-recorded-run` took 4 h 27 min in the sign-off command
at four jobs, with its mutant check the last to end, and `make eco-record`
with the ECO build and the own checks took 4 h 59 min.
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
| `eco/` | the release 1.1 ECO: patches, the ECO script and the scripts it uses |
| `doc/` | specification, interface, design review, integration notes, verification plan, target checks, power grid, the release 1.1 ECO plan |
| `runs/` | table and records of the layout runs |
