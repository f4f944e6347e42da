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

The picture shows the routed layout of run `r39-priced-links` (flow commit
d1146eb), which a clean checkout of d1146eb rebuilt at eight threads to the
same DEF: the window,
sweep-buffer, spectrum and sine macros in the north row, the three FFT
delay-line pairs in the south row, each centred between a `VDD` and a `VSS`
bump, with an M5 strap pair beside each delay line, and the running
references east of centre, with the stream pins on the north edge and
AXI4-Lite on the west.

## State

This is the block after release 1.1, with four repairs in one new layout:

1. Noise bins between weighted bins no longer set the correction of the
   whole sweep: the fit unwraps each weighted bin against the previous
   weighted bin, so no phase of a zero-weight bin enters it (*Mayenite-SJC
   Specification*, Fit; Tracker unit, Fit and Limits).
2. A change of the window start between back-to-back sweeps no longer stops
   the block: the tracker's pair store is indexed by bin modulo 32, so a
   sweep's first word can never claim a slot that holds an unread pair of
   the sweep before, for any two window starts and directions (Tracker unit,
   Window pairs).
3. The `aclk` side sees the `clk` reset only through its synchronizer on
   `aclk`, and the AXI4-Lite readies change only at `aclk` edges, so an
   accepted access gets exactly one response, a table access SLVERR
   (*Mayenite-SJC Interface*, Resets).
4. The supply bumps form one square array of 50 um pitch with the two
   supplies in a checkerboard, so every two bumps stand at least 50 um apart
   (*Mayenite-SJC Integration Notes*, Power and bumps).

Every port and behaviour of release 1.1 stays, `tdo_en` included; `tdo_en`
is now part of the RTL, the testbench, the constraints and the layout, in
place of an ECO. Each repair has a test in the project's testbench that
fails on the release 1.1 RTL and passes on this one (*Mayenite-SJC
Verification*, the table of failures seen), and the reference model and the
documents were changed with the RTL.

**Sign-off: not signed off.** The whole recorded sign-off run with the
empty pending list, `r41-recorded-run` (clean checkout of 565585e, run
record in `runs/`), passed 27 checks, the static IR drop included (`VDD`
1.94%, `VSS` 2.22% against 2.4%), and ended SIGNOFF FAIL on one item of
the `rtl` check: it reported 216 registers of the corrector's split stage
as different from the RTL, because it paired none of the stage's part
registers with the netlist's. The same check alone on the same checkout
and files (`--only lock,rtl`) passed 7 of 7 items, as did the whole run
`r40-recorded-run` on a byte-equal netlist, so this verdict is a fault of
the sign-off command, not of the design. The item is listed in
`signoff/pending` with a reason starting `tool:`, and the routed netlist's
own equivalence check against the RTL (`make equiv-routed`, 2,298 compare
points) stands in for it. With that row a whole run can end at best
SIGNOFF OPEN, and the row must be removed if the item passes. The layout
(`r39-priced-links`) adds an M5 strap pair beside each delay line, where
the rails of the worst rows were fed from one end, and M6 straps at 1.08 um
over the register files (*Mayenite-SJC Power Grid*, section Rails beside
the delay lines); its chain order prices scan links by the hold cells they
take, so the scan wiring stays under 5%. The figures below come from
`r41-recorded-run`, whose figures equal those of `r40-recorded-run`, and
from the project's own checks on the same layout. The commits after
565585e change only documents, run records and the pending list.

## Targets and results

