=============================
Mayenite-SJC Specification
=============================

.. sectnum::
   :suffix: .

Design overview
===============

Mayenite-SJC is the sweep-jitter and phase stabilization unit of one detection
channel of a swept-source OCT receiver. The imaging processor holds two of
them, one for each channel of its polarization-diverse receiver. Each unit
takes the digitizer's sweeps of 2,048 real samples, multiplies them by a
window, transforms them with a 1,024-point complex FFT and a split stage, and
finds the reference-arm mirror in a programmed window of 32 bins. The
mirror's residual phase and its slope across depth are measured against a
running reference, one for each sweep direction, and all 1,024 bins of the
sweep are rotated to remove them.

The block is one flat level, ``sjc``, in ASAP7 at 1.4 GHz, with about 80,000
placed instances and 20 SRAM macros. Its size parameter is ``LANES`` (L), the
number of parallel FFT lanes. The main parameters are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Parameter
     - Value
     - Note
   * - ``LANES``
     - 2
     - 1 is legal and passes a short test, 2 is implemented
   * - Samples a sweep
     - 2,048
     - 512 input beats of four samples
   * - FFT length
     - 1,024 complex points
     - followed by a split stage to 1,024 real-spectrum bins
   * - Mirror window
     - 32 bins
     - first bin programmable from 0 to 992
   * - Sweep period accepted
     - 1,024 / L cycles
     - 512 cycles at L = 2
   * - ``clk``
     - 1.4 GHz
     - a quarter of the 5.6 GS/s sample rate

The digitizer delivers four samples a cycle at 5.6 GS/s, so ``clk`` runs at
1.4 GHz and a sweep takes 512 beats. The laser sweeps at 2 MHz, which is one
sweep every 700 cycles. At L = 2 the block accepts one sweep every 512 cycles
(2.73 MHz), which leaves 27% of the laser's period free. At L = 1 one lane
produces one bin a cycle, a sweep takes 1,024 cycles and the laser is limited
to 1.37 MHz. L = 1 saves about 35% of the logic.

Interfaces
==========

The ports and registers, and what is seen at them, are specified in the
*Mayenite-SJC Interface*. The interfaces are summarized in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 20 45 12 10

   * - Interface
     - Ports
     - Clock
     - Edge
   * - Input stream
     - ``s_axis_tvalid``, ``s_axis_tdata[63:0]``, ``s_axis_tuser[1:0]``
     - clk
     - North
   * - Output stream
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[63:0]``,
       ``m_axis_tlast``, ``m_axis_tuser[7:0]``
     - clk
     - North
   * - Registers
     - ``s_axil_*``, AXI4-Lite with 12-bit address and 32-bit data
     - aclk
     - West
   * - Interrupt
     - ``irq``
     - aclk
     - West
   * - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``
     - tck
     - South
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - shift
     - South
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``aclk``, ``aresetn``
     -
     - South

The input stream has no ready, because the digitizer cannot wait. The output
stream carries two bins a beat, so at L = 2 a sweep leaves in 512 beats, the
same time in which it arrives.

Clocks, resets and modes
========================

Clocks
------

The block has three clocks, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Clock
     - Period
     - Use and relation
   * - ``clk``
     - 0.714 ns
     - Datapath and memory BIST
   * - ``aclk``
     - 1.428 ns
     - Registers and interrupt. Divided by two from the source of ``clk``,
       with rising edges aligned, and timed as synchronous to ``clk``.
   * - ``tck``
     - 20 ns
     - TAP, asynchronous to both

Setup is timed at SS (0.63 V, 100 C), and hold at SS and FF. The uncertainty is
21 ps for setup and 8 ps for hold in every mode.

Resets
------

Each domain has its own active-low reset. The resets of ``clk`` and ``aclk``
assert asynchronously and are released through a two-stage synchronizer and
two registered distribution stages. Only control state is
reset (valid bits, counters, state machines and configuration). Datapath,
delay-line and table registers are not. The flip-flops of each port
handshake (``m_axis_tvalid`` and the AXI4-Lite ready and valid outputs) clear
asynchronously when the reset of their own domain asserts and stay clear
until the domain is released, so no port accepts a transfer while the logic
behind it is in reset. The AXI4-Lite ready outputs are also held low while
the ``clk`` domain is in reset, because the register file reads and writes
``clk`` state. The ``aclk`` side sees the ``clk`` reset only through a
two-stage synchronizer of ``clk_ready`` on ``aclk``, so its logic acts on it
at one ``aclk`` edge, and the ready outputs fall a few ``aclk`` cycles after
``rst_n`` asserts.

The TAP's state and instruction flip-flops clear asynchronously from
``trst_n``, as IEEE 1149.1 requires, so the TAP reaches Test-Logic-Reset with
``tck`` stopped. On the ``clk`` side the BIST select is cleared by the ``clk``
reset and set only by a synchronized TAP request seen after that reset ends,
so the BIST never takes the memories at power-up.

