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
     - Phases as binary angles, and the fit written on neighbour differences
       taken modulo one turn, each difference added when the second bin of
       its pair is known. The weights are those of S1.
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
       flip-flops clear at assertion and stay clear until the logic behind
       them is released.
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
       reset, and an access that the reset interrupts completes with SLVERR.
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
     - The ready flops clear asynchronously on either reset and are the
       ports themselves.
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
     - With back-to-back sweeps in a word order other than the FFT's, the
       next sweep's first word can claim a window pair slot of the previous
       sweep before it is read, and that sweep's fit never arrives.
     - Minor
     - None: the FFT's write order is fixed, and every window position in
       that order was simulated back to back.
     - Tracker unit test over all 993 window positions at L = 2 and L = 1.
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
