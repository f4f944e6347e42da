==============================
Mayenite-SJC Design Review
==============================

.. sectnum::
   :suffix: .

The plan was reviewed before design work by reviewers who had no part in it
and who worked from the requirements and the plan alone. They worked concrete
cases through it step by step, recomputed its budgets and reported only faults
that they could show with a failing case. Findings R1 to R11 came from that
review, and S1 to S5 from a second review of the revised plan. The plan was
fixed for each of them before the RTL was written, and the *Mayenite-SJC
Specification* holds the result. Later work that changes the architecture is
reviewed in the same way, and its findings are added here.

Findings
========

The findings are listed in the following table. A serious finding breaks a
function or a target, and a minor one breaks a budget or a derivation.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - R1
     - Capture was allowed into a sweep-buffer half once the FFT was 384
       cycles into reading it. With the FFT started 100 cycles late after an
       output stall, capture writes word 28 of macro 0 in the cycle in which
       pass 1 reads word 78 of the same single-port macro, for 100 cycles.
     - Serious
     - Strict ping-pong. A half is writable only after the FFT's last read
       of it, the FFT starts in the cycle after capture's last write, an
       8-beat skid buffer absorbs small start delays, and a sweep that finds
       no free half is dropped whole and counted.
     - Top-level run ``workload`` (512-cycle period, nothing dropped) and run
       ``stalls`` (dropped sweeps whole and counted, every other sweep equal
       to the model).
   * - R2
     - The corrector reads a spectrum half from T+1 to T+512 and the FFT
       writes the next sweep into it from T+513. One cycle of
       ``m_axis_tready`` low at beat 400 moves beat 511 (words 511 and 0) to
       T+513, where it meets the FFT's write of word 0.
     - Serious
     - The FFT holds its lanes, delay-line macros and sweep-buffer reads,
       and the tracker with them, whenever its next write would reach a half
       that the corrector has not released. Only capture drops sweeps.
     - Top-level runs ``stalls`` and ``framing``, with random and with long
       ``m_axis_tready`` stalls under sustained input, every delivered sweep
       equal to the model.
   * - R3
     - Window start written from 100 to 600 at cycle 700 is taken at the next
       start beat (cycle 1,024), after sweep n has already written its pair
       for bin 600 (Z[600] and Z[424]). The pair never completes, or bins of
       two windows are mixed and written into the reference.
     - Serious
     - Settings are sampled when a sweep is accepted and travel with it in
       its descriptor. Every unit uses the copy of the sweep it works on.
     - Top-level run ``config``, which changes window start and update shift
       on every sweep, with sweeps back to back.
   * - R4
     - With a residual of 3.0 rad at the window centre and a slope of 0.02
       rad a bin, nine bins wrap to about -3.1 rad. A least-squares fit of
       the wrapped phases gives 1.23 rad and -0.218 rad a bin, an error of
       about 119 rad 500 bins away, which also enters the reference.
     - Serious
     - Phases as binary angles, and the fit written on the differences
       between neighbouring weighted bins taken modulo one turn, each
       difference added when both of its bins are known. The weights are
       those of S1.
     - Tracker unit test, and top-level run ``edges`` with the residual at 0,
       +-3.0 and +-3.14 rad and slopes up to the tracker's stated limit.
   * - R5
     - ``trst_n`` passed through a two-flip-flop synchronizer never reaches
       the TAP while ``tck`` is stopped, which IEEE 1149.1 allows. The TAP
       state, the instruction and the BIST select stay unknown, and on about
       half of all power-ups the BIST could take the macros in functional
       use.
     - Serious
     - The TAP state and instruction flip-flops reset asynchronously from
       ``trst_n`` (DFFASRHQNx1 with a scan multiplexer). The BIST select is
       cleared by the ``clk`` reset and set only by a synchronized request
       after it.
     - Four-state reset simulation with ``tck`` stopped (no control output
       unknown), and a pulse of ``trst_n`` with ``tck`` stopped during
       traffic in top-level run ``resets``.
   * - R6
     - With a synchronous reset behind two synchronizer and two distribution
       stages, ``m_axis_tvalid`` stays high for 5 to 6 cycles after
       ``rst_n`` falls and about five beats transfer. ``s_axil_awready`` and
       ``s_axil_wready`` can accept a write for two ``aclk`` cycles after
       ``aresetn`` falls.
     - Serious
     - Each domain's reset asserts asynchronously. The port handshake
       flip-flops clear at the assertion of their own domain's reset and stay
       clear until the logic behind them is released. The AXI4-Lite slave
       takes ``rst_n`` through a two-stage synchronizer on ``aclk`` and lowers
       its ready outputs at an ``aclk`` edge.
     - Top-level run ``resets``, with each reset alone and together, in
       mid-traffic, at the minimum length, and an access in the first cycle
       after each reset ends.
   * - R7
     - With quarters numbered by input position, a pass paired bins k = 0 and
       2 (mod 4), so word 0 would get Z[0] in pass 0 and Z[1] 256 cycles
       later, and the macro has no write mask.
     - Serious
     - Pass p produces bins k = 2p and 2p+1 (mod 4), so every cycle writes
       a whole word, and word 511 is still written last.
     - FFT unit test against the model for both passes, and the model's
       own check against a floating-point transform.
   * - R8
     - 20,000 scan flip-flops at 0.36 um2 take 7,300 um2 alone, reset gates
       on every flip-flop add about 1,750 um2 and about 1,600 hold cells are
       needed at the macro inputs. The cells exceed the 11,000 um2 behind the
       255 x 128 um outline, which would sit near 69%.
     - Serious
     - Only control state is reset. The outline is derived again at about
       270 x 135 um and replaced by the first synthesis.
     - Cell count and area of the first synthesis. Utilization of the placed
       design at RTL freeze.
   * - R9
     - The split needs exp(-j pi k / 1024) in the cycles in which the
       rotation reads the lane's single-port sine table for another bin, and
       odd k lies off the table's grid.
     - Minor
     - The corrector and the tracker each have their own twiddle generator
       for the split, counted in the cells.
     - Corrector unit test against the model.
   * - R10
     - The latency list counted 2 stages for the conjugate multiply and 3 for
       interpolation and rotation, against the plan's own 3 stages for a
       complex multiply, and up to four window bins can complete in the last
       cycles against one reference read port.
     - Minor
     - Recounted at 37 cycles, under the limit of 60. The specification
       derives the figure, splits it into a tracker budget of 42 cycles and
       a corrector budget of 16, and sizes the rate-matching FIFO from it.
     - Latency measured from the last FFT write to the first output beat in
       the tracker and corrector unit tests, for windows at both ends of the
       spectrum and the worst case of the bit-reversed order (tracker 40
       cycles at most over every window position, corrector 10 cycles from
       the fit, 52 with the fit at its bound). The top-level testbench sees
       only the ports and measures input to output (904 cycles).
   * - R11
     - With one lane, Z[4k] and Z[4k+1] would share a spectrum word but
       arrive 256 cycles apart.
     - Minor
     - At L = 1 a word packs two consecutive lane outputs, and the corrector
       reads four words for every two beats.
     - L = 1 build and its short test.
   * - S1
     - A fit with constant weights lets noise bins set the correction of the
       whole sweep. With the peak at offsets 14 to 18 and one noise bin at
       offset 5 at 0.25 turn, the slope becomes -0.00096 turn a bin, and a bin
       500 away is rotated by 0.48 turn.
     - Serious
     - Weights from the stored reference power, with zero weight for bins
       near the noise floor. The weights and their normalization are
       prepared at each reference update, outside the latency path.
     - Tracker unit test, and top-level run ``edges`` with a narrow peak in
       noise.
   * - S2
     - Under an output stall five sweeps are in flight (the last beats of A
       in the FIFO, B and C in the spectrum halves, D in the FFT lanes and E
       captured), but per-sweep settings were planned for three.
     - Serious
     - The settings travel with each sweep as a descriptor kept with its
       data. Each buffer half and each pipeline keeps its own copy, for up to
       six sweeps.
     - Top-level run ``stalls``, with long output stalls and settings that
       differ in every sweep.
   * - S3
     - A reference clear applied when it reached the tracker could load a
       sweep that capture had taken with the old window start, so a clear
       written with a new window start made a reference for the wrong bins.
     - Serious
     - A pending clear for each direction, taken by the next accepted sweep
       of that direction and carried in its descriptor. A dropped sweep does
       not take it.
     - Top-level run ``config``, with clears and window changes while sweeps
       are in flight.
   * - S4
     - The AXI4-Lite slave accepted table accesses while the ``clk`` logic was
       in reset. A ``TABLE_CMD`` write accepted during ``rst_n`` waits on a
       handshake that the reset holds cleared, so its response either never
       comes or reports an access that was not made.
     - Serious
     - The AXI4-Lite ready outputs are also held low during the ``clk``
       reset, from the third rising ``aclk`` edge after ``rst_n`` falls (the
       synchronizer on ``aclk``), and an access that the reset interrupts
       completes with SLVERR.
     - Register unit test, and top-level run ``resets`` with table accesses
       cut by each reset.
   * - S5
     - Reading the window at descending addresses does not reverse the four
       coefficients within a word. Sample 4b+i of a backward sweep needs
       coefficient 2047 - 4b - i, lane 3-i of word 511-b, but got lane i,
       up to three coefficients away.
     - Serious
     - A backward sweep reads word 511-b and reverses its four
       coefficients.
     - A window whose 2,048 coefficients all differ, compared exactly, in
       the capture unit test and in every top-level run.

