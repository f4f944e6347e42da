Mirror tracker
--------------

The tracker snoops the FFT's spectrum writes, keeps the 32 window bins of a
sweep with their split partners, and forms each window bin X[s+i] once both
halves of its pair are known. It multiplies the bin by the conjugate of the
running reference of the sweep's direction, takes the phase of the product
by CORDIC, and fits a line to the phases with weights taken from the
reference power. It then reports the fit to the corrector and moves the
reference toward the corrected window. All arithmetic is in integers and the
unit is bit-exact to its reference model (``model/tracker.py``).

The window start is s = min(window_start, 992), taken from the sweep's own
descriptor. Window bin i (0 to 31) is k = s + i, and its split partner is
m = (1024 - k) mod 1024.

Window pairs
~~~~~~~~~~~~

A spectrum word w carries Z[2w] and Z[2w+1] with their exponents. Each bin
of a written word is stored as a window half when it lies in the window and
as a partner half when its mirror lies in the window, so one bin can fill two
slots (bins 0 and 512 fill both halves of their own slot). The pair of window
bin k is kept in slot k mod 32, whatever the window start. A slot holds
16-bit I and Q and the 6-bit exponent of each half. Each slot also carries
the parity of the sweep that owns it, and the first half of a new sweep that
reaches a slot claims it. Slots 1 and 31 instead have one bank for each sweep
parity, and the first word of a sweep clears the bank of its own parity.
Words may arrive in any order within a sweep.

A slot whose two halves are known is a complete pair. One pair is picked in
each cycle, lowest slot first, and read in the next, and the window index
i = (k - s) mod 32 is formed from the picked slot. The data of a write lands
in the store one cycle after the slot's presence bits, so a pair picked in
the cycle in which its slot is claimed is still read intact. No pair is
picked exactly eight cycles after another, because its bin would then reach
the CORDIC in the cycle in which the earlier bin returns for its second pass.

The next sweep must never claim a slot before the pair of the previous sweep
in it has been read, whatever the two window starts. Since 32 is a multiple
of 4, slot j holds only bins k = j (mod 4) and their partners -k, for every
start. With two lanes, cycle c of pass p writes bins 4q + 2p and
4q + 2p + 1 with q = bitrev8(c), and the low three bits of q are those of
bitrev3(c >> 5). The words of block B = c >> 5 (32 cycles) of a pass
therefore reach only the four slots 4b + 2p + e and -(4b + 2p + e) mod 32,
with b = bitrev3(B) and e = 0 or 1, independent of the start. For the pairs
of a sweep and the claims of the next one, counted in cycles from the first
write of the sweep with sweeps back to back, this gives the following.

* A pair of even k has both halves in one pass. It is complete in pass p of
  the sweep and claimed in pass p of the next sweep, at least 257 cycles
  later.
* A pair of odd k has its pass-0 half in block 7 - B and its pass-1 half in
  block B. It is complete by the end of pass-1 block B, cycle
  256 + 32 B + 31, and the next sweep reaches its slot from the start of its
  pass-0 block 7 - B, cycle 512 + 32 (7 - B). The interval is
  449 - 64 B cycles, at least 65 for B up to 6.
* For B = 7 (slots 1 and 31) the next sweep can claim the slot in the cycle
  after the pair completes. These two slots are banked, so the next sweep
  writes the other bank, and the bank is cleared only by the first word of
  the sweep after, by which time its pair has been fitted.

Reading starts at most 449 cycles after the first write of the sweep: the
preparation ends by cycle 446 (see Sweep sequence), the first pair is picked
two cycles later and read in the cycle after. The following needs only that
reading starts by cycle 481.
The next sweep reaches only slots 0, 1 and 31 in its first 32 cycles, from
cycle 512. The pair of slot 0 is complete from pass 0 and sits in the lowest
slot, so it is read in the first cycle of reading. Every other slot that the
next sweep reaches in its pass 0 is reached from cycle 544, and its pair is
complete by cycle 479, the end of pass-1 block 6. While a pair waits, at
least eight pairs are read in every 16 cycles, so all pairs complete by
cycle 479, at most 32, are read by cycle 544. Even slots of pass 1
are claimed from cycle 768, after the fit. A spectrum hold only delays the
first word of a sweep, and with it every claim of that sweep, while the
pairs of the previous sweep are read as before. The store therefore keeps
every pair until it is read for any two window starts (starts above 992 are
taken as 992), in either direction and under output back-pressure.

