Corrector
---------

The corrector reads a spectrum half as soon as the FFT has written it, forms
the real spectrum X[k] by the split step, and keeps the split bins in a
rate-matching FIFO until the tracker's fit for the sweep arrives. It then
rotates every bin by the fitted phase, conjugates and turns backward sweeps
into wavenumber order, aligns all bins to one sweep exponent and sends them on
the output stream, two bins a beat. The read side runs at one beat a cycle
whenever the FIFO has room, and the rotation side runs at one beat a cycle
whenever the fit is known and the stream is not stalled.

Read schedule
~~~~~~~~~~~~~

Beat c (0 to 511) needs bins 2c and 2c+1 with their split partners, Z[1024-2c]
and Z[1023-2c]. Z[1023-2c] is the odd bin of word 511-c, and Z[1024-2c] is the
even bin of word 512-c, which is the partner word of beat c-1. In read cycle c
the corrector therefore reads its own word c and the partner word 511-c, and
keeps the partner word in a register for the next beat. For c = 0 the partner
Z[1024] is Z[0], the even bin of word 0. The words read in cycle c are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Word
     - Macro
     - Address
     - Bins used
   * - c
     - 2h + (c mod 2)
     - c >> 1
     - Z[2c] and Z[2c+1], own bins of beat c
   * - 511 - c
     - 2h + 1 - (c mod 2)
     - 255 - (c >> 1)
     - Z[1023-2c] for beat c, Z[1022-2c] for beat c+1

The two words always lie in different macros, so every macro of the half is
read exactly once a cycle, and every word is read twice in the 512 cycles of
a sweep. Word 256 is its own partner for bin 512.

The read of beat 0 is presented to the macros in the cycle after
``spec_last``. The reads run without gaps while the FIFO has room. The
``spec_release`` pulse is asserted, with ``spec_release_half``, in the cycle in
which the last read (beat 511) is presented, so the FFT may write that half
from the next cycle on. When ``spec_last`` of the other half arrives while a
half is still being read, its descriptor and exponents are kept and its reads
start in the cycle after the last read of the current half. At most two halves
are pending.

One lane
~~~~~~~~

With LANES = 1 the FFT writes word w with Z[w] in bits 31:0 and Z[w+512] in
bits 63:32, one word every other cycle, so a sweep takes 1,024 cycles. Beat c
then needs four words, which are read in two cycles with one read per macro
in each. The words of beat c are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 20 34

   * - Cycle
     - Word
     - Macro
     - Address
     - Bin used
   * - First
     - 2c mod 512
     - 2h
     - c mod 256
     - Z[2c], high half from beat 256 on
   * - First
     - (2c+1) mod 512
     - 2h + 1
     - c mod 256
     - Z[2c+1], high half from beat 256 on
   * - Second
     - (1024-2c) mod 512
     - 2h
     - (256 - c) mod 256
     - Z[1024-2c], high half for beats 1 to 256
   * - Second
     - (1023-2c) mod 512
     - 2h + 1
     - 255 - (c mod 256)
     - Z[1023-2c], high half for beats 0 to 255

Beat 0 reads word 0 in both cycles and takes the low half, Z[0], as its own
partner. The own bins are held from the first cycle, and the beat enters the
split with its partners from the second, so the split, the FIFO and the
rotation are those of two lanes and give the same results. The read side
delivers at most one beat every two cycles, and the rotation, which can take
one a cycle, waits for each beat in the FIFO. ``spec_release`` is asserted in
the cycle in which the second read of beat 511 is presented. A read of a new
half starts only in a first cycle, so a ``spec_last`` that arrives in a
second cycle is kept as pending and served in the next one.

Beat 0 reaches the FIFO one cycle later than in the read and split table
below, at L+10. The unit testbench measures 52 cycles from ``spec_last`` to
the first beat with the fit at its latest, 10 cycles from ``fit_valid``, and
20 cycles when the fit comes first. Both lane tables serve the rotation as
with two lanes.

Exponents and alignment
~~~~~~~~~~~~~~~~~~~~~~~

The 16 exponents E[i] of a half and its descriptor are latched with
``spec_last``. The largest exponent Emax is found in two cycles, and the
sweep exponent is Eout = Emax + 1. The shift of group i is s[i] = Emax -
E[i], limited to 31. Bin k belongs to group i = 4 (k mod 4) + ((k >> 2) mod
4), so its group follows from the four low bits of k.