The resets are listed in the following table. Their minimum lengths and
their effects at the ports are given in the *Mayenite-SJC Interface*,
section Resets. The lengths of ``rst_n`` and ``aresetn`` cover the four
release stages and let the ``aclk`` side withdraw a table request through
its synchronizer before the ``clk`` domain leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Reset
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - clk
     - asynchronous
     - fourth rising ``clk`` edge after it rises
   * - ``aresetn``
     - aclk
     - asynchronous
     - fourth rising ``aclk`` edge after it rises
   * - ``trst_n``
     - tck
     - asynchronous, no ``tck`` needed
     - at once

Clock-domain crossings
----------------------

Signals that cross between the domains are handled as listed in the following
table. Because ``aclk`` is derived synchronously from the source of ``clk``,
the crossings between them are timed as ordinary paths and need no
synchronizer, except for ``clk_ready``, whose fall follows ``rst_n``. The
worst of them has one ``clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Direction
     - Signals
     - Handling
   * - aclk to clk
     - Configuration
     - Read directly by the ``clk`` units, and sampled into the sweep's
       descriptor when a sweep is accepted
   * - aclk to clk
     - Reference clear events
     - A pulse one ``aclk`` cycle long, seen by ``clk`` for two cycles. The
       ``clk`` side detects its rising edge, which gives one event.
   * - clk to aclk
     - Interrupt events
     - A pulse held for two ``clk`` cycles, which ``aclk`` samples once.
       Events of one kind are at least four ``clk`` cycles apart.
   * - clk to aclk
     - Counters, fit results, ``bist_active``
     - Read directly by the register file. ``bist_active`` is read through
       a copy registered without its asynchronous clear.
   * - clk to aclk
     - ``clk_ready``
     - Two-stage synchronizer in ``aclk``, because ``rst_n`` clears it at
       any time
   * - aclk and clk
     - Window and sine table accesses
     - Four-phase level handshake. The ``aclk`` side raises the request with
       address and data stable. The ``clk`` side makes the access when the
       macro is free and raises the acknowledge with the read data stable.
       When the macro stays busy past the wait limit of its table
       (*Mayenite-SJC Interface*, section Table access), the ``clk`` side
       makes no access and raises the acknowledge together with an error
       bit, which holds while the acknowledge is high and is read only with
       it. Each side's reset clears its own half.
   * - tck to clk
     - BIST start request
     - Two-stage synchronizer in ``clk``
   * - clk to tck
     - BIST done and results
     - Done passes a two-stage synchronizer in ``tck``. The results are
       stable once done is set, so they are read without one.

Modes
-----

The block is timed in four modes, listed in the following table with the
case analysis that sets each one.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - ``clk``, ``aclk`` and ``tck`` as above
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select 0
   * - shift
     - ``clk``, ``aclk`` and ``tck`` ports each at 5 ns (200 MHz), every
       flip-flop shifting
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - capture
     - the functional clocks
     - ``test_mode`` = 1, ``scan_en`` = 0
   * - bist
     - ``clk`` at 0.714 ns with the BIST controller driving the macros, ``tck``
       as above
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select 1

With ``test_mode`` = 1 the asynchronous resets are held inactive and every
clock gate is open.

Data flow and formats
=====================

Data flow
---------

The units are listed in the following table, in the order that data passes
through them.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Unit
     - Function
     - Memories
   * - ``sjc_capture``
     - Input registers, sweep framing, acceptance into a sweep-buffer half
       through an 8-beat skid buffer, window coefficient read, four pipelined
       16 x 16 window multiplies, peak detection for the input normalization,
       sweep-buffer write, descriptor of each sweep
     - Window coefficients 2 x 256x64, sweep buffer 4 x 256x64
   * - ``sjc_fft``
     - Radix-2\ :sup:`2` first stage fed from the sweep buffer, twiddle
       multiply, then L lanes of 256-point radix-2\ :sup:`2` single-path delay
       feedback pipelines, in convergent block floating point. Writes Z[k] at
       bit-reversed addresses of the spectrum buffer.
     - Delay 128 2 x 128x64, delay 64 2 x 64x64, sub-block delay 2 x 64x64
   * - ``sjc_tracker``
     - Takes the window bins and their split partners from the FFT's writes,
       forms each window bin X[k], multiplies it by the conjugate of the
       running reference, takes phase and magnitude by CORDIC, fits phase
       against bin offset, reports the result and updates the reference
     - Running reference 2 x 32x46, one per direction
   * - ``sjc_corrector``
     - Reads the spectrum buffer in natural order, computes the split with its
       own twiddle generator, waits in a rate-matching FIFO for the fit,
       rotates every bin, conjugates and turns backward sweeps, aligns to the
       sweep exponent, rounds and drives the output stream
     - Spectrum buffer 4 x 256x64, sine table 2 x 256x32, one per lane
   * - ``sjc_regs``
     - AXI4-Lite slave, configuration, status, counters, interrupt, table
       access
     -
   * - ``sjc_tap``, ``sjc_mbist``
     - IEEE 1149.1 TAP and March C- BIST of all 20 macros
     -