One lane
~~~~~~~~

With LANES = 1 the FFT writes word w with Z[w] in bits 31:0 and Z[w+512] in
bits 63:32, one word every other cycle. Pass p (0 to 3) writes the words
w = 4q + p, so each pass writes the bins of one residue r = k mod 4, and word
511 is again written last. The pair store takes bin w from the low half and
bin w+512 from the high half of each word, with the two exponents as given,
and every later step is the same as with two lanes. Word 256 fills both
halves of the slot of bin 256 when that bin lies in the window.

The pair of window bin k holds residues r and -r mod 4. Pairs of even k are
complete within one pass, and pairs of odd k are completed by pass 3. Slot j
is written only in passes j mod 4 and -j mod 4, so the next sweep reaches a
slot at least 257 cycles after its pair completes, and the banks of slots 1
and 31 are not needed with one lane. The unit testbench runs every window
position back to back, with the window start moving by one bin from sweep to
sweep, and measures a latency of at most 40 cycles at L = 1.

Split
~~~~~

The two halves are first brought to the larger exponent
Emax = max(E[k], E[m]). The mantissas of the other half are shifted right
arithmetically by the exponent difference, at most 17 places. With A and B the
sums Z[k] + conj Z[m] and Z[k] - conj Z[m] of the aligned 17-bit mantissas,
the window bin is

   x = ((A 2^15 - j T + 2^15) >> 16),   T = W B

with W = exp(-j pi k / 1024) as a pair of 16-bit values from an octant table,
and X[k] = x 2^Emax. The table holds round(32768 cos(pi n / 1024)) and
round(32768 sin(pi n / 1024)) for n = 0 to 256, limited to 32767. The two
high bits of k select the octant. They reverse the table index
(n = 256 - k mod 256) in odd quarters, swap cosine and sine in the second and
third quarters, and negate the cosine in the upper half. The unit inverts the
two cosine products and adds a carry in place of negating the cosine. The
rounded x is 18 bits wide.

Reference format
~~~~~~~~~~~~~~~~

Each reference macro word holds one bin as two 23-bit two's complement values,
I in bits 22:0 and Q in bits 45:23. One reference unit is 32 units of X, where
X is the exact transform of the windowed samples v[n]. A window bin is brought
to this scale as

   Xa = x 2^(Emax - 5)

with an arithmetic right shift (at most 20 places) when Emax is below 5, and
limited to the range -2^21 to 2^21 - 1 in each part. Since the magnitude of X is at most
2,048 x 32,768 = 2^26, every bin fits this range, and the reference
magnitude stays below 2^21.5. The scale does not depend on the sweep's
exponents, so sweeps with different input normalization update one reference
consistently.

Phase of the product
~~~~~~~~~~~~~~~~~~~~

Before the fit the reference of the sweep's direction is normalized as a
whole. The OR of the one's complement magnitudes of all 64 parts gives its
top bit L, and every part is shifted by L - 16 places (right when positive,
left when negative) to an 18-bit value R. The product of bin i is

   P = x conj(R)

in 37 bits. P is shifted so that its larger part has its top bit at bit 20,
found from the OR of the one's complement magnitudes of both parts. When the
real part is negative, both parts are negated and the angle starts at half a
turn. The CORDIC then runs 16 vectoring iterations on 24-bit values, with
arctangents rounded to 2\ :sup:`-24` turn. The angle register starts with 32
added, so its top 18 bits are the phase a[i] rounded to 2\ :sup:`-18` turn.
The angle error of 16 iterations is below atan(2\ :sup:`-15`), about
5 x 10\ :sup:`-6` turn.

The CORDIC has eight stages, and a value passes them twice: stage k runs
iteration k on the first pass and iteration k + 8 on the second. A new value
can enter in any cycle except the one in which another ends its first pass,
eight cycles after that one entered.

Weights
~~~~~~~

The weights come from the normalized reference R. With
p[i] = R_I[i]\ :sup:`2` + R_Q[i]\ :sup:`2` and pmax its largest value (the
lowest such bin is the base bin b), the weight of bin i is

   v[i] = max(1, p[i] >> h)   when p[i] > 0 and p[i] >= pmax >> (2 fit_threshold)