Findings of the design work
===========================

The design work found the following cases, which are listed in the
following table in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - D1
     - The first synthesis of the whole block gave 198,000 cells and 38,000
       registers against the plan's 80,000 instances and 20,000 flops. The
       tracker alone took 65,000 cells for 32 bins a sweep.
     - Serious
     - The units were rebuilt for area with their models unchanged (tracker
       65,000 to 47,000, FFT 58,000 to 43,000, corrector 42,500 to 33,000
       cells), and enables of eight bits and more became clock gates. The
       block still synthesizes to 144,000 cells. L = 2 is kept, since the
       throughput goal of 512 cycles needs it; L = 1 gives 134,000.
     - Synthesis cell count in every layout run (``runs``).
   * - D2
     - Synthesis sized every path until it just met 714 ps, so stages of
       590 to 680 ps of logic looked met and missed by 25 to 90 ps once
       placed.
     - Serious
     - A 40 ps setup margin in synthesis alone, and re-pipelined stages in
       the corrector, tracker and FFT.
     - Runs ``r13-synthesis-margin`` and ``r14-head`` (placed WNS 0.00 ps).
   * - D3
     - The AXI4-Lite ready outputs were ANDed with a ``clk`` flop launched in
       the middle of an ``aclk`` cycle, which left the 700 ps port budget
       short by up to 332 ps.
     - Serious
     - The ready flops are the ports themselves. They clear asynchronously on
       ``aresetn`` and at an ``aclk`` edge on the synchronized ``clk`` reset.
     - Register unit test, top-level ``resets`` runs, placed timing.
   * - D4
     - ``CNT_ACCEPTED`` counted a sweep at its last beat, so a sweep cut
       short by a framing error was not counted, against the interface.
     - Minor
     - Capture counts a sweep when it is accepted.
     - Top-level run ``framing`` and the capture unit test.
   * - D5
     - The stream ready reached the sine-table controls through the
       corrector's pipeline advance in the same cycle, 61 ps short after
       placement with 320 ps outside the block.
     - Serious
     - The ready goes into registers only, behind a two-entry skid buffer.
     - Corrector unit test with random and long stalls; placed timing.
   * - D6
     - With back-to-back sweeps of different window starts, a word of the
       next sweep can claim a window pair slot whose complete pair of the
       previous sweep has not been read. With start 497 and then 495, word
       256 of the next sweep (bins 512 and 513) claims slot 17, which holds
       the unread pair of bin 514 with partner 510. That sweep's fit never
       arrives, and every later sweep is dropped until ``rst_n``.
     - Serious
     - Window bin k is kept in slot k mod 32, so a slot holds bins of one
       residue mod 4 for every start, and only slots 1 and 31 can be
       reached by the next sweep within 65 cycles of their pair completing.
       These two slots have a bank for each sweep parity, as the
       *Mayenite-SJC Specification*, Mirror tracker, section Window pairs
       derives.
     - Tracker unit test that changes the window start between
       back-to-back sweeps over every start at L = 2 and L = 1, and the
       top-level test of a window change between back-to-back sweeps.
   * - D7
     - Capture's skid buffer drains only in input gaps, so an FFT that
       releases a sweep-buffer half later than 512 cycles after taking it
       delays every later sweep until one is dropped.
     - Minor
     - None needed: without output stalls the FFT releases a half 512
       cycles after it starts reading it. Under stalls the later release is
       the intended back-pressure, and capture drops whole sweeps.
     - Top-level ``workload`` run (no sweep dropped at 512 cycles a sweep)
       and the FFT unit test.

