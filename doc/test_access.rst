===========================
Mayenite-SJC Test Access
===========================

.. sectnum::
   :suffix: .

Mayenite-SJC is tested through 16 mux-scan chains and a March C- memory BIST
that is started and read through an IEEE 1149.1 test access port (TAP). This
datasheet gives the chains, the TAP registers and the sequences that a tester
or the chip's test controller applies. The design of the test logic is
described in the *Mayenite-SJC Specification*, sections Test and Test logic.

Test modes
==========

The block is used in the modes listed in the following table. ``trst_n``,
``rst_n`` and ``aresetn`` are held inactive by ``test_mode`` in shift and
capture.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 30 34

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Use
   * - func
     - 0
     - 0
     - ``clk`` 1.4 GHz, ``aclk`` 700 MHz, ``tck`` up to 50 MHz
     - Functional operation
   * - shift
     - 1
     - 1
     - One tester clock of up to 200 MHz on ``clk``, ``aclk`` and ``tck``
     - Load and unload of the chains
   * - capture
     - 1
     - 0
     - The functional clocks
     - Capture of the logic response
   * - bist
     - 0
     - 0
     - ``clk`` and ``tck`` as in func
     - Memory BIST, started and read through the TAP

Scan chains
===========

Chains
------

Every flip-flop of the block is a mux-scan flip-flop on one of 16 chains.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains of the
final layout (run ``r39-priced-links``) are listed in the following table. The
chain description of each build (``sjc_chains.txt`` among the views) gives
the same columns, the clock and edge of every flip-flop in chain order, and
the lockup latches with the flip-flops on either side.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 50

   * - Chains
     - Length
     - Lockups
     - Inversion
     - Clocks
   * - 0, 1, 2
     - 2,152
     - 1
     - 0
     - ``clk``, then ``aclk``
   * - 3
     - 2,151
     - 1
     - 1
     - ``clk``, then ``aclk``
   * - 4, 5, 6, 9, 10, 12, 13, 14
     - 2,152
     - 0
     - 0
     - ``clk``
   * - 11, 15
     - 2,151
     - 0
     - 1
     - ``clk``
   * - 7
     - 2,151
     - 1
     - 1
     - ``clk``, then ``tck``
   * - 8
     - 2,152
     - 2
     - 0
     - ``clk``, then ``tck``; the last two flip-flops on the falling edge

The 16 chains hold 34,428 flip-flops and 7 lockup latches. Every flip-flop
passes its inverted output (QN) to the next scan input and no scan path holds
an inverter, so a chain of odd length delivers the complement of the bits
shifted in (inversion 1). A lockup latch (DLLx1, open while its clock is low)
sits where a chain passes from one clock tree to another. The last two
flip-flops of chain 8 are the ``tdo_en`` and ``tdo`` flip-flops of the TAP,
which are clocked on the falling edge of ``tck``.

Shift and capture
-----------------

A scan test follows these steps.

1. Set ``test_mode`` to 1. This holds the asynchronous resets inactive and
   opens every clock gate. ``trst_n``, ``rst_n`` and ``aresetn`` may take any
   value.
2. Set ``scan_en`` to 1 and drive one tester clock of up to 200 MHz (5 ns)
   into ``clk``, ``aclk`` and ``tck``, in phase. Each rising edge moves every
   chain one place. Apply ``scan_in[i]`` and strobe ``scan_out[i]`` before
   the rising edge, so that 2,152 cycles load the longest chain while the
   previous contents are unloaded.
3. Set ``scan_en`` to 0 and apply the capture pulses on the functional clocks
   (``clk`` 0.714 ns, ``aclk`` 1.428 ns with its rising edges on rising edges
   of ``clk``, ``tck`` 20 ns), as timed by the capture mode constraints.
4. Set ``scan_en`` to 1 and unload, overlapping the next load.