and 0 otherwise, where h = max(0, bitlength(pmax) - 10), so the peak weight
lies between 512 and 1,023. A fit threshold t therefore keeps the bins whose
reference magnitude lies within 6.02 t dB of the peak, and the default of 4
keeps 24 dB. Bins below it have zero weight whatever their phase, which is
what protects the fit from noise bins. A threshold of 0 keeps only the bins
at the peak power, and the slope is then 0.

Fit
~~~

Only the phases of weighted bins are unwrapped, each against the nearest
weighted bin below it. With n(j) the lowest weighted bin above a weighted
bin j, the difference of bin j (j = 0 to 30) is

   d[j] = a[n(j)] - a[j]

taken modulo one turn as a signed 18-bit value. For the last weighted bin and
for every bin of zero weight n(j) = j, so d[j] = 0 and no phase of a
zero-weight bin enters the fit. A line a ~ c + g i is fitted to the unwrapped
phases of the weighted bins by weighted least squares. Because every
unwrapped phase is the base phase a[b] plus a sum of differences, the slope
and the weighted mean phase are sums over the differences with coefficients
that depend only on the weights:

   slope = sum over j of G[j] d[j],   mean = a[b] + sum over j of H[j] d[j]

With the sums S = sum v[i], M = sum i v[i], Q = sum i\ :sup:`2` v[i], the
tails V[j] = sum over i > j of v[i] and U[j] = sum over i > j of i v[i], and
the determinant D = S Q - M\ :sup:`2`,

   G[j] = (S U[j] - M V[j]) / D,   H[j] = (V[j] - S [j < b]) / S

With no weighted bin, as with a reference of zero power taken from a clear
sweep with the mirror blocked, S and D are 0. The slope is then 0 and phase0
is undefined. The block goes on, and the reference should be cleared again
once the mirror is in view.

The tails do not change from a weighted bin j up to n(j) - 1, so a fit
unwrapped through every bin of the gap would give each of its steps the
coefficients G[j] and H[j]. The single difference d[j] therefore stands for
the whole gap, and the steps through the zero-weight bins drop out.

Difference j can enter the sums once the phases of bins j and n(j) are
known. Difference 30 also waits for bin 31, so that every phase is known
before the last term. One difference enters a cycle, the lowest first,
through one slope and one mean multiplier, and the result does not depend on
the order in which bins complete. The bin n(j) of a picked difference is
looked up and decoded in the cycle after the pick, and both phases and the
coefficients are read in the cycle after that. After the last term the slope
multiplier forms the slope times the centre for the phase at bin 0.

The coefficients are prepared in the cycles before the sweep is fitted, with
a single 30 x 25 multiplier for the squares, the determinant, the centre and
the coefficients. Writes to the coefficient store are registered once, with
their entry decoded, and land a cycle after the product. The weight of the
next difference is read from the store a cycle before it is summed. The
powers and then the weights of the bins are kept in the coefficient store
until the coefficients replace them. The next weighted bin n(j) is recorded
as the weights are formed, in ascending order, and is j itself after reset.
D and S are normalized to 24 bits by a shift (e of D, f of S) and their
reciprocals rD = floor(2^47 / Dn) and rS = floor(2^47 / Sn) are formed by a
restoring divider in 25 cycles. Then, with each numerator shifted like its
denominator,

   G[j] = (Gn[j] rD + 2^24) >> 25,   H[j] = (Hn[j] rS + 2^24) >> 25

in units of 2\ :sup:`-22` (G unsigned 23 bits, H signed 24 bits). The
window centre is c = s 2^16 + ((Mn rS) >> 31), in units of 2\ :sup:`-16`
bin. The sums run in units of 2\ :sup:`-30` turn. The slope sum starts at 32
and adds (G[j] d[j]) >> 10, and its value shifted right by 6 and limited to
24 bits is the slope in 2\ :sup:`-24` turn a bin. The mean sum starts at 32,
adds a[b] 2^12 and (H[j] d[j]) >> 10 modulo 2\ :sup:`30`, and gives the
phase at bin 0

   phase0 = ((mean - ((slope c) >> 10)) >> 6) mod 2^24

so theta(k) = phase0 + slope k passes through the weighted mean phase at the
window centre.

Limits
~~~~~~