Review of the memory clock gates and the table access bound
===========================================================

The change after RTL freeze that drives every macro clock pin through a clock
gate and bounds the wait of a table access was reviewed in the same way, from
the requirements, the *Mayenite-SJC Specification*, the *Mayenite-SJC
Interface* and the changed RTL. Its findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - G1
     - A window table read of word 200 waits while a forward sweep reads
       macro 0 and is issued in a one-cycle input gap before beat 13, so
       capture reads word 13 of the same macro in the next cycle.
       ``win_rdata`` is reloaded from the macro output in every cycle. When
       ``win_ack`` rises on a ``clk`` edge that is also an ``aclk`` edge, the
       register block takes ``win_rdata`` one ``clk`` cycle later, and
       ``TABLE_DATA`` gets word 13 (0xC0DE000DBEEF000D) instead of word 200,
       answered OKAY, with ``TABLE_ADDR`` at 201. With the gap before beats
       12 to 43, every odd position fails (16 of 32). The RTL before the
       change fails in the same way.
     - Serious
     - Done: ``win_rdata`` is loaded only with ``load_pipe[2]`` and held until
       the next access (51be496).
     - Capture unit case ``read_gap`` (32 gap positions), which fails on the
       old RTL with 32 errors and passes now. Top-level run ``limits``: a
       window read pending before a one-cycle gap at each of beats 12 to 43
       returns its word, and fails at the 16 odd positions with
       ``win_rdata`` reloaded in every cycle.

   * - G2
     - The *Mayenite-SJC Interface*, section Table access, now says that a
       SLVERR response means that no access was made and the table is
       unchanged. Section Resets says that an access cut by ``rst_n`` ends
       with SLVERR and the word written or unchanged. A window write to word
       9 with a free port, cut by an 8-cycle ``rst_n`` half a cycle after its
       macro write, is answered SLVERR, and word 9 holds the new data.
     - Minor
     - Done: the *Mayenite-SJC Interface*, sections Table access and Resets,
       say that a refusal at the wait limit makes no access, that a SLVERR
       caused by ``rst_n`` can leave the word written, and that repeating the
       command is correct in either case.
     - Top-level runs ``resets``, which accept both outcomes after ``rst_n``.

   * - G3
     - Two rows of the *Mayenite-SJC Interface*, section Concurrent
       requests, contradict the RTL. The row for a BIST started during
       traffic says that table accesses complete with OKAY, but the
       corrector's table port does not see the BIST, and sweeps accepted
       before it still leave the output. A sine write made during an output
       stall with ``bist_active`` held at 1 is answered SLVERR 34 ``aclk``
       cycles after its acceptance. The row for a window write during capture
       leaves out the refusal. With a start beat every 100 beats, a window
       write and a window read are each answered SLVERR after 514 ``aclk``
       cycles.
     - Minor
     - Done: both rows of the *Mayenite-SJC Interface*, section Concurrent
       requests, state that the access can be refused, with the limits of
       section Table access.
     - Top-level run ``tables`` for a sine refusal under full-rate traffic.
       Top-level run ``limits`` for a window write and read under a start
       beat every 100 beats (SLVERR after 514 ``aclk`` cycles) and for a
       sine write and read during a BIST, refused after 34 ``aclk`` cycles
       with the output stalled and answered OKAY in 4 with the datapath
       idle.

   * - G4
     - The unit sections of the *Mayenite-SJC Specification* still describe
       an unbounded wait. Capture, section Table access, gives at most 256
       cycles plus gaps and no error, but a backward sweep followed at once
       by a forward sweep keeps window macro 0 busy for 512 cycles, and
       repeated start beats keep it busy until the access is refused.
       Corrector, section Sine table load, says that a request waits for a
       pause in the input, where the RTL refuses it after 64 cycles. Register
       block, sections Decoding and byte strobes and Table access, lists no
       SLVERR for a refused command and says that every command increments
       the address. The Known limitations of the *Mayenite-SJC Integration
       Notes* leave out the refusal as well.
     - Minor
     - Done: the capture, corrector and register sections of the
       specification and the Known limitations of the *Mayenite-SJC
       Integration Notes* give the limits, the error bits and the unchanged
       ``TABLE_ADDR`` and ``TABLE_DATA``, and refer to the *Mayenite-SJC
       Interface* for the bounds.
     - Reading of the documents against the RTL; no run.

   * - G5
     - No test reaches the new behaviour. The register unit testbench holds
       ``win_error`` and ``sin_error`` at 0, the capture unit testbench never
       keeps a macro busy for 1,024 cycles, and no top-level run meets
       either limit. A mutant with ``table_made = table_done`` (a refused
       command increments ``TABLE_ADDR`` and loads ``TABLE_DATA``) passes the
       register unit test and all ten top-level runs. Under a start beat
       every 100 beats it leaves ``TABLE_ADDR`` at 8 after a refused write of
       word 7, and a refused read fills ``TABLE_DATA`` with unknown bits.
     - Minor
     - Done: the top-level run ``tables`` reaches the sine limit, the
       top-level run ``limits`` the window limit, and unit cases reach the
       window limit and the refused responses.
     - Top-level run ``tables``: a sine write and a sine read under
       back-to-back sweeps are answered SLVERR within 35 ``aclk`` cycles,
       with ``TABLE_ADDR`` and ``TABLE_DATA`` unchanged, and the run fails
       on the RTL before the change. Capture unit case ``refusal``: under a
       start beat every 100 beats a window read and write are refused
       exactly 1,024 cycles after the request with no macro access, an
       access that meets a gap in the last cycle of its wait is made, and it
       fails on copies of the RTL with the limit at 1,023, 1,025 or 2,048
       cycles or with the error bit never set. Register unit testbench: a
       refused write and read of each table are answered SLVERR with
       ``TABLE_ADDR`` and ``TABLE_DATA`` unchanged, and the mutant
       ``table_made = table_done`` fails it with 16 errors (it passes the
       earlier testbench). The clk side is a testbench responder there, and
       the response bound in ``aclk`` cycles is not checked.

   * - G6
     - The gates cannot bring the static IR drop to its limit. In the
       workload run, over the power window from 16,237 to 24,000 ns, the
       macro clock pins toggle in the following share of cycles: every
       delay-line port 100% (``run`` stays 1), both sine tables 100%, the
       sweep and spectrum buffers 74 to 77%, the window 49 to 51% and the
       references 3 to 13%. Scaling the macro clock power of the r20
       sign-off power report by these shares removes 25.2 mW of 289 mW. The
       IR-drop estimate of the *Mayenite-SJC Power Grid* document on the r20
       layout then falls from 14.00% (VDD) and 8.58% (VSS) at ``u_ref_1`` to
       7.63% and 6.85% at the lane delay lines ``u_d64``, still three times
       the 2.4% limit. The delay lines are clocked in every cycle of the
       heaviest workload, so no gate lowers their power.
     - Minor
     - Done: the denser M5 and M6 grid over every memory, M7 to M9 of
       variant M and the references under a bump column (ab1bd92). The gates
       cut the workload's power from 289.5 to 263.6 mW.
     - Sign-off ``power`` and ``ir`` checks on run ``r21-memory-gates``
       (VDD 1.35%, VSS 1.24% against 2.4%), and the IR-drop estimate on
       it.