Each mantissa m of a bin and of its partner is aligned to two fraction bits
below Emax before the split, as

   a = floor((floor(8 m / 2\ :sup:`s`) + 1) / 2)

which is 4m rounded to nearest (half up) after the shift. The aligned values
are 18 bits wide. Bins of a group smaller than Emax by 20 or more become 0.
The shift is registered with one bit below the result, and the half-up
rounding is added inside the sums of the next stage.

Split
~~~~~

With A the aligned own bin Z[k] and P the aligned partner Z[1024-k], the
split computes

   S = A + conj P,   D = A - conj P

   X = (S - j W D) / 2,   W = exp(-j pi k / 1024)

S and D are 19 bits wide. The twiddle W = Wc - j Ws comes from the
corrector's own table of cos and sin of pi m / 1024 for m = 0 to 256, scaled
by 2\ :sup:`15` and rounded, so W(0) is exactly 1. Angles beyond an octant use
the symmetry of the table, lane 0 reads the even entries and lane 1 the odd
ones. The result is rounded to one fraction bit below the sweep's own two
guard bits:

   Re X = floor((2\ :sup:`15` Re S + Wc Im D - Ws Re D + 2\ :sup:`16`) / 2\ :sup:`17`)

   Im X = floor((2\ :sup:`15` Im S - Wc Re D - Ws Im D + 2\ :sup:`16`) / 2\ :sup:`17`)

X is a 19-bit signed value in units of 2\ :sup:`Eout-2`. With mantissas of at
most 2\ :sup:`15` in each part, \|X\| stays below 158,300, which fits.

The twiddle products take three real multiplications per bin instead of
four:

   Wc Im D - Ws Re D = Wc (Re D + Im D) - Re D (Wc + Ws)

   Wc Re D + Ws Im D = Wc (Re D + Im D) - Im D (Wc - Ws)

Every product and sum is exact and the result is rounded once, so this form
gives the same bits as the formula above. Re D + Im D is 20 bits wide, and
Wc + Ws and Wc - Ws lie within 46,341 and are 17 bits wide.

Each twiddle term is split into a signed high part of 5 bits and two
unsigned parts of 6 bits, and each part gives a short product of its own. The
parts of a product are summed in the next stage, and the rounding constant
and 2\ :sup:`15` S are added there too. The last stage adds the first product
to both sums. Every sum is kept modulo 2\ :sup:`36`, which holds all bits of
the result. The rounding bits of the alignment enter S, D and Re D + Im D as
single-bit terms of the same addition.

Rate-matching FIFO
~~~~~~~~~~~~~~~~~~

The FIFO holds split beats (two bins of 2 x 19 bits each, 76 bits) in flops.
Each entry is clocked through a clock gate of its own, which is enabled when
the write pointer selects it, so an entry needs no hold multiplexer. A
one-hot read pointer selects the head. The gates are transparent when
``test_mode`` is 1, so scan shifts every entry.

A read is started only while the number of beats read and not yet taken by
the rotation is below the depth, so beats in the read and split pipeline
always have a place. The fit arrives at most 42 cycles after ``spec_last``,
the first beat is issued to the rotation in the cycle after the fit, and its
bins are taken from the FIFO three cycles later. Until then the reads of
cycles L to L+46 (with L the ``spec_last`` cycle) are outstanding, so a depth
of 47 keeps the reads going without a gap. The depth is 48. A larger delay
of the fit, or a stall of the output, fills the FIFO and stops the reads,
which moves ``spec_release`` later, and the FFT holds meanwhile.

Angle
~~~~~

For a forward sweep the bin is turned by exp(+j alpha) with alpha(k) =
-theta(k), and for a backward sweep the conjugate bin is turned by alpha(k) =
theta(k) + 8192 k, which adds the pi k / 1024 of the wavenumber order. Angles
are in units of 2\ :sup:`-24` turn, modulo 2\ :sup:`24`. With ``fit_apply`` = 0
or the sweep's ``correct_en`` = 0, phase0 and slope are taken as 0.

The angle is kept rounded by half a table step, as a(k) = alpha(k) + 8192.
When the fit of the sweep is known, one cycle forms the start a(0) and the
bin step (a fit for the sweep at the head of the queue is used in the cycle
in which it arrives), delta = -slope forward or slope + 8192 backward. Lane 0 then starts
at a(0) and lane 1 at a(0) + delta, and both add 2 delta per beat. Each of
these is one 24-bit addition.