Macros, clock gates and synchronizers sit behind wrappers (``sjc_sram_1rw``,
``sjc_rf_1r1w``, ``sjc_clock_gate``, ``sjc_sync``). The memory wrappers hold
the BIST multiplexer and the clock gates of their macro, and the clock gate
wrapper holds the test enable.

Every sweep carries a descriptor, sampled when capture accepts the sweep,
which holds its tag (sweep number modulo 8), direction, clear flag, correction
and update enables, update shift, window start, fit threshold and input
normalization. Each buffer half and each pipeline keeps its own copy, because
up to six sweeps can be in flight under an output stall. The normalization is
known only at the sweep's last beat and is filled in before the sweep is
handed to the FFT.

The arithmetic of every unit is modelled bit-exactly in the reference model,
one file for each unit, and each unit section below gives its accuracy.

Samples and window
------------------

An input sample x is a 16-bit two's complement number, placed in the input
beats as the *Mayenite-SJC Interface* gives in section Input stream.

A window coefficient w is a 16-bit unsigned number of value w / 65536. The
window table holds 512 words of four coefficients. Coefficient c = 4W+i lies
in word W, bits 16i+15 to 16i, and words 256m to 256m+255 lie in macro m.
Sample s of a forward sweep gets coefficient s. A backward sweep arrives in
reversed wavenumber order, so sample s gets coefficient 2047 - s. Capture
then reads word 511 - b for beat b and reverses the order of its four
coefficients, so sample 4b+i meets coefficient i of the reversed word. One
table serves both directions.

The windowed sample is

   v = (x w + 32768) >> 16

with an arithmetic shift. Its magnitude is at most 32,767, so it always fits
16 bits. The input normalization is the largest shift, from 0 to 15, for
which every v of the sweep still fits 16 bits after it.

Sweep buffer
------------

The windowed samples form the complex sequence z[m] = v[2m] + j v[2m+1], m = 0
to 1,023, in arrival order. Half h of the sweep buffer is macros 2h and 2h+1.
Beat b of a sweep goes to macro 2h + b[8] at address b[7:0], as the word
{v[4b+3], v[4b+2], v[4b+1], v[4b]}, which is {Im z[2b+1], Re z[2b+1], Im z[2b],
Re z[2b]} from the most significant half down.

Transform
---------

The FFT computes

   Z[k] = sum over m of z[m] exp(-j 2 pi m k / 1024),   k = 0 to 1,023

of the integer sequence z. It delivers each Z[k] as a 16-bit signed mantissa
pair (I, Q) with a block exponent E, so that Z[k] is approximately (I + jQ)
2\ :sup:`E`. A sweep has 16 exponents E[r][t], with r = k mod 4 and t = (k >> 2)
mod 4 (sub-block t of the lane output of residue r), each signed and 6 bits
wide. Each lane finds the exponent of every 64-sample sub-block while the
sub-block waits in a 64-entry delay.

The block floating point scheme works as follows. The FFT's first stage
shifts the windowed samples of a sweep left by their input normalization, so
that it sees the full 16-bit range, and the exponents account for the shift.
Within a lane, each 64-sample sub-block is normalized by its own exponent
(convergent block floating point), which keeps small sub-blocks from losing
precision to a large one. The corrector finally aligns every bin to one
exponent for the whole sweep, taken from the largest of the 16 exponents, so
the output carries a single Eout. The FFT and corrector unit sections give
the scaling of each stage and the accuracy against a floating-point
transform.

Pass p (0 or 1) of the FFT produces bins k = 4q + 2p in lane 0 and k = 4q +
2p + 1 in lane 1, with q = bitrev8(c) in cycle c of the pass. Both bins of a
cycle go into one spectrum word, so every cycle writes a whole word and word
511 is written last. At L = 1 a spectrum word packs two consecutive outputs
of the lane, as the FFT unit section defines.

Spectrum buffer
---------------

Half h of the spectrum buffer is macros 2h (even words) and 2h+1 (odd words).
Word w, 0 to 511, is {Q[2w+1], I[2w+1], Q[2w], I[2w]} from the most
significant half down, and lives in macro 2h + (w mod 2) at address w >> 1.
Pass p writes word w = 2q + p.

Split
-----

The real spectrum of the windowed sweep is

   X[k] = sum over n of v[n] exp(-j 2 pi n k / 2048),   k = 0 to 1,023

and is formed from Z by

   X[k] = (Z[k] + conj Z[1024-k]) / 2 - (j / 2) exp(-j pi k / 1024) (Z[k] - conj Z[1024-k])

with Z[1024] = Z[0]. The corrector and the tracker each generate the
twiddles of this step themselves, because the sine tables are busy with the
rotation and odd k lies off their grid.

Fit
---

The tracker works on the window bins X[s+i], i = 0 to 31, where s is the
sweep's window start. For each it forms P[i] = X[s+i] conj(R[i]), with R the
running reference of the sweep's direction, and takes the phase a[i] of P[i]
as a binary angle and its magnitude by CORDIC.