Review of the frozen design and its first full pass
===================================================

The frozen design (RTL ff7b7d3, layout ``r20-falling-edge``) was reviewed
from that layout, its whole sign-off run and the documents. Its findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - F1
     - The memories' power in the IR-drop check is the Liberty energy of
       their clock pins plus the array power of the limits, not the
       specification's figure as the records said. ``u_ref_1`` draws 9.2 mW
       in the check, six times 1.5 mW, while idle for most of each sweep.
     - Serious
     - The records and documents were corrected, every memory clock pin is
       gated by its port's enable, and the grid was sized for the check's
       figure.
     - The power table of the *Mayenite-SJC Power Grid* document (r20 and
       r21), the sign-off ``power`` and ``ir`` checks of r21 (263.6 mW,
       1.35% and 1.24%), and the whole run ``r26-recorded-run`` on the final
       layout (262.9 mW, 1.73% and 1.81%).
   * - F2
     - The floorplan placed the densest current of the block farthest from
       the VDD bumps. ``u_ref_1`` was 28 um from the nearest VDD strap and
       had the worst drop on both supplies.
     - Serious
     - The references stand centred under the easternmost VDD bump column,
       and every memory has its own M5 and M6 straps.
     - ``make ir-estimate`` and the sign-off ``ir`` checks of r21 and of
       the whole run ``r26-recorded-run``, whose worst points lie between
       the delay lines.
   * - F3
     - A sine table access could wait forever: with sweeps back to back at
       512 cycles and ``m_axis_tready`` at 1, the corrector reads the tables
       in every cycle, so a ``TABLE_CMD`` write was never answered and the
       AXI4-Lite bus hung.
     - Minor
     - A sine access that finds no free cycle in 64 ``clk`` cycles, and a
       window access in 1,024, ends with SLVERR and no effect. The bounds
       (35 and 515 ``aclk`` cycles to the response) are stated in the
       *Mayenite-SJC Interface*, section Table access.
     - Top-level run ``tables``, which fails on the RTL before the change
       (no response after 2,437 ``aclk`` cycles) and passes now.
   * - F4
     - The floorplan derived the die from each netlist, so a change after
       freeze that added cells would move the outline.
     - Minor
     - The floorplan takes the freeze outline (die 322.272 x 163.620 um) as
       given.
     - The floorplan check, which fails on another outline, and the goal
       ``die_area_um2`` of at most 52,731 um2.