Table lookup and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rounded angle a splits into the quadrant q = a[23:22], the table entry i =
a[21:14] and the offset f = a[13:0] - 8192, so i is the entry nearest to
alpha and f lies in [-8192, 8191]. The lane's table gives C and S, the cosine
and sine of entry i. The offset in radians is formed as

   g = floor(25736 f / 2\ :sup:`11`)

(25736 is 8 pi 2\ :sup:`10`), and the first-order values are

   c = 4C + floor(C / 2\ :sup:`13`) - floor((g S + 2\ :sup:`22`) / 2\ :sup:`23`)

   s = 4S + floor(S / 2\ :sup:`13`) + floor((g C + 2\ :sup:`22`) / 2\ :sup:`23`)

The term C / 2\ :sup:`13` corrects the gain of the 32767 scale of the table to
2\ :sup:`17` for 1.0. Interpolating from the nearest entry halves the offset
against interpolation from the entry below, so the error of the first-order
rule, d\ :sup:`2`/2 for an offset of d radians, stays under 4.7e-6 (0.15 LSB
of a 16-bit value). The quadrant then gives the factor R = (c, s), (-s, c),
(-c, -s) or (s, -c) for q = 0 to 3, with 19-bit parts. The hardware turns
the bin by the quadrant instead, as X j\ :sup:`q`, and multiplies by (c, s),
which gives the same product exactly. \|X\| stays below 2\ :sup:`18`, so
the negations cannot overflow.

Rotation and rounding
~~~~~~~~~~~~~~~~~~~~~

A backward sweep negates Im X first. The product Y = X R is rounded to the
output as

   I = sat(floor((Re X Re R - Im X Im R + 2\ :sup:`18`) / 2\ :sup:`19`))

   Q = sat(floor((Re X Im R + Im X Re R + 2\ :sup:`18`) / 2\ :sup:`19`))

where sat limits to -32768 and 32767. With the turned bin a + jb, the
rotation takes three real products, a (c + s), s (a + b) and c (b - a), and
forms Re = a (c + s) - s (a + b) and Im = a (c + s) + c (b - a) before the
rounding, which is exact. c + s, a + b and b - a are 20 bits wide, because a
loaded table may hold any values. Saturation is reached only when a bin
and its partner are both near full scale with aligned phases. Against a
floating-point split and rotation of the same mantissas, the output differs by
at most 1.5 LSB in each part. The model's own check gives a worst case of 1.01
LSB over 192 sweeps of both directions, with and without correction.

Output
~~~~~~

The output signals are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Value
   * - ``m_axis_tdata[31:0]``
     - Bin 2c, I in bits 15:0 and Q in bits 31:16
   * - ``m_axis_tdata[63:32]``
     - Bin 2c+1, in the same order
   * - ``m_axis_tlast``
     - 1 on beat 511
   * - ``m_axis_tuser[0]``
     - 1 on beat 0
   * - ``m_axis_tuser[1]``
     - Direction of the sweep, 1 for backward
   * - ``m_axis_tuser[7:2]``
     - Eout, signed

Every register of the rotation, from the beat issue to the rounding, runs
on one clock gate. Its enable is a registered advance, so a stall of the
stream holds the whole rotation pipeline.

``m_axis_tready`` comes late from outside the block, so it drives only the
stream register's clock gate, ``m_axis_tvalid``, a load flag and the
accepted-last flag, each through one gate. Every beat that leaves the
pipeline is written into a skid buffer of two entries, after saturation. The
stream register takes the oldest beat of the buffer that it has not yet
presented, or the incoming beat when there is none, whenever it is empty or
its beat is accepted. The data therefore never changes while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low. The load flag
records the take and is applied to the buffer's read index and count one
cycle later, so the advance is formed from registers alone. It stays high
while the count of beats not yet presented, with the incoming beat, is below
two, which leaves room for the beat that the pipeline may still deliver. With
the stream always ready the count stays at 0 or 1, so the output runs at one
beat a cycle.

The exponent and direction in ``m_axis_tuser`` are taken with the first beat
of a sweep. ``m_axis_tvalid`` is cleared asynchronously by the domain's
asynchronous reset and held clear by the synchronous one. ``cnt_output``
counts the sweeps whose last beat has been accepted, one cycle after the
acceptance, and ``ev_sweep_done`` is a two-cycle pulse starting one cycle
after that beat.

The synchronous reset clears the pending halves, the stored fits, the FIFO
pointers, the skid buffer's count and indices and every valid bit of the pipelines, so the unit
starts empty and waits for the next ``spec_last``. A half that was being read
is not released, because the FFT is reset with it. Datapath registers and the
tables keep their contents.

