FFT
---

The FFT transforms the 1,024 complex samples z[m] of a sweep in the
sweep-buffer half that capture hands over. A radix-4 first stage reads the
samples n, n+256, n+512 and n+768 together, multiplies each residue r of the
butterfly by W1024^(n r) and feeds the residues to L lanes. Each lane is a
256-point radix-2\ :sup:`2` single-path delay feedback pipeline, so lane
output c of the pass for residue r is Z[4q + r] with q = bitrev8(c). At L = 2
pass p (0 or 1) runs residue 2p in lane 0 and 2p+1 in lane 1, and a sweep
takes 512 cycles. At L = 1 pass p (0 to 3) runs residue p and a sweep takes
1,024 cycles. All arithmetic is in integers and the unit is bit-exact to its
reference model (``model/fft.py``).

Data path
~~~~~~~~~

The widths of the real and imaginary parts at each stage are listed in the
following table. The spans are those of the delay feedback butterflies. Every
width is the smallest that holds the largest magnitude the stage can reach
for any input, and the model checks each of them on every sweep.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Stage
     - Bits
     - Operation
   * - Sweep buffer sample
     - 16
     - z[m] as stored by capture
   * - Input normalization
     - 16
     - z[m] << norm, norm from the sweep's descriptor
   * - Radix-4 butterfly
     - 18
     - sums of four samples turned by powers of -j
   * - Twiddle W1024^(n r)
     - 19
     - lane input
   * - Span 128, span 64
     - 20, 21
     - delays in the 128 x 64 and 64 x 64 register files
   * - Twiddle W256^(n t)
     - 21
     - t = bitrev2 of the two split bits
   * - Sub-block delay and normalization
     - 17
     - 64 x 64 register file, one shift per 64 samples
   * - Span 32, span 16, twiddle W64
     - 18, 19, 19
     - flip-flop delays
   * - Span 8, span 4, twiddle W16
     - 20, 21, 21
     - flip-flop delays
   * - Span 2, span 1
     - 22, 23
     - flip-flop delays, the last with the -j turn
   * - Output mantissa
     - 16
     - (x + 64) >> 7

A delay-line word holds one complex sample, the real part sign-extended in
bits 31:0 and the imaginary part in bits 63:32. In the flip-flop delay lines
every second flop holds the complement of its sample, because the kit's flops
have only an inverted output and can then be chained without inverters.

Rounding
~~~~~~~~

Every rounding adds half of the dropped weight and shifts right
arithmetically, which rounds halves up. Twiddle factors are Q14 values of
cos(2 pi a / 1024) and sin(2 pi a / 1024), rounded to the nearest integer, so
W = 1 is exact at a = 0. They come from a table of 129 entries covering one
octant, and the other octants follow by swapping the two values and changing
their signs. A complex multiply forms the exact products and rounds once, as
(re + 8192) >> 14 and (im + 8192) >> 14. Sums and differences in the
butterflies are exact.

Multiplies
~~~~~~~~~~

Every twiddle multiply takes three pipeline cycles. The twiddle generator
delivers br, bi - br and br + bi as radix-4 Booth digits, with the sign of
each value folded into its digits, so no twiddle value is ever negated by an
adder. In the first octant c >= s, so c + s and c - s are magnitudes that the
generator forms with one adder each. The multiply forms the three products

   k1 = br (ar + ai),   k2 = ar (bi - br),   k3 = ai (br + bi),

and the result re = k1 - k3, im = k1 + k2 is exactly the product of the
four-multiply form. The first cycle forms ar + ai. The second reduces the
Booth rows of each product on its own to a sum and a carry word, so k1 is
reduced once for both parts. Each tree holds eight Booth rows and one row
with the +1 of the last negative row, and takes four levels of full adders.
The rounding half and the sign corrections ride in the row of k1. The third
cycle joins the words of k1 with those of -k3 and of k2 in two more levels,
then adds and rounds. Only the bits up to the rounded result are formed,
since the result is taken modulo its width.