| Target | Limit | Result on `r39-priced-links` | Where measured |
|---|---|---|---|
| Setup and hold, four modes, SS and FF | no negative slack | 75 of 75 items; worst setup +49.7 ps (SS), worst hold +5.3 ps (FF) | sign-off `slack`, `r41-recorded-run` |
| Routed timing in the flow, func, SS and FF | WNS >= 0 | setup +5.58 ps at SS, hold +1.08 ps at FF, 0 router violations, 0 failures | `make check-routed` |
| Sweep period at L = 2 | at most 512 cycles | 512 cycles | sign-off `bench` (17 of 17 items) |
| Latency, last FFT bin to first corrected bin | at most 60 cycles | 50 cycles worst | `make latency` |
| Memory BIST, March C- on 20 macros, through the TAP | under 40,000 cycles, on the routed netlist | pass on all 20 macros, 2,565 BIST cycles, 4,734 `clk` cycles to the done read; also with SDF at SS and FF | `make netsim`, `make netsim-timed` |
| SLVT share | at most 28% of cells | 27.86% of 168,665 logic cells | `make targets` |
| Utilization at RTL freeze | 63%, 2:1, long side north | 63.40% on the fixed outline, 1.996 to 1 | `make targets` |
| Scan chains | 16, within 8 flops | 16 chains of 2,151 and 2,152 flops, 7 lockup latches; every chain shifts, also with SDF | `make netsim`, `make netsim-timed` |
| Scan wiring | under 5% of routed signal wire | 4.77% (41,604 of 871,346 um) | `make scan-wire` |
| Static IR drop | 2.4% per rail at the workload's power | `VDD` 1.94% (13.6 mV), `VSS` 2.22% (15.5 mV) at 263.8 mW | sign-off `power` and `ir` |
| LVS | clean | 7 of 7 items | sign-off `lvs` |
| DRC | no class of error beyond a stock block's | no marker beyond the 15 rules that stock blocks break too (188,796 stock markers), on 113 of the 561 windows | sign-off `drc` |
| Placed instances | about 80,000 | 168,665 routed logic cells; 145,012 synthesized (34,428 registers) | `make targets`, *Specification*, Measured size |
| Coverage | 90% of lines and branches | 96.54% of lines, 93.56% of branches, no exclusion | sign-off `coverage` |
| Mutants | 85% and 70% caught | 29 of 30 (96.7%) and 20 of 20; mutant 26 survives (see Weaknesses) | sign-off `mutants` |
| Equivalence of the final netlist | proved | sign-off `equiv` 6 of 6; `rtl` 5 of 6 in the whole run (`registers` failed, see above) and 7 of 7 alone (2,163 of 105,347 compare points by random simulation); routed netlist equal to the RTL with `scan_en` and `test_mode` at 0, 2,298 compare points | sign-off, `make equiv-routed` |
| Hand-off views | complete | 13 of 13 checks | `make views` |