A difference is read correctly while the true phase step from a weighted
bin to the next weighted bin, noise included, stays inside half a turn.
Between adjacent weighted bins the specified slope limit is therefore a
quarter of a turn a bin (pi/2 rad) in either direction, which leaves a
quarter of a turn for noise. Across a gap, where the next weighted bin lies g
bins above, the step is g times the slope, so the slope limit across the gap
is a quarter of a turn divided by g. Two reflectors at window offsets 5 to 7
and 19 to 21 (g = 12) are thus fitted correctly up to 1/48 turn a bin with
a quarter of a turn left for noise. Without noise the difference across the
gap is read a whole turn off only above half a turn divided by g (1/24 turn
a bin for this pair), and the model fits it exactly at 0.04 turn a bin. The
residual phase has no limit, because phases and the phase at bin 0 are
binary angles.
The model checks residuals of 0, +-3.0 and +-3.14 rad with slopes of 0,
+-0.01 and +-0.25 turn a bin at window starts 0, 497 and 992, and those two
reflectors over zero-weight bins whose phases change from sweep to sweep at
window starts 0, 37, 497 and 960. The slope output holds -0.5 to just under
0.5 turn a bin.

Against a floating-point fit of the same block floating-point spectrum with
the same weights, the model stays within 2 x 10\ :sup:`-5` turn at the window
centre and 6 x 10\ :sup:`-6` turn a bin in slope, so within about
6 x 10\ :sup:`-3` turn over the 1,024 bins. The CORDIC angle error sets most
of this figure, and peaks narrower than the window make it larger because the
slope rests on few differences.

Peak
~~~~

For every window bin the tracker forms (Xa_I\ :sup:`2` + Xa_Q\ :sup:`2`) >> 12
as an unsigned 32-bit peak power. The largest value, the lowest bin on ties,
gives ``res_peak_bin`` (s + i) and ``res_peak_power``, in units of
2\ :sup:`22` of the power of X.

Reference update
~~~~~~~~~~~~~~~~

After its fit, a sweep with update enabled rotates each window bin by its own
fit and moves the reference toward it:

   Xc[i] = Xa[i] exp(-j 2 pi theta(s+i) / 2^24)
   R[i] = R[i] + ((Xc[i] - R[i]) >> update_shift)

with an arithmetic shift, so a shift of 0 replaces the reference. The
rotation is 16 CORDIC iterations on 24-bit values after a half-turn
pre-rotation, followed by a multiply by 39,797 (2\ :sup:`16` over the CORDIC
gain), rounding by 16 places and the 22-bit limit. The rotation error is
below 2\ :sup:`-14` of the bin's magnitude. The reference moves only by
whole units, so with a large shift a small difference leaves it unchanged.
The fit is used for the update even when correct_en is 0, because the
reference stays aligned to the mirror only if it is written corrected. A
sweep with update_en = 0 leaves the reference as it is.

A clear sweep loads Xa[i] into the reference without rotation, whatever
update_en and update_shift say. It is not corrected, and it raises
``fit_valid`` with fit_apply, phase0 and slope at 0 after the same latency as
any other sweep. The first sweep of each direction after reset is a clear
sweep.

Sweep sequence
~~~~~~~~~~~~~~

The tracker handles one sweep at a time in four steps: preparation of the
coefficients from the reference of the sweep's direction and its own fit
threshold, the fit, the update, and return to idle. Sweep n of a direction is
therefore fitted against the reference as updated by sweep n-1 of that
direction. Its pairs are stored as they arrive, and while the previous sweep
is still being fitted or written back, or the coefficients are being
prepared, complete pairs wait in the store. They are picked at one a cycle
once preparation ends. A clear sweep skips the preparation.

The steps take the following numbers of cycles in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Cycles
     - Start
   * - Fit of sweep n-1
     - 41 or fewer
     - its last spectrum write
   * - Update of sweep n-1
     - 90
     - its fit
   * - Preparation for sweep n
     - 314
     - end of the update
   * - Reading the waiting pairs of sweep n
     - 56 or fewer
     - end of the preparation

The update issues its rotations in groups of eight, and the waiting pairs are
read in the same rhythm, because of the CORDIC's second pass. With sweeps of
one direction back to back, the preparation for sweep n ends at most 447
cycles after the last write of sweep n-1, and the waiting pairs are read
before the last words of sweep n, 512 cycles after it, complete the pairs
that set the latency below. The margin is small, so a longer preparation or
update must be checked with the testbench's sweep over every window
position. A spectrum hold of the FFT only spreads the writes out.