The fit is a weighted least-squares fit. The weights come from the stored
reference power, and a bin whose reference power lies near the noise floor
(set by the fit threshold) has zero weight. The phase of a zero-weight bin
does not enter the fit, even between weighted bins, so noise bins cannot set
the correction of the whole sweep. The weights and their normalization are
prepared at each reference update, outside the latency path. The tracker
unit section gives the exact rule.

Phases wrap at half a turn, so the fit is made on phase differences taken
modulo one turn as signed values. Each weighted bin is unwrapped against the
nearest weighted bin below it, so a difference spans a gap of zero-weight
bins where there is one. Each difference is added to the fit sums when both
of its bins are known, so the fit does not depend on the bit-reversed order
in which bins complete. A difference across g bins is read correctly while
the true phase step over them stays inside half a turn, and the tracker unit
section, Limits, gives the slope limits that follow.

The fit gives the correction angle

   theta(k) = phase0 + slope k   (mod 2\ :sup:`24`)

in binary-angle units of 2\ :sup:`-24` turn, with ``phase0`` unsigned and
``slope`` signed, both 24 bits wide.

Reference update
----------------

After its fit, a sweep with update enabled moves the reference of its
direction by

   R[i] = R[i] + ((Xc[i] - R[i]) >> update_shift)

where Xc[i] is window bin i corrected by the sweep's own fit. An update shift
of 0 replaces the reference. A clear sweep loads Xc[i] = X[s+i] without
correction, and its output is not rotated. The reference holds 32 bins of
23-bit I and Q. Sweep n of a direction is fitted against the reference as
updated by sweep n-1 of that direction. When sweeps of one direction follow
back to back, window bins of sweep n that complete before sweep n-1 has
written its update wait for it.

Output
------

The output beats carry two bins each, placed as the *Mayenite-SJC
Interface* gives in section Output stream. Bin k has the value Y[k],
approximately (I + jQ) 2\ :sup:`Eout`, with one signed 6-bit exponent Eout for
the whole sweep. For a forward sweep

   Y[k] = X[k] exp(-j 2 pi theta(k) / 2\ :sup:`24`)

A backward sweep is stored in arrival order, which reverses its wavenumber
axis, so for it

   Y[k] = conj(X[k] exp(-j 2 pi theta(k) / 2\ :sup:`24`)) exp(+j pi k / 1024)

which is its spectrum in wavenumber order. With the correction disabled, and
for a clear sweep, theta is 0. Every bin is aligned to Eout and rounded to 16
bits.

Sine table
----------

Each lane has its own copy of the sine table, with the same content. Entry i,
0 to 255, holds a quarter wave of 1,024 steps a turn: bits 15 to 0 are
round(32767 cos(2 pi i / 1024)) and bits 31 to 16 are round(32767 sin(2 pi i
/ 1024)), both signed. The rotation reads it with first-order interpolation
between entries.

Memories
========

The 20 macros are mapped as listed in the following table. The instance names
are those of the wrappers at the top level, and each wrapper names its macro
``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 17 19 16 48

   * - Function
     - Macro
     - Instances
     - Organization
   * - Window coefficients
     - fakeram_256x64
     - ``u_win_0``, ``u_win_1``
     - 512 words of four coefficients, words 256m to 256m+255 in macro m
   * - Sweep buffer
     - fakeram_256x64
     - ``u_swb_0`` to ``u_swb_3``
     - two halves of two macros, each word four windowed samples
   * - Spectrum buffer
     - fakeram_256x64
     - ``u_spb_0`` to ``u_spb_3``
     - two halves of two macros, even words in one and odd words in the other
   * - FFT delay 128
     - fakeregfile_128x64
     - ``u_d128_0``, ``u_d128_1``
     - one per lane, one complex sample a word
   * - FFT delay 64
     - fakeregfile_64x64
     - ``u_d64_0``, ``u_d64_1``
     - one per lane
   * - FFT sub-block delay
     - fakeregfile_64x64
     - ``u_dsb_0``, ``u_dsb_1``
     - one per lane
   * - Running reference
     - fakeregfile_32x46
     - ``u_ref_0``, ``u_ref_1``
     - forward and backward, 32 bins of 23-bit I and Q
   * - Sine table
     - fakeram7_256x32
     - ``u_sin_0``, ``u_sin_1``
     - one per lane, loaded through the registers

The single-port macros take one read or one write a cycle, and the register
files one read and one write. Read data appear one cycle after the address and
go straight into a register. The write masks of the register files are tied
to all ones. The platform ships no usable simulation model for the register
files, so the project keeps its own model of each macro type with the macro's
pins.

Every macro clock pin is driven through a clock gate of its own, because the
static IR drop charges each pin for every clock edge. The gate of a
single-port macro is enabled by its chip enable, and the write and read clocks
of a register file by its write and read enables, each taken after the BIST
multiplexer. A pin therefore toggles only in the cycles in which its port is
used, by the datapath or by the BIST, and read data hold their value when the
clock stops, as they do with the enable low. The gates are open with
``test_mode`` = 1.