The macros are not on the chains and are tested by the BIST. The shift
constraints leave one fifth of the 5 ns period (1 ns) to the tester at every
port, and the block's part of each port path is bounded to 4 ns.

Test access port
================

Instruction register
--------------------

The instruction register is 4 bits long. It captures 0001 in Capture-IR and
is set to IDCODE by ``trst_n`` and in Test-Logic-Reset, which five rising
edges of ``tck`` with ``tms`` at 1 reach from any state. The instructions are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 12 15 53

   * - Instruction
     - Code
     - Register
     - Use
   * - IDCODE
     - 0001
     - IDCODE, 32 bits
     - Device identification, selected after reset
   * - BIST_CTRL
     - 1000
     - BIST_CTRL, 1 bit
     - BIST start level
   * - BIST_STATUS
     - 1001
     - BIST_STATUS, 48 bits
     - BIST result, read only
   * - BYPASS
     - 1111 and every unused code
     - BYPASS, 1 bit
     - Bypass

Data registers
--------------

Every register shifts from ``tdi`` towards bit 0, and bit 0 is the first bit
on ``tdo``. The data registers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - Register
     - Length
     - Capture-DR
     - Update-DR
   * - IDCODE
     - 32
     - 0x1534C001
     - no effect
   * - BYPASS
     - 1
     - 0
     - no effect
   * - BIST_CTRL
     - 1
     - present start level
     - shifted bit becomes the start level
   * - BIST_STATUS
     - 48
     - result fields below
     - no effect

The start level stays as written until the next Update-DR of BIST_CTRL, and
``trst_n`` or Test-Logic-Reset clear it. The IDCODE fields are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 40

   * - Bits
     - Field
     - Value
     - Note
   * - 31:28
     - Version
     - 0x1
     -
   * - 27:12
     - Part number
     - 0x534C
     -
   * - 11:1
     - Manufacturer identity
     - 0x000
     - No JEDEC code is assigned, and the chip team must set it before tape-out
   * - 0
     - Fixed
     - 1
     - Required by IEEE 1149.1

The BIST_STATUS fields are listed in the following table. The fields from
bit 1 up are captured as 0 while done is 0.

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
     - Bit 2 + m is 1 when macro m of the macro order below read a wrong word
   * - 37:22
     - cycles
     - ``clk`` cycles of the run, 2,565 (0xA05) for a complete run
   * - 47:38
     - reserved
     - 0

A run that passes therefore reads 0x000281400003.

Test data output
----------------

``tdo`` changes on the falling edge of ``tck`` and is sampled by the tester
on the next rising edge. It carries the register bit in Shift-IR and Shift-DR
and is driven low in every other state. Its output enable ``tdo_en``
changes on the same falling edge and is 1 exactly while ``tdo`` carries a shifted bit, so the tester may read ``tdo``
only where ``tdo_en`` is 1. The
TAP has no boundary-scan register, so SAMPLE/PRELOAD and EXTEST are not
implemented and their codes select BYPASS. The instruction register and the
start level are loaded on the rising edge of ``tck`` that leaves Update-IR or
Update-DR, half a cycle after the edge that the standard gives, which no scan
sequence can see.

Memory BIST
===========

Conditions
----------

The BIST runs in the ``clk`` domain. ``clk`` must run, ``rst_n`` and
``trst_n`` must be released, and ``test_mode`` and ``scan_en`` must be 0.
While the start level is 1 the BIST owns every macro, ``STATUS.bist_active``
reads 1 and every sweep that starts is dropped.

Sequence
--------