Latency
~~~~~~~

The latency is counted from the cycle in which ``spec_last`` is high to the
cycle in which ``fit_valid`` is high. The stages are listed in the following
table, for a pair completed by the last word with two other pairs picked
ahead of it and two differences picked ahead of its last one, which is the
worst case of the FFT's order over all window positions.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Stage
     - Cycles
     - Running total
   * - Snoop register
     - 1
     - 1
   * - Slot presence
     - 1
     - 2
   * - Pick, after two pairs picked ahead
     - 3
     - 5
   * - Pair read (reference read issued)
     - 1
     - 6
   * - Exponent alignment and twiddle address
     - 1
     - 7
   * - Sum, difference and twiddle table
     - 1
     - 8
   * - Twiddle partial products
     - 1
     - 9
   * - Window bin x
     - 1
     - 10
   * - Conjugate partial products
     - 1
     - 11
   * - Product sum
     - 1
     - 12
   * - Normalization count
     - 1
     - 13
   * - Shift and half-plane rotation
     - 1
     - 14
   * - CORDIC, phase store and first difference pick
     - 16
     - 30
   * - Difference pick, after two differences ahead
     - 2
     - 32
   * - Lookup and decode of the higher bin n(j)
     - 1
     - 33
   * - Difference and coefficient read
     - 1
     - 34
   * - Weighted terms
     - 2
     - 36
   * - Fit sums
     - 1
     - 37
   * - Slope and centre into the slope operand registers
     - 1
     - 38
   * - Slope times centre, on the slope-term multiplier
     - 2
     - 40
   * - Phase at bin 0 and ``fit_valid``
     - 1
     - 41

The partial products of the twiddle and conjugate multiplies are summed by
the adders of the next stage, so each multiply takes one stage of its own.
The fit's two multipliers and the preparation's multiplier split their
second operand into three row groups, which are summed in the stage after.
The slope multiplier's operands are chosen in the stage ahead of it, where
its operand registers take either a difference and its coefficient or, once
the last term is summed, the slope and the centre. The conjugate multipliers
take their reference from two copies of the waiting register, and the peak
power takes its own copy of the scaled window bin, to keep wide fan-outs out
of the multiplier stages.
The last CORDIC iteration is not registered in the CORDIC: the fit writes
its phase to the store and picks differences in the same cycle.
The reference word of a pair is requested in the cycle after the pick and
reaches the product's operand register, shifted, one cycle before it is
needed. The unit testbench measures 41 cycles over every window position from
0 to 992 with sweeps back to back, and 41 in its main plan, which adds two
reflectors over zero-weight bins at window start 300. A word order that
completes four pairs with its last word puts a third pair ahead and adds a
cycle.

Size
~~~~

Synthesis of the tracker alone at the slow corner, with LVT and SLVT cells,
gives 52,412 cells and 10,419 registers, and meets the clock of 714 ps by the
synthesis estimate. A run that keeps the module boundaries splits the cells
as in the following table (54,128 in all).

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Part
     - Cells
     - Registers
   * - Preparation, coefficient store, reciprocals
     - 12,963
     - 2,376
   * - Pair store
     - 9,127
     - 2,881
   * - Fit, phase store, multipliers
     - 7,408
     - 1,125
   * - Update, bin store, gain multipliers
     - 7,082
     - 1,956
   * - Split, twiddle table, multipliers
     - 5,968
     - 567
   * - Conjugate product and multipliers
     - 5,601
     - 460
   * - CORDIC
     - 3,523
     - 640
   * - Peak power
     - 1,733
     - 207
   * - Sequence, reference port, status
     - 723
     - 250

Registers dominate. A stored bit takes a flop, an inverter and a hold
multiplexer, about three cells, and the pair store, the coefficient store
and the update's bin store hold 5,344 bits between them.

The table comes from an earlier RTL. The split multiplier row groups, the
copied operand registers and the registered store write add 345 registers to
it and change the cell count by less than 1,000. The next-bin table of the
preparation and the lookup stage of the fit add 256 registers and about
2,300 cells, and the second bank of slots 1 and 31 adds 157 registers and
333 cells. A synthesis of the tracker alone at 714 ps with the fit's
additions gave 50,398 cells and 11,131 registers, and met the clock by the
synthesis estimate with its latest path in the conjugate product.