The W16 multiply sees only seven factors W16^k, k = n t in
{0, 1, 2, 3, 4, 6, 9}. Each part of its result is P u + Q v, where P is
16384, 15137 (cos pi/8) or 11585 (sqrt 1/2), Q is 6270 (sin pi/8) or 0,
and u and v are signed sums of the input parts chosen by k. The product is
therefore a sum of shifted rows of u and v, with one constant for each k
that holds the rounding half, the sign corrections and the +1 of every
negated part. These constants are the table's own values, so the results
are those of the general multiply. The lanes decode k into the selections
of u and v in the cycle before the multiply, and each part has its own
row enables. The second cycle keeps the whole sum and carry words of the
eleven rows, and the third adds them and rounds.

Both lanes run the same schedule, so the stage counters, butterfly controls
and twiddles are made once for the unit. Each lane has its own copy of the
butterfly control flops, which drive every operand multiplexer of a stage.
In the first stage each part of each lane takes its residue from a flop of
its own.

Block floating point
~~~~~~~~~~~~~~~~~~~~

The input normalization shifts every sample of a sweep left by ``norm``,
which capture chooses so that each windowed sample still fits 16 bits. The
first stage therefore sees the full 16-bit range, whatever the level of the
sweep.

Each lane then uses convergent block floating point. After spans 128 and 64
and the W256 twiddle, the 256 samples of a pass fall into four independent
sub-blocks of 64 samples, each of which is a 64-point transform of its own.
While a sub-block is written into the sub-block delay, the lane takes the OR
of x XOR sign(x) over the real and imaginary parts of its 64 samples. If the
highest set bit of that OR is bit h, the sub-block needs b = h + 2 bits (b = 1
when no bit is set), and its shift is s = b - 16, from -15 to 5. As the
sub-block leaves the delay 65 cycles later, every sample is shifted left by
-s, or right by s with rounding, so that the largest part of the sub-block
uses the full 16 bits. The remaining six radix-2 stages grow by at most 6.5
bits, which the 23-bit path holds, and the output drops 7 bits.

The exponent of sub-block t of residue r is

   E[r][t] = 7 + s[r][t] - norm,

a signed 6-bit value from -23 to 12. Sub-block t holds the bins k with
r = k mod 4 and t = (k >> 2) mod 4, which leave the lane as its sub-block
bitrev2(t) in time. With I and Q the output mantissas of bin k,

   Z[k] ~= (I + jQ) 2^E[r][t],

where Z is the exact DFT of the integer sequence z.

Spectrum words
~~~~~~~~~~~~~~

At L = 2 cycle c of pass p writes word w = 2q + p, q = bitrev8(c), holding
Z[2w] from lane 0 in bits 31:0 and Z[2w+1] from lane 1 in bits 63:32, each
with I in the low half. Every cycle writes one whole word, and word 511
(p = 1, c = 255) is written last. ``spec_exp_even`` and ``spec_exp_odd`` are
the exponents of the two bins.

At L = 1 the lane produces one bin a cycle, so a word packs two consecutive
lane outputs. Cycles 2m and 2m+1 of pass p give Z[k] and Z[k + 512] with
k = 4q + p and q = bitrev7(m). They are written in cycle 2m+1 as word w = k,
with Z[k] in bits 31:0 and Z[k + 512] in bits 63:32. Both bins lie in the
same sub-block, so ``spec_exp_even`` and ``spec_exp_odd`` are equal. Word 511
(p = 3, m = 127) is again written last. A reader that needs bins 2c and 2c+1
with their split partners Z[1024-2c] and Z[1023-2c] finds them in words 2c,
2c+1, 1024-2c and 1023-2c, each taken mod 512, two in each macro, so it reads
four words for every output beat, in two cycles.

The descriptor ``spec_desc`` is loaded before the first write of a sweep and
stays until the first write of the next. ``spec_exps`` holds E[r][t] at index
4r + t and is complete, for the sweep, when ``spec_last`` is asserted.
``spec_first`` and ``spec_last`` are asserted only together with
``spec_we``.

Sweep buffer reads
~~~~~~~~~~~~~~~~~~

