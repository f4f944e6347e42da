Test logic
----------

The test logic consists of an IEEE 1149.1 test access port (``sjc_tap``) in
the ``tck`` domain and a March C- memory BIST controller (``sjc_mbist``) in
the ``clk`` domain. Every macro sits in a wrapper (``sjc_sram_1rw`` or
``sjc_rf_1r1w``) whose multiplexer gives the macro's inputs to the BIST while
``bist_active`` is 1. The TAP starts a run with a level, the BIST runs all 20
macros in parallel, and the TAP reads the result through a status register.

Test access port
~~~~~~~~~~~~~~~~

The TAP has the 16-state controller of IEEE 1149.1 and a 4-bit instruction
register. The instruction register captures 0001 in Capture-IR. After a
reset the TAP is in Test-Logic-Reset with IDCODE selected, and it returns
there from any state after five rising edges of ``tck`` with ``tms`` at 1.
The instructions are listed in the following table. Every unused code
selects the bypass register.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Instruction
     - Code
     - Length
     - Register
   * - IDCODE
     - 0001
     - 32
     - Captures 0x1534C001 (version 1, part number 0x534C, manufacturer identity 0, bit 0 = 1)
   * - BIST_CTRL
     - 1000
     - 1
     - BIST start level
   * - BIST_STATUS
     - 1001
     - 48
     - BIST result, read only
   * - BYPASS
     - 1111
     - 1
     - Captures 0

Every register shifts from ``tdi`` towards bit 0, and bit 0 is the first bit
on ``tdo``. BIST_CTRL captures the present start level, and Update-DR loads
the shifted bit as the new start level. The start level stays as written
until the next Update-DR of BIST_CTRL, a pass through Test-Logic-Reset or
``trst_n``, which clear it. The fields of BIST_STATUS are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Value captured
   * - 0
     - done
     - 1 when the run has finished and the start level is still 1
   * - 1
     - pass
     - 1 when done is 1 and every fail bit is 0
   * - 21:2
     - fail
     - Bit 2 + i is 1 when macro i (see Macro order) read a wrong word
   * - 37:22
     - cycles
     - ``clk`` cycles of the run, 2,565 for a complete run
   * - 47:38
     - reserved
     - 0

The fields from bit 1 up are captured as 0 while done is 0, because the
``clk`` side changes them during a run.

``tdo`` changes on the falling edge of ``tck``. It carries the register bit in
Shift-IR and Shift-DR and is 0 in every other state. The TAP departs from
IEEE 1149.1 as follows:

- There is no boundary-scan register, so SAMPLE/PRELOAD and EXTEST are not
  implemented and their codes select BYPASS.
- ``tdo`` is driven at all times. Its output enable ``tdo_en`` is
  registered on the falling edge of ``tck`` with ``tdo``, is 1 in Shift-IR
  and Shift-DR and 0 in every other state, so a three-state pad or a shared
  TDO line can follow it.
- The instruction register and the start level are loaded on the rising edge
  of ``tck`` that leaves Update-IR or Update-DR, half a cycle after the
  falling edge that the standard gives. No scan sequence can see the
  difference.

BIST sequence
~~~~~~~~~~~~~

The controller runs March C- with solid backgrounds (every bit 0 or every bit
1). Its elements are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - Element
     - Addresses
     - Operations
     - Cycles
   * - 0
     - Ascending
     - Write 0
     - 256
   * - 1
     - Ascending
     - Read 0, write 1
     - 512
   * - 2
     - Ascending
     - Read 1, write 0
     - 512
   * - 3
     - Descending
     - Read 0, write 1
     - 512
   * - 4
     - Descending
     - Read 1, write 0
     - 512
   * - 5
     - Ascending
     - Read 0
     - 256

One sequencer steps through addresses 0 to 255 in every element and drives
all 20 macros with the same operation in the same cycle. A macro of fewer
words takes the operations whose address lies within its depth and is idle
for the others. A register file takes the read on its read port and the
write on its write port, in the same order as a single-port macro. Each macro
has its own copy of the command registers (enable, write, address and one
data bit that drives every data input) next to its wrapper.