Review of release 1.0 and of the release 1.1 ECO
================================================

Release 1.0 (commit 7bad6a4) was reviewed for chip integration, which gave
findings H1 to H3. The plan of the ECO that answers H1, the *Mayenite-SJC
Release 1.1 ECO: TDO Enable* document, was then reviewed before its patches
were written by a reviewer who had no part in it, working from the
requirements, the specification and the plan, with the 1.0 routed database
to read. That review gave findings E1 to E8. The plan was fixed for each of
them before the patches were written. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - H1
     - ``tdo`` has no output enable. The chip connects ``tdo`` to a
       three-state pad, or to a TDO line shared with another TAP, and the
       1.0 block drives the line low in Run-Test/Idle and every other state
       outside shifting, so the other driver contends with it.
     - Serious
     - Release 1.1 adds the output ``tdo_en``, high exactly in Shift-IR and
       Shift-DR, by an ECO on the routed 1.0 database.
     - The patched testbench's enable check in every TAP access, and the
       netlist BIST run through the TAP on the ECO's routed netlist, which
       samples ``tdo`` under ``tdo_en``.
   * - H2
     - The scan wire margin was 0.06 points (about 500 um of 851,648 um), so
       one badly placed link can fail the 5% target. A new flop placed away
       from the ``tdo`` flop, with a link of some hundreds of micrometres,
       takes the share over 5%.
     - Minor
     - The new flop, its scan multiplexer and the link stand beside the
       ``tdo`` flop, and the share is reported before and after the ECO.
     - ``make scan-wire`` and ``make eco-scan-wire``.
   * - H3
     - The README gave a whole sign-off run as about three and a half hours,
       but since the ``limits`` run joined mutants and coverage it is longer.
       ``make signoff`` from an empty clone of 84e2feb took 5 h 44 min, of
       which the sign-off command took 17,873 s at three jobs (mutants ended
       at 17,036 s).
     - Minor
     - The README states the run times that the runs measure, for the 1.0
       and the ECO configurations.
     - The run records of the ECO.
   * - E1
     - The plan freezes the clock tree, whose sinks are part of it. The new
       flop joins ``_057678_``, the falling-edge clock net of the ``tdo``
       flop, which has one sink in 1.0, so the frozen clock tree comparison
       fails on the new sink.
     - Serious
     - The new flop stands under the frozen table's exceptions, with its
       reason. No clock tree cell is added or moved.
     - The sign-off ``frozen`` check of ``signoff/sjc_tdo_enable.toml``.
   * - E2
     - The plan placed the new scan multiplexer beside the state flops, about
       24 um from the ``tdo`` flop, while it claimed a scan link of a few
       micrometres. The scan wire script also left out the scan input links
       of the 30 multiplexers in front of flops with an asynchronous clear.
       Counted, the 1.0 share is 4.97% (42,324 um), a margin of 258 um.
     - Minor
     - The multiplexer stands beside the new flop at the south edge, and the
       scan wire script counts the multiplexers' scan inputs.
     - ``make scan-wire`` (4.97% on 1.0) and ``make eco-scan-wire``.
   * - E3
     - The plan gave the ``tdo`` output path more than 7 ns of slack. The
       budget is 2 ns (an 8 ns output delay against the rising edge, launched
       on the falling edge), and the 1.0 slack is 1,738 ps at SS.
     - Minor
     - The plan states the 2 ns budget. ``tdo_en`` is expected within the
       same margin.
     - The ECO stage's path report and the sign-off ``slack`` check of the
       ECO.
   * - E4
     - The netlist testbenches and the four-state reset check instantiate
       the block with ``.*`` and do not declare ``tdo_en``, so none of them
       builds on the ECO netlist.
     - Minor
     - The ECO patches them, and the reset checks list ``tdo_en`` among the
       outputs that must be known after reset.
     - ``make eco-netsim`` and ``make eco-xcheck``.
   * - E5
     - No test asserts ``trst_n`` in mid-shift, so an enable that falls only
       at the next falling edge of ``tck`` would pass.
     - Minor
     - The patched testbench asserts ``trst_n`` in Shift-DR and in Shift-IR
       with ``tck`` high, checks ``tdo_en`` low before the next edge, and
       makes an access in the first ``tck`` cycle after the release.
     - Top-level runs of the ECO's bench.
   * - E6
     - The plan promised bounds on cells added, removed and moved and nets
       rerouted, and gave no figures.
     - Minor
     - The plan derives them, and the ECO's sign-off configuration holds
       them as its own goals.
     - The sign-off ``goals`` check of the ECO.
   * - E7
     - The integration notes and the Test Access document say that ``tdo``
       has no output enable and that chain 7 holds 2,126 flops. The
       Interface and the specification have no ``tdo_en``, and the views lack
       it.
     - Minor
     - Each document gains the release 1.1 change, and the views are built
       from the ECO's layout.
     - ``make eco-views``, which checks the views against the ECO netlist.
   * - E8
     - In scan shift ``tdo_en`` is a chain flop and carries shift data, so two
       blocks on one TDO line can both drive it.
     - Minor
     - The integration notes say that ``tdo_en`` is valid only with
       ``test_mode`` low, and that the chip gates the pad enable with test
       mode. Nothing changes in the block.
     - None in the block. The chip's test integration covers it.