The sign-off rows come from `r41-recorded-run`. Excerpt of its log:

    FAIL  rtl          5 of 6 items passed, 16244 s
            fail registers: 216 of 34009 registers' next states differ from the RTL: u_corrector.u_split.first_product[0][0], ... and 211 more
    PASS  slack        75 of 75 items passed, 16354 s
    PASS  ir           2 of 2 items passed, 16600 s
    PASS  drc          3 of 3 items passed, 18901 s
    PASS  mutants      2 of 2 items passed, 19208 s
    SIGNOFF FAIL sjc (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of the same check run alone on the same checkout:

    PASS  rtl          7 of 7 items passed, 824 s

## Releases 1.0 and 1.1

Release 1.0 is commit 7bad6a4, signed off in the release run
`r27-release-run` (SIGNOFF PASS with the release bars). Release 1.1 added
`tdo_en` as a scripted ECO on the routed 1.0 database, and its whole
recorded sign-off run (`r29-eco-recorded-run`, clean checkout of 6f6bad9)
ended SIGNOFF PASS; it had no release run. The layout above replaces both.
The ECO's patches and scripts stay in `eco/`, outside the build and
continuous integration; they run at commit 838ff32, whose Makefile includes
`eco/tdo_enable/eco.mk` (`make eco`, `make eco-signoff` and the other `eco-`
targets described in that commit's README). The run records `r26` to `r29`
in `runs/` describe those runs.

## Status

Closed:

- Specification, interface, design review (with the review of the three
  repairs, findings K1 to K4), integration notes, test access, verification
  plan, power grid and target checks in `doc/`; bit-exact reference model in
  `model/`, changed with the fit and the pair store.
- RTL of every unit at full size, L = 2, with all 20 macros, `tdo_en` and
  the three repairs.
- Self-checking top-level testbench, unit testbenches, the four-state reset
  check with `tck` stopped and the top-level latency run. The tests of the
  three repairs (run `edges` and the one-lane run for noise bins between two
  reflectors, run `config` and the tracker unit test for window changes
  between back-to-back sweeps over every start, the `resets` runs for
  `rst_n` in every cycle of an access and for the readies) each fail on the
  release 1.1 RTL and pass on this one.
- Constraints for func, shift, capture and bist; the reset crossing entry of
  the sign-off configuration narrowed to the paths its reason covers.
- Flow from synthesis to the GDS under make, each stage saving a database;
  the bump file and the integration notes' bump table from the 50 um array.
- The project's own checks of the layout listed in the table above.
- Run `edges` of the bench sweeps a broad reflector just ahead of the two
  reflectors, so the sign-off's mutant check catches mutant 8 (the clear of
  the preparation's flag that a sweep has a weighted bin held at 0); the
  scores are 29 of 30 and 20 of 20 in `r40-recorded-run` and `r41-recorded-run`.
- The static IR drop with the bumps at 50 um: 1.94% and 2.22% in the
  sign-off (`r40-recorded-run`, `r41-recorded-run`), after the M5 straps beside the delay lines.
- The documents' eight clarifications of the interface and unit sections
  (table-command answer time, read before write, fit before the first
  beat, a start beat during an enable write, the capture unit's reset, the
  `aresetn` edge of `CTRL.enable`, the output's accuracy, and the fit with
  no weighted bin).

Open:

- The sign-off itself: the whole run with the empty pending list,
  `r41-recorded-run`, ended SIGNOFF FAIL on the `registers` item of the
  `rtl` check alone, which passes when the check runs alone on the same
  files (a fault of the sign-off command, listed as `tool:` in
  `signoff/pending`). No whole run has ended SIGNOFF PASS on this layout.
- No release run of this layout, and no release commit.

Weaknesses that stay, each described where named:

- Size: 145,012 synthesized cells and 168,665 routed logic cells against
  the planned 80,000 instances (*Mayenite-SJC Specification*, Measured
  size). A whole sign-off run takes four to six hours and most of the
  machine's memory.
- Scan wiring is met by a small margin (4.77% against 5%, about 1,960 um
  of margin). Repeaters on scan links between distant subtrees of the `clk`
  tree carry several thousand um of it, and their number follows the
  routed clock tree: the same grid took 7,221 of them in
  `r38-delay-line-straps` (5.03%) and 4,820 in `r39-priced-links` once the
  chain order's price of such a link was fitted to routed links.
- The flow's own timing margins are small: setup +5.58 ps at SS and hold
  +1.08 ps at FF as the flow reads them, and the SLVT share is 27.86%
  against 28%.
- The memories have typical-only timing views, so every figure at the
  macros is an estimate; they are empty cells in the GDS.
- The crossing check treats `clk` and `aclk` as related clocks and cannot
  see crossings between reset domains; the reset paths rest on the
  constraints' entry and the `resets` runs.
- The exactly-once response and the SLVERR of a table access cut by
  `rst_n` were seen to fail only on faulty copies of the RTL (the release
  1.1 RTL and planted faults), not on an independent model.
- The latency bound with gaps between weighted bins is measured (50
  cycles worst, limit 60), not proved; the tracker unit test's latency
  check cannot run where the FFT holds its output.
- The slope limit across a gap between weighted bins is 1/48 turn a bin
  with the noise margin and about 1/24 without it (Tracker unit, Limits);
  the model checks the two-reflector case at slope 0 only.
- The argument that the next sweep claims no pair-store slot early needs
  the reading of pairs to start by cycle 481 of a sweep; it starts by cycle
  449, so a preparation longer by 32 cycles would break it (Tracker unit,
  Window pairs).
- `STATUS.bist_active` rises one `aclk` cycle after the BIST starts.
- `flow/grid_variant.py` still describes the former bump plan; it is a
  study script outside the build.
- The TAP has no boundary-scan register, and the IDCODE manufacturer field
  is left at 0 for the chip team.
- Under back-to-back sweeps the rotation leaves the sine table free only for
  the few cycles at a sweep boundary where the output's latency grows, so a
  sine-table access is refused with SLVERR unless it meets one; software
  must load the tables while the input pauses.
- The equivalence proof of the routed netlist holds `scan_en` and
  `test_mode` at 0.
- The sign-off command's RTL comparison gave different verdicts on the same
  files: 7 of 7 items alone and in `r40-recorded-run`, 5 of 6 in
  `r41-recorded-run`, where it read the RTL a second, optimising way and
  paired none of the split stage's part registers. Its pending row keeps
  the item open whichever way the next whole run goes: if the item passes,
  the row must go before a run can end SIGNOFF PASS.
- The sign-off DRC runs the deck on a sample of the die's windows.
- The owner bits of the banked pair-store slots 1 and 31 are written but
  never read.
- Mutant 26 of the sign-off's draw survives: the write address of the
  128-word delay line of lane 1 keeps counting through `rst_n`. A formal
  proof shows it unobservable at its stage from 130 cycles after a reset;
  that no sweep reaches the stage sooner is argued, not proved
  (*Mayenite-SJC Verification*).
- One of the sixteen capture checks of the routed netlist
  (`bist_status`) captured only 0 in its four rounds.
- The IR drop on `VSS` meets its limit by 0.18 points (2.22% against
  2.4%), computed with ideal sources at the bump sites; the chip's bumps,
  package and grid must fit in what remains of the 3% at 1.25 times the
  workload (*Mayenite-SJC Integration Notes*, Power and bumps).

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
routed netlist. Its last run on record, at cde2833 (the layout of
`r32-hold-no-padding`), passed in 4,954 s with the flow from scratch; the
layout here passes the scan-wire step with 4.77%.

`make signoff` builds every stage from a clean checkout to the GDS, runs the
whole sign-off command with three jobs, and then the project's own checks
of the final layout and netlist: `make targets` (utilization, Vt mix, clock
latency, skew and slew), `make netsim`, `make netsim-timed`,
`make scan-wire`, `make latency` and `make views`. `make record` does the
same and writes the run's figures to `runs/signoff.csv`. `make release`
applies the sign-off's release bars, which plant the project's faults in a
copy, need an empty `signoff/pending` and compare the figures with
`runs/signoff.csv`. `make views` writes the hand-off views (GDS, LEF,
Liberty at SS and FF, netlist, SPEF, SDC by mode and the chain description)
to `build/flow/views`. `make ir-estimate` runs the project's own static
IR-drop estimate on the sign-off's power report, and `flow/power_table.py`
and `flow/size_table.py` sum power and cells by unit and cell class.

Other targets: `make model`, `make unit`, `make bench`, `make lanes`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make detail`, `make final` (fill, GDS and picture), `make equiv`,
`make equiv-routed`, `make check-routed`, `make check-floorplan`,
`make bumps`, `make picture`. Results go to `build/`, which a fresh checkout
does not have. `FLOW_DIR` names another flow folder, and the sign-off
configuration takes the same folder with `-D flow=FOLDER`. The layout
stages run at eight threads (`PNR_THREADS`), the count at which they repeat
exactly; a clean checkout rebuilds the layout above to the same DEF.

## Tools

The project needs the machine's `signoff` command (the sign-off), the team's
synthesis, layout, simulation and equivalence tools (versions and the step
each runs in the Tools document of `tools/`), Verilator, OpenROAD (pictures
and the IR-drop estimate), KLayout, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` simulation models of the macros |
| `model/` | bit-exact reference model in Python |
| `tb/` | top-level testbench |
| `tests/` | unit testbenches, the one-lane run, netlist simulations, the latency run, test cases and planted faults |
| `constraints/` | SDC by mode |
| `flow/` | layout stages and their scripts |
| `tools/` | tool-specific scripts and the make include |
| `signoff/` | sign-off configuration, locked limits, bump file and pending list |
| `eco/` | the release 1.1 ECO (patches and scripts), kept for reference and run at commit 838ff32 |
| `doc/` | specification, interface, unit sections, design review, integration notes, test access, verification plan, target checks, power grid, the release 1.1 ECO plan |
| `runs/` | table and records of the layout runs, and the recorded sign-off figures |