The BIST overwrites every macro, so after a BIST run the window and sine
tables must be loaded again and both references cleared.

Throughput and latency
======================

Buffer ownership
----------------

Every half of the sweep buffer and of the spectrum buffer has one owner at a
time, and passes between its writer and its reader only at the points listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Buffer half
     - Owned by the writer
     - Owned by the reader
   * - Sweep buffer
     - Capture, from the FFT's release after its last read until capture's
       last write of a sweep
     - FFT, from the cycle after capture's last write until its own last read
   * - Spectrum buffer
     - FFT, from the corrector's release until the FFT's last write (word
       511)
     - Corrector, from the cycle after the FFT's last write until its own
       last read

Schedule
--------

The schedule of one sweep with sweeps arriving back to back and the output
always ready is given in the following table. T is the cycle of capture's
last write of sweep n, D the FFT's latency from its first read to its first
spectrum write (352 cycles at L = 2, from the FFT unit section), and F = T +
D + 512 the cycle of the FFT's last write of the sweep.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Cycles
   * - Capture writes sweep n into sweep-buffer half h
     - T - 511 to T
   * - FFT reads half h, both macros in every cycle of two 256-cycle passes
     - T + 1 to T + 512
   * - Capture writes sweep n+1 into half 1-h
     - T + 1 to T + 512
   * - Half h is free for sweep n+2
     - from T + 513
   * - FFT writes the spectrum of sweep n into half g
     - F - 511 to F
   * - Corrector reads half g, both macros in every cycle
     - F + 1 to F + 512
   * - First output beat of sweep n
     - at most F + 60
   * - FFT writes sweep n+2 into half g
     - from F + 513

The FFT reads both macros of a sweep-buffer half in every cycle of both passes,
so capture may write a half only after the FFT's last read of it (strict
ping-pong). At a 512-cycle period this leaves no slack, so the FFT starts a
sweep in the cycle after capture's last write of it, and the 8-beat skid
buffer ahead of the sweep buffer absorbs small delays of a start. A sweep that
finds no half free before the skid buffer would overflow is dropped whole and
counted.

The corrector reads both macros of a spectrum half in every cycle for 512
cycles, because each word is read once for its own bins and once as the split
partner of others. The first output bins need word 511, which the
bit-reversed order writes last, so the corrector cannot start before F + 1.
It therefore reads and splits at once, and the split bins wait in a
rate-matching FIFO until the fit arrives. The FIFO holds the beats split
between F + 1 and the start of the rotation, about 42 beats at the tracker's
budget below, and the corrector unit section gives its depth. In this way the
half is released at F + 512 and a sweep leaves every 512 cycles.

The spectrum side has no slack either. When ``m_axis_tready`` falls, the
rotation holds, the FIFO fills and the corrector's reads fall behind. The FFT
then holds, with a clock enable on every lane register, delay-line macro and
sweep-buffer read, in every cycle in which its next write would reach a
spectrum half that the corrector has not released. The tracker follows the
FFT's writes and holds with it. The held FFT keeps its sweep-buffer half, so
backpressure reaches capture, and only capture drops sweeps, always whole.
Under a long stall the last beats of one sweep wait in the FIFO, two sweeps
fill the spectrum halves, one is held in the FFT lanes and one waits in the
other sweep-buffer half. The descriptors are kept for up to six sweeps in
flight, one more than this case needs.

The workload run of the top-level testbench measures the steady-state period
with sweeps arriving back to back and the output always ready, and reports it
as ``FIGURE sweep_cycles N``. The specification's limit is 512 cycles.

Latency
-------

The latency from a sweep's last FFT write (word 511) to its first output beat
is at most 60 cycles with the output ready. Most window pairs are complete
before the last write, but pairs whose bins lie at either end of the spectrum
can complete in the last cycles, so the whole path from the reference read to
the output register lies inside the bound. The planned stages are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Stage
     - Unit
     - Cycles
     - Running total
   * - Split twiddle of the window bin
     - tracker
     - 4
     - 4
   * - Queueing of up to four late window bins at the single reference read
       port
     - tracker
     - 2
     - 6
   * - Reference read
     - tracker
     - 2
     - 8
   * - Conjugate multiply
     - tracker
     - 3
     - 11
   * - CORDIC phase and magnitude
     - tracker
     - 10
     - 21
   * - Fit sums
     - tracker
     - 1
     - 22
   * - Fit result
     - tracker
     - 4
     - 26
   * - Phase at bin 0 and first angle
     - corrector
     - 2
     - 28
   * - Table read
     - corrector
     - 2
     - 30
   * - Interpolation and rotation
     - corrector
     - 5
     - 35
   * - Alignment and rounding
     - corrector
     - 1
     - 36
   * - Output register
     - corrector
     - 1
     - 37