Read j of a pass (0 to 255) presents address {j[0], j[7:1]} to both macros of
the half, word j/2 for even j and word 128 + j/2 for odd j. The two reads j
and j+1 together hold the four inputs of samples n and n+1, which enter the
butterfly in consecutive cycles, so the first stage takes one sample set a
cycle. The FFT reads the first word of a sweep in the cycle after
``sweep_ready`` when it is idle, or in the cycle after the last read of the
previous sweep. One further ``sweep_ready`` is kept until then.
``sweep_release`` is asserted, with ``release_half``, in the cycle of the
last read of a half, and capture may write the half from the next cycle.

Note that the single-port macros return their old word during a write, so
the read data of the last word must be taken before capture writes. It is,
because the pipeline is never held in the cycle after the last read of a
half: a hold can start only after the first spectrum word of a sweep, which
comes 352 pipeline cycles after the sweep's first read, while the last read
of any sweep falls 511 pipeline cycles after its first, and sweeps start at
least 512 cycles apart. An assertion checks this in simulation.

Hold
~~~~

Every register of the first stage and the lanes runs on a clock gated by the
hold, and the delay-line macros and sweep-buffer reads are enabled only while
the pipeline runs. The hold and the spectrum write pulses run on the ungated
clock. A spectrum half belongs to the FFT from its first write until its last
write, and then to the corrector until ``spec_release`` names it. When the
first word of a sweep reaches the output register while its half is still
owned by the corrector, the word stays there without ``spec_we``, and the
pipeline is stopped from the next cycle until the release. A release in the
cycle in which the word arrives lets it be written in the next cycle, so a
corrector that releases in the cycle of its last read costs no cycle. Only
the first word of a sweep can wait. The sweep halves alternate, starting with
half 0 after reset.

The clock gate is open in test mode. The unit therefore has a ``test_mode``
input, and ``fft_gclk_enable`` is tied to 1.

Latency
~~~~~~~

The pipeline latencies, counted in cycles in which the pipeline runs, are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Interval
     - L = 2
     - L = 1
   * - ``sweep_ready`` to the first read of an idle unit
     - 1
     - 1
   * - Read of sample set n to lane input n (first stage)
     - 11
     - 11
   * - Lane input to lane output of the same position
     - 340
     - 340
   * - Lane output to ``spec_we``
     - 1
     - 1
   * - ``sweep_ready`` to the first spectrum write
     - 353
     - 354
   * - Last sweep-buffer read to ``spec_last``
     - 352
     - 352

The lane's 340 cycles are the delays 128 to 1 (255 cycles), the 65-cycle
sub-block delay and 20 register stages: one after each butterfly, three in
each twiddle multiply, two in the normalization and one in the output
rounding. The sub-block delay is written straight from the W256 multiply's
output flops, and its read trails the write by 63 words.

Size
~~~~

The unit alone synthesizes to the sizes in the following table, at the slow
corner with LVT and SLVT cells, a 714 ps clock and 21 ps of uncertainty,
with every register kept. The macros are outside the unit. The slack is the
synthesis estimate, which includes wires and the clock tree. Synthesis
spends spare time on area, so the slack stays near zero at 714 ps. The last
row gives the period of a build for speed instead, which shows the longest
logic between registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - L = 2
     - L = 1
   * - Cells
     - 43,346
     - 25,065
   * - Flip-flops
     - 10,693
     - 6,251
   * - Cell area (um2)
     - 6,861
     - 3,925
   * - Slack (ps)
     - 1
     - 1
   * - Period built for speed (ps)
     - 506
     - 479

Of the L = 2 flip-flops, 4,764 are the flip-flop delay lines of spans 32
to 1, and about 1,050 are the first stage's read, sample and butterfly
registers. Each complex multiply keeps six sum and carry words between its
second and third cycles, about 200 flip-flops.

Accuracy
~~~~~~~~

The model compares the mantissas, scaled by their exponents, with a
double-precision FFT of the same z. The signal-to-noise ratios of three test
sweeps are listed in the following table. Its own check fails below 60 dB.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Sweep
     - norm
     - SNR (dB)
   * - Uniform random samples at full scale
     - 0
     - 64.9
   * - Hann-windowed tone at 32,000 peak
     - 0
     - 78.6
   * - The same tone scaled by 1/300
     - 8
     - 70.2

The random sweep is the worst case. Its energy is spread over all bins, while
each sub-block keeps 6.5 bits of headroom for a tone, so the mantissas of
random data use about 10 of their 16 bits.