Sine table load
~~~~~~~~~~~~~~~

A request from the register block is served in the first cycle in which no
beat waits to read the tables and no stalled beat waits on the table output,
because the rotation has priority. A write goes to both lane tables in that
cycle, and a read takes lane 0. ``sin_ack`` rises four cycles later, with the
read word held in ``sin_rdata``, and falls in the cycle after ``sin_req``
falls.

While sweeps arrive back to back at the full rate with the output ready, the
rotation reads the tables in every cycle except where a sweep's first beat
is not ready in the cycle after the last beat of the sweep ahead. The first
beat waits for that last beat, so such cycles come only at a boundary where
a sweep's latency from its own ``spec_last`` is longer than that of every
earlier sweep of the run, as many as the cycles by which it is longer, and
the beats keep that offset afterwards. A run of back-to-back sweeps thus
leaves at most the spread of its sweeps' latencies as free cycles, all at
sweep boundaries. An output stall in the middle of a sweep holds the tables
as well. A request that finds no free cycle in 64 cycles is therefore given
up. ``sin_ack`` and ``sin_error`` rise together at
the end of the last of these cycles, and no access is made. ``sin_error``
holds while ``sin_ack`` is high and falls with it. The register block answers
the command with SLVERR and leaves ``TABLE_ADDR``, ``TABLE_DATA_LO`` and
``TABLE_DATA_HI`` unchanged. The bound on the write response is given in the
*Mayenite-SJC Interface*, section Table access.

Beats looked up before the access use the old entry and beats after it the
new one, so a sweep in rotation during a write can mix both. The tables must
be loaded while no sweep is in flight when every bin has to use the same
table.

Latency
~~~~~~~

The read and split pipeline is listed in the following table, with L the
cycle of ``spec_last``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - L
     - Read of beat 0 issued, exponents latched
   * - L+1
     - Read presented to the macros, largest exponent (first half)
   * - L+2
     - Read data registered, largest exponent (second half)
   * - L+3
     - Own and partner bins selected, shifts of the half ready
   * - L+4
     - Alignment shift
   * - L+5
     - S, D and Re D + Im D with the alignment rounding
   * - L+6
     - Split products of the twiddle parts
   * - L+7
     - Product sums
   * - L+8
     - Split sums
   * - L+9
     - Beat 0 written into the FIFO

The rotation pipeline is listed in the following table, with F the cycle of
``fit_valid``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - F
     - Fit taken, start angle and bin step
   * - F+1
     - Beat issued, angles and table address
   * - F+2
     - Table read, offset in radians
   * - F+3
     - Table data registered
   * - F+4
     - Interpolation products, bins taken from the FIFO
   * - F+5
     - Interpolation sums, bins conjugated and turned by the quadrant
   * - F+6
     - Cosine, sine and their sum, operand sums of the bins
   * - F+7
     - Rotation products
   * - F+8
     - Rotation sums and rounding
   * - F+9
     - Saturation, skid buffer written and stream register loaded
   * - F+10
     - ``m_axis_tvalid`` of beat 0

The first beat is therefore valid 10 cycles after ``fit_valid``, within the
16 cycles allowed, when the split beats are already in the FIFO. With the fit
at its latest, 42 cycles after ``spec_last``, the first beat is valid 52
cycles after ``spec_last``, within the 60 cycles allowed. When the fit comes
before beat 0 is in the FIFO, the first beat is valid 19 cycles after
``spec_last``. The unit testbench measures these figures. Consecutive sweeps
follow each other without a gap, because the start angle of the next sweep is
formed while the last beats of the current one are rotated.

Size
~~~~

The unit was synthesized alone at the slow corner with the LVT and SLVT
libraries and a 714 ps clock. The results by block are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Block
     - Cells
     - Registers
   * - Rate-matching FIFO
     - 6,383
     - 3,790
   * - Read schedule and exponents
     - 2,244
     - 799
   * - Split and twiddle table
     - 11,178
     - 1,328
   * - Fits, angles and table port
     - 1,923
     - 690
   * - Interpolation, two lanes
     - 4,723
     - 668
   * - Rotation, two lanes
     - 7,686
     - 624
   * - Stream register, skid buffer and rest
     - 1,069
     - 305
   * - Total
     - 35,206
     - 8,204

Timing is met by the estimate of the synthesis. The multipliers (16 real
products of about 19 x 18 bits) take some 14,000 cells and the FIFO storage
3,648 registers, so these two set the size of the unit.