The sequence that starts a run, reads its result and stops it is given in the
following table, one character for each rising edge of ``tck`` in time order.
A dash is a ``tdi`` bit of any value, and ``tdo`` is given only where it is
read. Every step starts and ends in Run-Test/Idle.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - Step
     - ``tms``
     - ``tdi``
     - ``tdo``
   * - 1. Reset the TAP (or pulse ``trst_n`` and give the last edge only)
     - 111110
     - ``------``
     -
   * - 2. Load BIST_CTRL
     - 1100 0001 10
     - ``----`` 0001 ``--``
     - 1000 in the four shift edges (0001 captured)
   * - 3. Set the start level to 1
     - 100 1 10
     - ``---`` 1 ``--``
     -
   * - 4. Load BIST_STATUS
     - 1100 0001 10
     - ``----`` 1001 ``--``
     - 1000 in the four shift edges
   * - 5. Scan BIST_STATUS
     - 100, 47 zeros and a 1, 10
     - ``---``, 48 zeros, ``--``
     - status bits 0 to 47 in the 48 shift edges
   * - 6. Repeat step 5 until bit 0 (done) reads 1
     -
     -
     -
   * - 7. Load BIST_CTRL
     - 1100 0001 10
     - ``----`` 0001 ``--``
     - 1000 in the four shift edges
   * - 8. Set the start level to 0
     - 100 1 10
     - ``---`` 0 ``--``
     -

The instruction bits are shifted least significant bit first, so BIST_CTRL
(1000) is given as 0001 and BIST_STATUS (1001) as 1001. A run starts when the
start level, passed through a two-stage synchronizer in ``clk``, rises, and
it takes 2,565 ``clk`` cycles (1.83 us at 1.4 GHz). Done passes another
two-stage synchronizer in ``tck``. At 1.4 GHz on ``clk`` and 50 MHz on
``tck`` a tester that scans BIST_STATUS back to back sees done on the third
scan. A tester that does not poll must wait in Run-Test/Idle for at least
2,600 ``clk`` cycles and 3 ``tck`` cycles after step 3 before step 5.

Step 8 returns the macros to the function, and done reads 0 within three
``tck`` cycles of its Update-DR. Lowering the start level during a run stops
the run, and the results of a stopped run are undefined. A start level that
was already 1 during a ``clk`` reset must be lowered and raised again.

Macro order
-----------

The fail bits are assigned to the macros in the order of the following
table. The instance names are those of the netlist, where each macro is the
instance ``g_macro.u_macro`` inside its wrapper.

.. list-table::
   :header-rows: 1
   :widths: 12 18 36 34

   * - Index m
     - Status bit
     - Wrapper instance
     - Macro
   * - 0, 1
     - 2, 3
     - ``u_win_0``, ``u_win_1``
     - fakeram_256x64, window coefficients
   * - 2 to 5
     - 4 to 7
     - ``u_swb_0`` to ``u_swb_3``
     - fakeram_256x64, sweep buffer
   * - 6 to 9
     - 8 to 11
     - ``u_spb_0`` to ``u_spb_3``
     - fakeram_256x64, spectrum buffer
   * - 10, 11
     - 12, 13
     - ``u_sin_0``, ``u_sin_1``
     - fakeram7_256x32, sine tables
   * - 12, 13
     - 14, 15
     - ``g_lane_macros[0].u_d128``, ``g_lane_macros[1].u_d128``
     - fakeregfile_128x64, FFT delay 128
   * - 14, 15
     - 16, 17
     - ``g_lane_macros[0].u_d64``, ``g_lane_macros[1].u_d64``
     - fakeregfile_64x64, FFT delay 64
   * - 16, 17
     - 18, 19
     - ``g_lane_macros[0].u_dsb``, ``g_lane_macros[1].u_dsb``
     - fakeregfile_64x64, FFT sub-block delay
   * - 18, 19
     - 20, 21
     - ``u_ref_0``, ``u_ref_1``
     - fakeregfile_32x46, forward and backward references

After a run
-----------

A BIST run overwrites every macro. Before the block processes sweeps again,
the window and sine tables must be loaded again and both references cleared,
by a ``clk`` reset or by both bits of ``CLEAR``, as the *Mayenite-SJC
Integration Notes* describe in section Bring-up.