The planned stages reach the first beat after 37 cycles. The bound is shared
out as follows. The tracker must raise its fit at most 42 cycles after the
last write, for any window position and the worst arrival order, with the
reference read included. The corrector must then drive its first output beat
at most 16 cycles after the fit. Together these give 58 cycles, 2 below the
limit, and leave the tracker 16 cycles and the corrector 5 cycles of margin
over the planned stages, for the weighted fit and for timing repair. The
exact stage counts are given in the tracker and corrector unit sections. The
figure that counts is the measured one, from the unit testbenches (window
positions at both ends of the spectrum and the worst case of the bit-reversed
order) and from the top-level testbench.

The update of sweep n-1 of a direction, with the preparation of its weights,
must end, and the window bins of sweep n that waited for it must be
processed, before the last spectrum write of sweep n. At least 512 cycles
separate the two last writes, so the update does not lengthen the latency.

Units
=====

The arithmetic, pipelines and exact figures of each unit are given in the
following sections.

.. include:: units/capture.rst

.. include:: units/registers.rst

.. include:: units/fft.rst

.. include:: units/tracker.rst

.. include:: units/corrector.rst

.. include:: units/test.rst

Test
====

Scan
----

Every flip-flop is a mux-scan flip-flop on one of 16 chains, the longest and
the shortest within 8 flip-flops of each other. With about 20,000 flip-flops
(an estimate until the first synthesis) a chain holds about 1,250 of them,
and a load at 200 MHz takes about 6.3 us. The chains are stitched in
placement order after the first global placement, and their wiring must stay
under 5% of the routed signal wirelength. Once the clock trees are built, the
flip-flops of each chain segment are put in a new order that is short in wire
and seldom steps between flip-flops whose clock paths part high in the tree.
The 5% derates act on the latency that launch and capture do not share, so
such a step needs hold cells at FF, and each hold cell adds routed scan wire.
The order prices a step by the hold cells that the routed layouts needed at
its unshared latency (none below about 70 ps, one near 100 ps and two above
250 ps). A low-transparent lockup latch
(DLLx1) sits at every step of a chain between the ``clk``, ``aclk`` and
``tck`` trees. In shift all three clock ports carry the 200 MHz tester clock,
and placement-ordered chains that cross the trees must stay hold-clean in
shift at FF.

ASAP7 has no scan flip-flop with a reset, so every asynchronously reset
flip-flop is a DFFASRHQNx1 with its own scan multiplexer, and its reset is
held inactive in shift and capture by ``test_mode``. Clock gates are ICG cells
whose test enable is ``test_mode``, so every gate is open in shift and
capture. ``scan_out`` is tied low in the RTL and connected when the chains are
stitched.

Memory BIST
-----------

March C- runs on all 20 macros at once, started and read through the TAP.
The algorithm makes ten passes over the words, one operation a cycle, so a
256-word macro takes 2,560 cycles and the 128-word delay lines 1,280. With
the synchronization of start and done the run is far under the specification's
bound of 40,000 ``clk`` cycles. The BIST reports done, pass and fail for each
macro and its cycle count, as the test unit section describes. The final
routed netlist runs the BIST and a shift through every chain in simulation.

Floorplan
=========

Outline
-------

The outline is derived from the planned cell area and the macro area at 63%
utilization, in a 2:1 rectangle with the long side north. The cell figure is
an estimate that the first synthesis replaces. The derivation is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Count
     - Area (um2)
   * - Scan flip-flops at 0.36 um2
     - 20,000
     - 7,300
   * - Other cells
     - 60,000
     - 6,000
   * - Hold cells at the macro inputs
     - 1,600
     - 200
   * - Cells, total
     - 81,600
     - 13,500
   * - fakeram_256x64 (16.72 x 42.00 um)
     - 10
     - 7,022
   * - fakeram7_256x32 (8.36 x 42.00 um)
     - 2
     - 702
   * - fakeregfile_128x64 (8.36 x 33.60 um)
     - 2
     - 562
   * - fakeregfile_64x64 (8.36 x 28.00 um)
     - 4
     - 936
   * - fakeregfile_32x46 (6.08 x 16.80 um)
     - 2
     - 204
   * - Macros, total
     - 20
     - 9,427
   * - Core at 63% ((13,500 + 9,427) / 0.63)
     -
     - 36,390

A 2:1 core of 36,390 um2 is about 270 um wide and 135 um high.

The first synthesis of the whole block replaced these figures. The flow sizes
the core from the synthesized cell area in the same way. The outline at RTL
freeze (RTL ff7b7d3, run ``r20-falling-edge`` of the layout runs record) is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Synthesized cells (registers)
     - 143,751 (33,993)
   * - Cell area, macros excluded
     - about 22,500 um2
   * - Core at 63%
     - 317.952 x 159.300 um
   * - Die, with a 2.16 um margin
     - 322.272 x 163.620 um (0.0527 mm2)
   * - Utilization after placement
     - 70%

