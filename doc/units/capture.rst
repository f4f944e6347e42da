Capture
-------

1 Function
~~~~~~~~~~

Capture registers the input stream, frames it into sweeps, multiplies every sample by its window coefficient and
writes each accepted sweep into one half of the sweep buffer. When the last word of a sweep is written, the half
and the sweep's descriptor are handed to the FFT. A half is written only by capture and only between the FFT's
release of it and the hand-off of the next sweep written into it.

2 Framing
~~~~~~~~~

A valid beat with ``s_axis_tuser[0]`` set is a start beat and begins a sweep in the direction given by
``s_axis_tuser[1]``. The sweep consists of the start beat and the next 511 valid beats. Cycles without
``s_axis_tvalid`` are gaps and are skipped. Valid beats outside a sweep are ignored.

A start beat that arrives before the current sweep has its 512 beats ends that sweep as a framing error and begins
a new one. The framing error is counted in ``cnt_framing`` and signalled on ``ev_framing``. The cut sweep is not
handed to the FFT, and the half it was written into is free again.

While ``cfg_enable`` is 0 a start flag is treated as an ordinary beat. A sweep already running continues, and no
new sweep begins, so nothing is counted. ``cfg_enable`` is sampled one cycle after the beat is at the port.

3 Window arithmetic
~~~~~~~~~~~~~~~~~~~

The window table holds 512 words of four unsigned 16-bit coefficients, coefficient ``4W + i`` in bits
``16i+15:16i`` of word ``W``. Sample ``s`` of a forward sweep is multiplied by coefficient ``s``. Sample ``s`` of a
backward sweep is multiplied by coefficient ``2047 - s``, so beat ``b`` reads word ``511 - b`` and sample
``4b + i`` takes lane ``3 - i`` of it.

The windowed sample is rounded half up to 16 bits:

.. math::

   v = \left\lfloor \frac{x \cdot w + 32768}{65536} \right\rfloor

Every result lies between -32767 and 32767, so no saturation is needed. The product is formed from two
16 x 8 partial products in the first register stage and summed with the rounding constant in the second.

4 Input normalization
~~~~~~~~~~~~~~~~~~~~~

The descriptor field ``norm`` is the largest shift, from 0 to 15, for which every windowed sample of the sweep
still fits 16 bits after a left shift by it. It is found from the OR of ``v`` for positive samples and ``-v - 1``
for negative ones, over the whole sweep:

.. math::

   \mathrm{norm} = 15 - \mathrm{bitlength}\left(\bigvee_s m_s\right), \qquad m_s = v_s \oplus (v_s \gg 15)

A sweep of zeros and minus ones gets 15, and a sweep that contains -32767 or 32767 gets 0.

5 Pipeline
~~~~~~~~~~

The stages between the port and the skid buffer are listed in the following table. A beat at the port in
cycle ``t`` enters the skid buffer in cycle ``t + 7``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - t + 1
     - Input register, framing, window address
   * - t + 2
     - Window macro inputs registered
   * - t + 3
     - Window macro read
   * - t + 4
     - Read data registered
   * - t + 5
     - Coefficient select and lane order
   * - t + 6
     - Partial products
   * - t + 7
     - Sum and rounding, skid buffer input

The earliest write of a beat into a sweep-buffer macro is at the clock edge that ends cycle ``t + 9``.

6 Skid buffer and drops
~~~~~~~~~~~~~~~~~~~~~~~

The skid buffer holds up to 8 windowed beats ahead of the sweep buffer. Its head is written to the sweep buffer
every cycle, except when the head is a start beat that finds no free half. That start beat waits at the head, and
the beats behind it fill the buffer.

A half is free when capture has not written a sweep into it since reset, or the FFT has released it, or a
framing error has ended the sweep being written into it. A release pulse (``sweep_release`` with
``release_half``) in cycle ``r`` lets a start beat at the head take that half in cycle ``r`` itself. The
sweep's first word then reaches the macro at the edge that ends cycle ``r + 1``. When both halves are free, the
half not taken last is used.