A read is checked in a pipeline. The macro returns the word one cycle after
the read, the word goes straight into a register, the next cycle compares it
with the expected background in 16-bit groups, and the cycle after that sets
the macro's fail bit if any group differed. A run therefore takes 2,560
operation cycles and 5 more cycles until ``done`` is set with every fail bit
final, 2,565 ``clk`` cycles in all (1.83 us at 0.714 ns). The sequence finds
stuck-at, transition and address decoder faults and unlinked coupling faults
between words. With solid backgrounds a coupling fault between two bits of
one word is not covered.

Handshake
~~~~~~~~~

The start level crosses from ``tck`` to ``clk`` through a two-stage
synchronizer (``sjc_sync``), and ``done`` crosses back through another one
clocked by ``tck``. The fail bits and the cycle count are held still while
``done`` is 1, so the TAP captures them only when its synchronized copy of
``done`` is 1. A run follows these steps:

1. Select BIST_CTRL and shift in 1. On a rising edge of the synchronized start
   level, ``bist_active`` is set, the results are cleared and the sequence
   starts.
2. Select BIST_STATUS and scan it until done is 1. A run lasts about 92
   ``tck`` cycles at 20 ns, a little less than two 48-bit scans.
3. Read pass and the fail bits from the same scan.
4. Select BIST_CTRL and shift in 0. The synchronized low level clears
   ``bist_active`` and ``done``, and the macros return to the function.
   Done reads 0 within three ``tck`` cycles of Update-DR.

``bist_active`` stays 1 from the start of a run until the start level is
lowered, after the run as well, and ``STATUS.bist_active`` in the register map
shows it. Lowering the start level during a run stops the run, and the
results of a stopped run are undefined.

Macro order
~~~~~~~~~~~

The macros are tested in the order given in the following table, which is
the index of their fail bit. The 1RW ports of the controller carry indexes 0
to 11 and its 1R1W ports indexes 12 to 19.

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 40

   * - Index
     - Instance
     - Macro
     - Function
   * - 0, 1
     - ``u_win_0``, ``u_win_1``
     - fakeram_256x64
     - Window coefficients
   * - 2 to 5
     - ``u_swb_0`` to ``u_swb_3``
     - fakeram_256x64
     - Sweep buffer
   * - 6 to 9
     - ``u_spb_0`` to ``u_spb_3``
     - fakeram_256x64
     - Spectrum buffer
   * - 10, 11
     - ``u_sin_0``, ``u_sin_1``
     - fakeram7_256x32
     - Sine and cosine tables
   * - 12, 13
     - ``u_d128_0``, ``u_d128_1``
     - fakeregfile_128x64
     - FFT delay 128
   * - 14, 15
     - ``u_d64_0``, ``u_d64_1``
     - fakeregfile_64x64
     - FFT delay 64
   * - 16, 17
     - ``u_dsb_0``, ``u_dsb_1``
     - fakeregfile_64x64
     - FFT sub-block delay
   * - 18, 19
     - ``u_ref_0``, ``u_ref_1``
     - fakeregfile_32x46
     - Forward and backward references

Inside each wrapper the macro is the instance ``g_macro.u_macro``.

Resets
~~~~~~

The TAP controller state, the instruction register, the start level and the
``tdo`` and ``tdo_en`` flip-flops clear
asynchronously from ``trst_n``. The top level holds
this clear inactive while ``test_mode`` is 1, so scan shift and capture are
not disturbed. A pulse on ``trst_n`` therefore puts the TAP in
Test-Logic-Reset with IDCODE selected and the start level at 0 while ``tck``
is stopped. The ``clk`` side then sees the low start level and returns the
macros to the function without any ``tck`` edge.

``bist_active`` clears asynchronously when ``rst_n`` falls and stays 0 while
the ``clk`` domain is in reset. The sequencer, the results and ``done`` are
reset synchronously with the rest of the domain. After the reset only a
rising edge of the synchronized start level starts a run, so a start level
that was already 1 during the reset, or that powers up as 1, must be lowered
and raised again. At power-up the BIST therefore never takes the macros.

Tables after a run
~~~~~~~~~~~~~~~~~~

A BIST run overwrites every macro. The window and sine tables must be loaded
again, and both references must be cleared (by a ``clk`` reset or by the two
bits of ``CLEAR``), before the block processes sweeps. Sweep buffer, spectrum
buffer and delay line contents need no restore.