The cell area is 1.67 times the plan's 13,500 um2. The units were rebuilt for
area once, and the rest is listed as open in the design review (finding D1).
The outline above is that of RTL freeze and stays fixed. The floorplan takes
it as given, so a later netlist changes the utilization and never the die.

Measured size
-------------

The block was counted on the synthesized and the routed netlist of run
``r39-priced-links`` by ``flow/size_table.py``, which sorts every cell into a
class and takes the areas from the cell and macro LEFs. Fill, tap and decap
cells are left out. The counts are compared with the first estimate in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Estimate
     - Synthesis
     - Routed
     - Routed area (um2)
   * - Registers
     - 20,000
     - 34,428
     - 34,428
     - 12,656
   * - Inverters at register outputs
     - 0
     - 10,930
     - 10,821
     - 526
   * - Clock gates
     - 0
     - 1,405
     - 1,405
     - 369
   * - Clock tree buffers and inverters
     - 0
     - 1
     - 3,509
     - 796
   * - Hold and delay cells
     - 1,600
     - 0
     - 10,029
     - 820
   * - Lockup latches and scan multiplexers
     - 0
     - 0
     - 40
     - 6
   * - Other logic
     - 60,000
     - 98,248
     - 108,433
     - 12,840
   * - Cells, total
     - 81,600
     - 145,012
     - 168,665
     - 28,013
   * - Macros
     - 20
     - 20
     - 20
     - 9,427

The units take the shares in the following table of the routed netlist,
macros included. A cell without a unit in its name is counted in the unit
that most of its neighbours have.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - Tracker (``u_tracker``)
     - 56,981
     - 11,288
     - 9,539
   * - FFT (``u_fft``)
     - 47,761
     - 10,689
     - 8,192
   * - Corrector (``u_corrector``)
     - 43,352
     - 8,290
     - 6,975
   * - Capture (``u_capture``)
     - 9,508
     - 2,031
     - 1,527
   * - Memory BIST (``u_mbist``)
     - 4,526
     - 1,620
     - 909
   * - Registers, TAP and resets
     - 2,729
     - 510
     - 389
   * - Memory wrappers with their 20 macros
     - 3,273
     - 0
     - 9,767
   * - Not assigned
     - 555
     - 0
     - 137

The routed block holds 168,665 cells besides its 20 macros, about twice the
estimate of 81,600. The difference has four main sources.

- The kit's scan flip-flops have an inverted output only, and synthesis keeps
  the RTL's register polarity, so about 10,800 inverters follow register
  outputs. The estimate counted none.
- The tracker keeps its pair store, coefficient store, bin store and phase
  store in flip-flops (about 6,300 of its 11,288 registers), and the
  corrector's 48-entry rate-matching FIFO takes another 3,648. With the hold
  multiplexer of each stored bit, a stored bit costs about three cells.
- The clock trees add 3,509 buffers and inverters, which the estimate did
  not count.
- Hold repair adds 10,029 cells against the 1,600 estimated at the macro
  inputs. 4,820 hold cells and buffers drive scan links, where neighbouring
  flip-flops of a chain give the shortest paths in shift.

The rest of the logic, 98,248 cells after synthesis against 60,000
estimated, lies mainly in the three large units.

Regions
-------

The regions follow the data flow, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - North band, full width
     - Input and output registers in pin order, the four window multiplies
       under their sample's pins, the output register of bin 0 in the west
       half and of bin 1 in the east half
   * - North macro row, west of centre
     - Window coefficients and sweep buffer, pins facing the FFT's first stage
   * - North macro row, east of centre
     - Spectrum buffer and sine tables, pins facing the corrector
   * - Centre
     - FFT lanes running west to east, first stage under the sweep buffer,
       last stage under the spectrum buffer, lane 0 above lane 1
   * - South row
     - Delay-line macros of both lanes, under the stages that use them
   * - East centre
     - Tracker and its reference macros, next to the spectrum buffer
   * - West
     - Register block, next to the AXI4-Lite pins
   * - South centre
     - TAP, BIST controller, clock entry

The macro pins lie on the left edge on M4, so neighbouring macros are mirrored
in pairs to share one pin channel. The north macro row holds about 184 um of
macro width (100 um west, 84 um east) of the 270 um edge, which leaves
channels for the data that leave the north band and come back from the FFT.

Pins
----