The drop rule is exact. In every cycle the head is examined first. If a beat of a live sweep then arrives while
the buffer holds 8 beats and the head does not leave it in that cycle, every beat in the buffer is discarded and
the sweep of the arriving beat is dropped whole. Its later beats are discarded as they arrive, until the next
start beat. The drop is counted once in ``cnt_dropped`` and signalled on ``ev_drop``. An older sweep that was in
the buffer has already been cut off by a start beat and counts only as a framing error.

A start beat that reaches the skid buffer while ``bist_active`` is 1 drops its sweep in the same way, without
waiting. Its place in the buffer still ends a sweep that is being written, so the framing error is handled in
order.

With beats on every cycle the buffer drains only in gaps. A start beat that waited ``k`` cycles keeps ``k``
more beats in the buffer until the next gap. At back-to-back sweeps (one every 512 cycles) the FFT must
therefore release a half no later than 512 cycles after its ``sweep_ready``, or the wait accumulates from sweep to
sweep until a sweep is dropped.

7 Descriptor and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

A sweep is accepted in the cycle its start beat leaves the skid buffer into a free half. The configuration
inputs are sampled in that cycle into the sweep's descriptor, as listed in the following table.

.. list-table::
   :header-rows: 1

   * - Field
     - Source
   * - ``dir``
     - ``s_axis_tuser[1]`` of the start beat
   * - ``clear``
     - Pending clear of the sweep's direction
   * - ``correct_en``, ``update_en``
     - ``cfg_correct_en``, ``cfg_update_en``
   * - ``update_shift``, ``fit_threshold``
     - ``cfg_update_shift``, ``cfg_fit_threshold``
   * - ``window_start``
     - ``cfg_window_start``, limited to 992
   * - ``norm``
     - Section 4, at the last beat
   * - ``tag``
     - Number of sweeps handed off since reset, modulo 8

``sweep_ready`` is high for one cycle, with ``sweep_half`` and ``sweep_desc``, in the cycle in which the last
word is presented to its macro. The macro writes it at the end of that cycle, so the FFT's first read can follow
at the next edge. ``cnt_accepted`` counts every sweep when it is accepted, so a sweep that a framing error
ends later is counted too. Such a sweep is not handed off and does not use a tag.

Capture keeps one pending clear per direction. It is set by the clk reset and by the rising edge of
``cfg_clear_pulse[d]``, and it is copied into the descriptor of the next accepted sweep of direction ``d`` and
cleared. A dropped sweep does not take it. A sweep that takes it and is then ended by a framing error gives it
back. A clear pulse seen in the cycle a sweep takes the pending clear stays pending for the next sweep.

8 Table access
~~~~~~~~~~~~~~

The register block reads and writes the window table through a four-phase handshake (``win_req``,
``win_ack``, ``win_error``). Each window macro has one port, and capture's reads have priority. An access is
issued in the first cycle in which no framed beat reads the macro that holds the addressed word, and ``win_ack``
rises four cycles later. ``win_rdata`` is loaded at that edge and held until the next access, because capture
can read the macro again before the register block samples the word. ``win_ack`` falls in the cycle after
``win_req`` is seen low.

A sweep reads each macro for 256 consecutive beats, but a backward sweep followed at once by a forward sweep
keeps macro 0 busy for 512 cycles, and start beats of one direction repeated within 256 beats keep one macro
busy for as long as they come. A request that finds no free cycle in 1,024 cycles is therefore given up.
``win_ack`` and ``win_error`` rise together at the end of the last of these cycles, and no access is made.
``win_error`` holds while ``win_ack`` is high and falls with it. The register block answers the command with
SLVERR and leaves ``TABLE_ADDR``, ``TABLE_DATA_LO`` and ``TABLE_DATA_HI`` unchanged. The bound on the write
response is given in the *Mayenite-SJC Interface*, section Table access.

A table written while a sweep is being captured windows that sweep partly with the old and partly with the new
coefficients. The table must be loaded while the input is idle or capture is disabled.

9 Reset
~~~~~~~

The clk reset clears the framing state, the skid buffer, half ownership (both halves free), the pending clears
(both set), the tag, the counters and the table handshake. Datapath registers and the tables keep their
contents. A table access under way when the reset asserts may or may not have written its word.

BIST takes the window and sweep-buffer macros while ``bist_active`` is 1. A sweep being written at that time
completes with undefined data, and the tables must be reloaded after BIST.