Review of the repairs of the fit, the pair store and the register reset
=======================================================================

The three repairs after release 1.1 (no phase of a zero-weight bin in the
fit, the pair store indexed by bin mod 32, and the ``clk`` reset seen by the
``aclk`` side only through its synchronizer) were reviewed from the
documents and the changed RTL by a reviewer who had no part in them. The
reviewer worked cases by hand, ran the tracker unit testbench with a monitor
that flags any claim of a complete, unread pair, a directed plan of 33
weight masks at six window starts and three slopes (793 fits, every one
equal to the model), window changes between back-to-back sweeps with random
FFT holds, and an 8-cycle ``rst_n`` pulse at 240 offsets across table and
register accesses (every access answered exactly once, an interrupted table
access with SLVERR, no AXI4-Lite output changing off an ``aclk`` edge). No
serious finding came out. The top-level bench, synthesis and the netlist
were not part of the review. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - K1
     - The tracker unit said that reading starts at most 446 cycles after a
       sweep's first write. The preparation ends at cycle 446, the restart
       takes a cycle and the pick another, so the first pick comes at 448
       and its read at 449.
     - Minor
     - The tracker unit's Window pairs section gives 449. The argument needs
       a start by cycle 481 and still holds.
     - The reviewer's monitor in the tracker unit testbench (448 in the
       main, window and window-change plans). It is not part of the
       project's testbench.
   * - K2
     - The tracker's Limits said that a slope steeper than 1/48 turn a bin
       takes the difference across a gap of 12 bins a whole turn off. 1/48
       is the limit with a quarter turn kept for noise, and without noise
       the model fits the two reflectors exactly up to 0.0407 and fails
       from 0.0427 turn a bin, near 1/24.
     - Minor
     - The Limits section states both figures. The model checks the two
       reflectors at slope 0 only.
     - None at slopes other than 0.
   * - K3
     - Three rows of two tables of the *Mayenite-SJC Interface* (interrupt
       bit 1, ``CTRL.enable`` set to 0 during a sweep, and the row before a
       read and write in the same cycle) were run together onto single
       lines, so the tables did not build.
     - Minor
     - The rows are split again. Every document of the project now builds
       with docutils without a warning.
     - A docutils build of each document, run by hand.
   * - K4
     - In the tracker's latency table the last phase is stored in cycle 29
       and the last pick made in cycle 31, one cycle before the table's 30
       and 32, while the total of 41 cycles is right.
     - Minor
     - None needed. The table counts the cycle in which each stage's
       register is loaded (``pick_valid`` in cycle 32, ``fit_valid`` nine
       cycles later), and the monitor logged the pick logic one cycle
       before its register.
     - The unit testbench's latency check (41 cycles worst).