The pins are placed on the edges in the order given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Edge
     - Layer
     - Pins
     - Order
   * - North
     - M5
     - 142
     - From the west corner: ``s_axis_tdata[n]`` then ``m_axis_tdata[n]`` for
       n = 0 to 31, then ``s_axis_tvalid``, ``s_axis_tuser[0]``,
       ``s_axis_tuser[1]``, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tlast``, ``m_axis_tuser[0]`` to ``m_axis_tuser[7]``, then
       the data pairs for n = 32 to 63. The valids, ready and sideband sit
       in the middle because each reaches registers along the whole edge.
   * - West
     - M4
     - 107
     - From the north corner: write address, write data (``s_axil_wvalid``,
       ``s_axil_wready``, ``s_axil_wstrb``, ``s_axil_wdata``), write
       response, read address, read data (``s_axil_rvalid``,
       ``s_axil_rready``, ``s_axil_rresp``, ``s_axil_rdata``), then ``irq``,
       each bus from bit 0
   * - South
     - M5
     - 44
     - From the west corner: ``scan_in[i]`` and ``scan_out[i]`` in pairs for
       i = 0 to 8 (``scan_out[5]`` before ``scan_in[5]``), ``clk``,
       ``rst_n``, ``aclk``, ``aresetn``, ``scan_in[9]``, ``tck``,
       ``scan_out[9]``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``,
       ``test_mode``, ``scan_en``, then ``scan_in[i]`` and
       ``scan_out[i]`` in pairs for i = 10 to 15

This is the stream hub's order on the north edge, so sample i of the input
beat lies over the i-th quarter of the edge, above its window multiply. The
clocks enter near the middle of the south edge.

Layers and power
----------------

Signals use M1 to M7. M8 and M9 carry only power, and the supply (``VDD``
and ``VSS``) comes from bumps at 50 um pitch on M9 across the block. The
standard-cell rails on M1 and M2 are strapped up to M8 and M9 by the power
grid, whose lower straps are set from the IR budget below.

Budgets
=======

Timing
------

The logic that fits in one ``clk`` stage is derived in the following table,
for a scan flip-flop at the slow corner. The 5% derate applies to the
launching clock-to-output and the logic.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 714
   * - Setup uncertainty
     - 21
   * - Setup time
     - about 20
   * - Left for clock-to-output and logic, before derate
     - 673
   * - The same after 5% derate (673 / 1.05)
     - 641
   * - Clock-to-output
     - about 60
   * - Logic per stage
     - about 580

A 16 x 16 multiply therefore takes two stages (partial products, then sum), a
complex multiply three, and a stage holds at most one 24-bit carry-propagate
adder, or one 4:1 multiplexer level with a small adder. A macro's read data
arrive after 218 ps (an estimate, because the SRAM model is typical-only, so
240 ps with a 10% derate) and go straight into a register. Macro inputs come
from registers.

The port budgets leave the following room inside the block. The stream ports
have 320 ps of external delay, so 714 - 320 - 21 = 373 ps remain for the pin,
the wire and the setup of the input register, and for the clock-to-output
and wire of the output register. The stream ports are therefore registered
at the pin with no logic between. The AXI4-Lite ports have 700 ps of external
delay in a 1,428 ps period, which leaves about 700 ps. The TAP ports have 8 ns
in a 20 ns period, and ``tdo``, launched on the falling edge of ``tck``, has
10 - 8 = 2 ns, and so has ``tdo_en``.

Under the SLVT cap the critical paths are the capture window multiply, the
FFT twiddle multiplies and the path from a sine table read to the rotation.

Hold
----

The macro inputs need about 50 ps of hold at every corner (an estimate, from
the typical-only SRAM model), against about 34 ps of clock-to-output of a
scan flip-flop at FF and 8 ps of hold uncertainty. Without a clock plan for
the macros that costs about 1,600 hold cells, so the macros' clock pins, each
behind its clock gate, are placed early on the tree, and room for the rest is
kept in the outline.

Threshold voltage
-----------------

SLVT cells may make up at most 28% of all cells, about 23,000 of the planned
81,600. LVT is unrestricted.

Power and IR drop
-----------------

The power at sustained full-rate sweeps, the heaviest workload, was first
estimated at 108 to 138 mW, with 3 mW for each 256-word macro and 1.5 mW for
each other macro. The sign-off measures it on the routed netlist, with the
activity of the workload run, and gives each memory the Liberty energy of its
clock pins (1.345 pJ on every rising edge, about 3.8 mW a pin at 1.4 GHz)
plus that array power. A memory clock pin is therefore driven through a
clock gate that is open only in cycles in which its port is used (section
Memories). The measured figures of run r21 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Count
     - mW
   * - Memories (clock pins and array power)
     - 20
     - 131.5
   * - Registers
     - 34,011
     - 59.9
   * - Clock tree
     - 3,414
     - 23.6
   * - Other cells
     - 134,245
     - 48.6
   * - Total
     -
     - 263.6

Over the 0.0506 mm2 core this is 5.2 W/mm2, so static IR drop is the hardest
power target. The specification's limit is a drop of 3% per rail at 1.25
times the workload's power. The drop scales with the current, so the limit is
3% / 1.25 = 2.4% at the workload's power, about 17 mV of the 0.7 V supply.
The block is flat and its bumps sit on its own M9, so no other level shares
this budget. The bumps stand 50 um apart along and across the M9 straps of
each supply, in a checkerboard centred on the die: 24 on ``VDD`` and 21 on
``VSS`` over the frozen outline. The grid and the measured drop (1.35% on
``VDD`` and 1.24% on ``VSS`` in r21) are given in the *Mayenite-SJC Power
Grid* document.
