=========================
Mayenite-SJC Interface
=========================

.. sectnum::
   :suffix: .

This document states what is seen at the ports and registers of Mayenite-SJC
(level ``sjc``), at ``LANES`` = 2. Data formats and the arithmetic behind the
output values are defined in the *Mayenite-SJC Specification*, section Data
flow and formats. Where two requests can meet on one address or resource, the outcome
is given, or the order is stated to be free.

Ports
=====

The block has the following ports. The three resets are active low, and every
other control is active high.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 10 47

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Datapath clock, 1.4 GHz
   * - ``aclk``
     - in
     - 1
     -
     - Register clock, 700 MHz, ``clk`` divided by two with rising edges aligned
   * - ``tck``
     - in
     - 1
     -
     - Test clock, up to 50 MHz, asynchronous
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain
   * - ``aresetn``
     - in
     - 1
     - async
     - Reset of the ``aclk`` domain
   * - ``trst_n``
     - in
     - 1
     - async
     - Reset of the TAP
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - Input beat valid (no ready)
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - Four 16-bit samples
   * - ``s_axis_tuser``
     - in
     - 2
     - clk
     - Bit 0 sweep start, bit 1 direction (1 = backward)
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - Output beat ready
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - Two output bins
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Last beat (beat 511) of a sweep
   * - ``m_axis_tuser``
     - out
     - 8
     - clk
     - Bit 0 sweep start, bit 1 direction, bits 7:2 block exponent
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - aclk
     - AXI4-Lite write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - aclk
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - aclk
     - AXI4-Lite write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - aclk
     - AXI4-Lite read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - aclk
     - AXI4-Lite read data
   * - ``irq``
     - out
     - 1
     - aclk
     - Interrupt, level
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - TAP inputs, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - tck
     - TAP output, changes on the falling edge of ``tck``
   * - ``tdo_en``
     - out
     - 1
     - tck
     - Output enable of ``tdo``, changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use and BIST, 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in scan shift
   * - ``scan_in``
     - in
     - 16
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - Scan chain outputs

In functional use ``test_mode`` and ``scan_en`` must be held at 0. The scan
ports and the TAP are described in the Test access section below and in the
*Mayenite-SJC Specification*, section Test.

Input stream
============

Beats and framing
-----------------

A beat is a rising edge of ``clk`` at which ``s_axis_tvalid`` is 1. The input
has no ready signal, so every beat must be taken or discarded in the cycle it
arrives. ``s_axis_tdata`` and ``s_axis_tuser`` are ignored when
``s_axis_tvalid`` is 0.

A beat with ``s_axis_tuser[0]`` = 1 is a start beat. It begins a sweep, whose
direction is ``s_axis_tuser[1]`` of that beat. The sweep is the start beat and
the next 511 beats, numbered b = 0 to 511. Beat b carries the samples 4b to
4b+3, sample 4b+i in ``s_axis_tdata[16i+15:16i]`` as a 16-bit two's complement
number. Bit 1 of ``s_axis_tuser`` is ignored on every beat but the start beat.

Cycles without a beat (gaps) may fall anywhere, inside a sweep or between
sweeps, in any number. They do not change the sweep's data. A sweep with gaps
holds its sweep-buffer half until its last beat arrives, so long gaps reduce
the rate at which sweeps can be accepted.

Beats that belong to no sweep are ignored. These are beats before the first
start beat after a reset, beats after the 512th beat of a sweep and before the
next start beat, and the beats of a sweep whose start beat arrived while
``CTRL.enable`` was 0.

Acceptance and drops
--------------------

``CTRL.enable`` is sampled at the start beat. A start beat seen while it is 0
is treated as an ordinary beat. It begins no sweep and is not counted, and
inside a sweep it is taken as that sweep's next beat.

A sweep is accepted when a sweep-buffer half is free for it. Its first beats
may wait in an 8-beat skid buffer for a half to become free. The sweep is
dropped whole when no half is free before the skid buffer would overflow (the
exact cycle is given in the capture unit section of the specification). Every
sweep that starts while the BIST owns the memories (``STATUS.bist_active`` =
1) is dropped. A dropped sweep increments ``CNT_DROPPED`` and sets
``IRQ_STATUS`` bit 2. Its beats are discarded, and none of its data reaches the
output, the fit results or the references.

An accepted sweep increments ``CNT_ACCEPTED`` and takes its settings at that
moment, as described in the Sweep settings section below. Every accepted sweep
that is not cut short by a framing error leaves the output stream as one whole
sweep. Sweeps leave in the order in which they were accepted.

When start beats come at least 512 cycles apart and the output is always
ready, no sweep is dropped. This covers the laser's rate of one sweep every
700 cycles and sweeps that arrive back to back with no gap between them.

Framing errors
--------------

A start beat seen while ``CTRL.enable`` is 1 that arrives as beat 1 to 511 of
a sweep cuts that sweep short.
The cut sweep is a framing error. It increments ``CNT_FRAMING``, sets
``IRQ_STATUS`` bit 3, produces no output and no fit, and leaves the references
and the pending clears unchanged. Its sweep-buffer half is freed. The start beat that cut it begins a
new sweep in the usual way. Framing is applied to every sweep, so a dropped
sweep that is cut short is counted in both ``CNT_DROPPED`` and
``CNT_FRAMING``, and an accepted sweep that is cut short in both
``CNT_ACCEPTED`` and ``CNT_FRAMING``.

Output stream
=============

Every accepted sweep that completes gives 512 output beats, c = 0 to 511. Beat
c carries bins 2c and 2c+1, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - ``m_axis_tdata[15:0]``
     - I of bin 2c, 16-bit two's complement mantissa
   * - ``m_axis_tdata[31:16]``
     - Q of bin 2c
   * - ``m_axis_tdata[47:32]``
     - I of bin 2c+1
   * - ``m_axis_tdata[63:48]``
     - Q of bin 2c+1
   * - ``m_axis_tuser[0]``
     - 1 on beat 0 only
   * - ``m_axis_tuser[1]``
     - Direction of the sweep (1 = backward), on every beat
   * - ``m_axis_tuser[7:2]``
     - Block exponent Eout of the sweep, signed, the same on every beat
   * - ``m_axis_tlast``
     - 1 on beat 511 only

Bin k has the value (I + jQ) times 2 to the power Eout, in the units of the
windowed samples. A forward sweep gives the real spectrum of its windowed
samples rotated by the fitted correction. A backward sweep is given in
wavenumber order, so its bins compare directly with those of a forward sweep.
The exact definitions are in the *Mayenite-SJC Specification*, section Data
flow and formats. Against that section's Output formula, evaluated in floating
point on the same windowed samples with the sweep's own fit result, each real
and imaginary part of a bin is within 2 x 2\ :sup:`Eout`; the reference model
measures at most 0.89 x 2\ :sup:`Eout` over its 32 test sweeps.

The output follows the AXI4-Stream rules. A beat is transferred at a rising
edge of ``clk`` where ``m_axis_tvalid`` and ``m_axis_tready`` are both 1. Once
``m_axis_tvalid`` is 1, it and the data, user and last bits hold until the
beat is transferred. With ``m_axis_tready`` held at 1, the 512 beats of a sweep
are transferred in 512 consecutive cycles. The first beat of a sweep follows
the last bin of its transform within the latency that the specification
gives in section Throughput and latency.

``m_axis_tready`` may be low for any number of cycles. No output beat is ever
lost or repeated. While the output is stalled, the block keeps up to six
sweeps in flight. When no sweep-buffer half is free, new sweeps are dropped
whole at the input, as described above. No sweep is dropped or cut
at the output.

Sweep settings
==============

The settings of a sweep are sampled when the sweep is accepted and travel with
it, so every later change affects only sweeps accepted after it. They are the
following fields.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Setting
     - Source
   * - Direction
     - ``s_axis_tuser[1]`` of the start beat
   * - Window start s
     - ``WINDOW.window_start``, limited to 992
   * - Update shift
     - ``UPDATE.update_shift``
   * - Fit threshold
     - ``UPDATE.fit_threshold``
   * - Correction enable
     - ``CTRL.correct_en``
   * - Update enable
     - ``CTRL.update_en``
   * - Clear
     - The pending clear of the sweep's direction

A sweep is corrected with the fit from its own window bins s to s+31. When
correction is enabled, every bin is rotated by the fitted phase. When it is
disabled, the output is the uncorrected real spectrum, still in wavenumber
order for a backward sweep. The fit, its results and the reference update are
the same in both cases.

Each direction has its own running reference. A sweep is fitted against the
reference of its direction as updated by the previous accepted sweep of that
direction. After its fit, a sweep with update enabled moves that reference
toward its own corrected window bins by the update shift, as the tracker unit
section of the specification defines. With update disabled the reference is
left unchanged.

A write of 1 to ``CLEAR`` bit d sets the pending clear of direction d (0
forward, 1 backward). The next sweep of direction d to be accepted takes the
pending clear into its settings, and the pending clear is then reset. A
dropped sweep does not take it, and an accepted sweep that is cut short by a
framing error leaves it pending. A second write before it is taken has no
further effect. A clear sweep loads its own uncorrected window bins into the
reference of its direction, whatever its update enable, and its output is not
rotated. After a reset of the ``clk`` domain both pending clears are set, so
the first accepted sweep of each direction is a clear sweep.

Registers
=========

Access rules
------------

The registers are reached through a 32-bit AXI4-Lite slave on ``aclk`` with
a 12-bit byte address. Address bits 1:0 are ignored. The slave accepts at most
one write and one read at a time. ``s_axil_awready`` and ``s_axil_wready`` stay
low from the acceptance of a write until its response has been taken, and
``s_axil_arready`` stays low from the acceptance of a read until its response
has been taken. The address and data of a write may arrive in either order or
together. The response is OKAY (``2'b00``) unless stated otherwise, and
SLVERR is ``2'b10``.

Every writable field is written only where the byte strobe of its byte is 1.
Bits not listed in the map read as 0 and ignore writes. A write to a read-only
register is ignored and answered OKAY. An address outside the map reads as 0,
and both reads and writes to it are answered SLVERR.

A write and a read may be accepted in the same ``aclk`` cycle. The read then
returns the registers as they are after the write. A read accepted while a
table access is pending, or in the same cycle as the ``TABLE_CMD`` write that
starts one, is answered only after that access has ended, and returns the
registers as they are then.

Register map
------------

The registers are listed in the following table. ``CTRL``, ``WINDOW``,
``UPDATE``, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``TABLE_ADDR``, ``TABLE_DATA_LO``
and ``TABLE_DATA_HI`` are reset by ``aresetn``. The counters are held in the ``clk`` domain and are reset by
``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 17 8 67

   * - Addr
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - [31:0] block identifier, 0x534A0100
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``enable`` (0), [1] ``correct_en`` (1), [2] ``update_en`` (1)
   * - 0x008
     - ``WINDOW``
     - RW
     - [9:0] ``window_start`` (0), first bin of the 32-bin mirror window. A
       value above 992 reads back as written and is used as 992.
   * - 0x00C
     - ``UPDATE``
     - RW
     - [3:0] ``update_shift`` (4), where 0 replaces the reference, and [11:8]
       ``fit_threshold`` (4), as the tracker unit section defines
   * - 0x010
     - ``CLEAR``
     - WO
     - [0] clear the forward reference, [1] clear the backward reference.
       Each 1 written sets the pending clear of that direction. Reads 0.
   * - 0x014
     - ``STATUS``
     - RO
     - [0] ``clk_ready`` (the ``clk`` domain is out of reset, as the
       ``aclk`` side sees it through its synchronizer), [1]
       ``bist_active`` (the memories belong to the BIST)
   * - 0x018
     - ``IRQ_STATUS``
     - W1C
     - [0] sweep output done, [1] fit done, [2] sweep dropped, [3] framing
       error (all 0)
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - [3:0] enable of the matching ``IRQ_STATUS`` bit (0)
   * - 0x020
     - ``CNT_ACCEPTED``
     - RO
     - [31:0] sweeps accepted (0)
   * - 0x024
     - ``CNT_DROPPED``
     - RO
     - [31:0] sweeps dropped whole (0)
   * - 0x028
     - ``CNT_FRAMING``
     - RO
     - [31:0] framing errors (0)
   * - 0x02C
     - ``CNT_OUTPUT``
     - RO
     - [31:0] sweeps whose last beat has been transferred (0)
   * - 0x030
     - ``FIT_PHASE``
     - RO
     - [23:0] phase at bin 0 of the last fit, unsigned, in units of 2^-24
       turn
   * - 0x034
     - ``FIT_SLOPE``
     - RO
     - [23:0] slope of the last fit, signed, in units of 2^-24 turn per bin
   * - 0x038
     - ``FIT_PEAK``
     - RO
     - [9:0] peak bin of the last fit, [16] its direction
   * - 0x03C
     - ``FIT_POWER``
     - RO
     - [31:0] peak power of the last fit, as the tracker unit section defines
   * - 0x040
     - ``TABLE_ADDR``
     - RW
     - [8:0] table address (0), [16] table select (0), where 0 is the window
       table and 1 the sine table
   * - 0x044
     - ``TABLE_DATA_LO``
     - RW
     - [31:0] table data bits 31:0 (0)
   * - 0x048
     - ``TABLE_DATA_HI``
     - RW
     - [31:0] table data bits 63:32, window only (0)
   * - 0x04C
     - ``TABLE_CMD``
     - WO
     - [0] write the table word, [1] read the table word. Reads 0.

The counters count modulo 2^32. The four ``FIT_`` registers change together,
in one ``clk`` cycle, once for every sweep that the tracker completes, clear
sweeps included. They are undefined after a reset of the ``clk`` domain until
the first fit. A sequence of reads can straddle a fit, so software that needs
one consistent set reads them after the fit done bit and before the next fit.

Interrupt
---------

``irq`` is 1 while any bit of ``IRQ_STATUS`` is 1 together with the matching
bit of ``IRQ_ENABLE``. An ``IRQ_STATUS`` bit is set by its event whatever the
enable, and stays set until a 1 is written to it. An event in the same
``aclk`` cycle as the write that clears its bit leaves the bit set. The bits
are set by the following events.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Event
   * - 0
     - The last beat of a sweep has been transferred at the output.
       ``CNT_OUTPUT`` already counts it.
   * - 1
     - The tracker has finished a fit. The ``FIT_`` registers already hold it.
       The fit of a sweep is finished before its first output beat is valid.
   * - 2
     - A sweep was dropped. ``CNT_DROPPED`` already counts it.
   * - 3
     - A framing error occurred. ``CNT_FRAMING`` already counts it.

``irq`` rises within three ``aclk`` cycles of the event. Several events of one
kind can be merged into one set bit, so the counters, not the interrupts, are
the count of events.

Table access
------------

The window coefficient table (512 words of 64 bits) and the sine table (256
words of 32 bits) sit in the ``clk`` domain and are reached indirectly. The
formats of both tables are in the specification, section Data flow and formats.

To write a word, software writes ``TABLE_ADDR``, then ``TABLE_DATA_LO`` and,
for the window table, ``TABLE_DATA_HI``, then writes 1 to ``TABLE_CMD`` bit 0.
To read a word, it writes ``TABLE_ADDR`` and then 1 to ``TABLE_CMD`` bit 1, and
the word is placed in ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``. A sine table
write goes to the tables of both lanes, and a read returns the table of lane
0 in ``TABLE_DATA_LO`` and leaves ``TABLE_DATA_HI`` unchanged. The sine table uses address bits 7:0, and
bit 8 is ignored.

The write response of ``TABLE_CMD`` is sent only after the ``clk`` side has
made the access or given it up. An OKAY response means that the word has been
written or read, and ``TABLE_ADDR`` has then been incremented by one, modulo
512, so a table can be loaded by repeated data and command writes. A SLVERR
response leaves ``TABLE_ADDR``, ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``
unchanged, and it has one of two causes. After an access given up at the wait
limit described below, no access was made and the table is unchanged. After an
access interrupted by ``rst_n``, as described in the Resets section, the
addressed word can already have been written. Repeating the command is
correct in either case, because it addresses the same word with the same
data. A ``TABLE_CMD`` write with both bits 1 performs the write only. A
write with neither bit set, or with ``s_axil_wstrb[0]`` = 0, makes no access,
leaves ``TABLE_ADDR`` unchanged and is answered within two ``aclk`` cycles of
the acceptance of its address and data.

The datapath has priority over the table port. The ``clk`` side makes the
access in the first cycle in which the datapath does not use the addressed
macro. If no such cycle comes within the wait limit of the table, counted in
``clk`` cycles from the cycle in which the request reaches the ``clk`` side,
the access is given up and answered SLVERR. Reads and writes are treated
alike. The limits and the resulting bound on the write response are listed in
the following table. The bound is counted in ``aclk`` cycles from the edge at
which both the address and the data of the ``TABLE_CMD`` write have been
accepted to the edge at which ``s_axil_bvalid`` is set, and it holds under any
traffic.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Table
     - Wait limit
     - Write response within
     - With a free port
   * - Sine
     - 64 ``clk`` cycles
     - 35 ``aclk`` cycles
     - 4 ``aclk`` cycles
   * - Window
     - 1,024 ``clk`` cycles
     - 515 ``aclk`` cycles
     - 4 ``aclk`` cycles

The bound is made up of one ``aclk`` cycle for the request to reach the
``clk`` side, the wait limit (32 or 512 ``aclk`` cycles), and two ``aclk``
cycles in which an access made in the last cycle of the wait is acknowledged
and answered. An access that is given up is answered one ``aclk`` cycle
earlier (34 and 514).

The sine table is read in every cycle in which the corrector issues an output
beat. Under sweeps arriving back to back at the full rate with the output
always ready, the rotation can leave the tables free for a cycle between two
sweeps, so a sine table access is answered SLVERR unless it meets such a
cycle. Each sweep's first output beat waits for the last beat of the sweep
ahead, so a free cycle comes only at a boundary where a sweep is ready later,
counted from its own last input beat, than every earlier sweep of the run,
and there are as many as the cycles by which it is later. The output keeps
that offset afterwards, so the free cycles of a run add up to at most the
spread of the latency between its sweeps (48 to 50 cycles over three window
starts, *Mayenite-SJC Verification*, section Top-level latency). An
output stall in the middle of a sweep holds the tables as well, so an access
that meets such a stall of more than 64 cycles is also answered SLVERR. At the
laser's rate of one sweep every 700 cycles each sweep leaves about 188 free
cycles, and an access requested at a random time succeeds with a probability
of about (188 + 64) / 700, or one in three. The sine table should be loaded
before traffic starts or while the input pauses.

Complete sweeps keep a window macro busy for at most 512 cycles in a row
(the second half of a backward sweep followed by the first half of a forward
sweep), so a window table access is made under any sequence of complete
sweeps. Its wait limit can be reached only when framing errors cut sweeps
short again and again while they read the same macro, as with start beats of
one direction that follow each other within 256 beats.

Test access
===========

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It resets to
Test-Logic-Reset on ``trst_n`` or on five rising edges of ``tck`` with ``tms``
at 1, and then selects IDCODE. Unused instruction codes select BYPASS. The
instructions are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Instruction
     - Code
     - Length
     - Data register
   * - IDCODE
     - 0001
     - 32
     - 0x1534C001 (version 1, part number 0x534C, manufacturer identity 0, bit 0 = 1)
   * - BYPASS
     - 1111
     - 1
     - Bypass bit, captures 0
   * - BIST_CTRL
     - 1000
     - 1
     - BIST start request
   * - BIST_STATUS
     - 1001
     - 48
     - BIST done, pass and fail per macro, cycle count

The exact bits of BIST_CTRL and BIST_STATUS, the start and stop sequence of a
BIST run and the value of ``tdo`` outside the shift states are given in the
test unit section of the specification.

The output ``tdo_en`` is 1 exactly while the TAP
controller is in Shift-IR or Shift-DR. It is registered on the falling edge of
``tck`` together with ``tdo``. It rises on the falling edge after the rising
edge that enters Shift-IR or Shift-DR and falls on the falling edge after the
rising edge that leaves it, so it is 1 exactly while ``tdo`` holds a shifted
bit, and the tester or the next TAP samples both on the next rising edge.
``trst_n`` clears it at once, and it is 0 in Test-Logic-Reset, Run-Test/Idle,
the Pause, Exit, Update, Select and Capture states. It is defined only with
``test_mode`` at 0, because in scan shift it is a flip-flop of a scan chain.
While the BIST runs, the memories
belong to it and ``STATUS.bist_active`` reads 1. The BIST run overwrites every
memory, so the window and sine tables must be loaded again and both
references cleared (by ``CLEAR`` or by ``rst_n``) before the block is used
again.

Concurrent requests
===================

The following table gives the outcome wherever two requests can meet on one
address or resource. "Free" means that either order can be seen and both are
correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Window table write while sweeps are captured
     - The write waits for a cycle in which capture does not read that macro,
       so no input beat is lost. Framing errors that cut sweeps short again
       and again, as under start beats of one direction repeated within 256
       beats, can keep the macro busy past the wait limit. The access is then
       not made and is answered SLVERR, as described in the Table access
       section. A sweep accepted after an OKAY response uses the new word.
       For a sweep in capture at that time the order is free, beat by beat.
   * - Sine table write while sweeps are rotated
     - The write waits for a cycle in which the corrector does not read the
       tables, and changes both lanes in one cycle. If no such cycle comes
       within the wait limit, the write is not made and is answered SLVERR,
       as described in the Table access section. A sweep accepted after an
       OKAY response uses the new word. For sweeps in flight at that time the
       order is free, bin by bin.
   * - Configuration write while up to six sweeps are in flight
     - Sweeps already accepted keep their settings. A sweep accepted after the
       write response uses the new value. For a sweep accepted between the
       write's acceptance and its response the order is free, but the sweep
       takes all fields of one register from the same value.
   * - ``CLEAR`` while sweeps are in flight
     - Sweeps of that direction accepted before the write are fitted and
       update the reference as usual, in order. The next sweep of that
       direction accepted after the write response is the clear sweep. A
       sweep dropped in between does not take the clear. For a sweep accepted
       between the write's acceptance and its response the order is free.
   * - ``CTRL.enable`` set to 0 during a sweep
     - Sweeps already started complete. Start beats after the write
       response begin no sweep. For a start beat between the write's
       acceptance and its response the order is free, so inside a sweep it
       either cuts the sweep or is taken as its next beat.
   * - Output stall (``m_axis_tready`` low)
     - The transform holds, the buffers fill, and from then on sweeps that
       find no free sweep-buffer half are dropped whole at the input. No
       accepted sweep is lost, and each leaves whole when the output resumes.
   * - Start beat as beat 1 to 511 of a sweep
     - Framing error for the cut sweep, as described in the Framing errors
       section. The start beat begins a new sweep.
   * - Gaps in ``s_axis_tvalid``
     - Skipped, in any number and position. The sweep's data are unchanged.
   * - No free sweep-buffer half at a start beat
     - The sweep waits in the skid buffer, and is dropped whole if no half
       becomes free in time.
   * - BIST started during traffic
     - New sweeps are dropped and counted. Sweeps already accepted still leave
       the output as whole sweeps (512 beats ending with ``m_axis_tlast``),
       but their data, exponents and fit results are undefined and the
       references are corrupted. The table ports do not see the BIST and
       still give way to the datapath, so a table access can be refused with
       SLVERR as described in the Table access section, for example a sine
       table access while those sweeps are stalled at the output. An access
       answered OKAY during the BIST has no lasting effect if it is a write,
       and returns undefined data if it is a read.
   * - Read and write in the same ``aclk`` cycle
     - The write takes effect first, as described in the Access rules
       section.
   * - Read accepted before a write to the same register and answered after
       the write is accepted
     - Free, the read returns the old or the new value.
   * - W1C write and event on one ``IRQ_STATUS`` bit
     - The bit stays set.
   * - ``TABLE_CMD`` access and a read of the table registers
     - The read waits until the access has ended, and returns its result.

Resets
======

Each clock domain has its own active-low reset, which asserts asynchronously
and is released synchronously inside the block. The resets may be asserted and
released in any order and at any time, alone or together. Their minimum
lengths and effects are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles, with ``clk`` running
     - Every sweep in flight is discarded. The sweep buffer, the spectrum
       buffer and the skid buffer are emptied, the counters are set to 0,
       both pending clears are set and the BIST is stopped. Framing restarts
       outside a sweep. The tables and the configuration registers keep their
       contents.
   * - ``aresetn``
     - 8 ``aclk`` cycles, with ``aclk`` running
     - The AXI4-Lite slave returns to idle, and a transfer in progress is
       dropped without a response. The registers of the ``aclk`` domain take
       their reset values, ``IRQ_STATUS`` is cleared and ``irq`` falls at the
       first rising ``aclk`` edge after ``aresetn`` falls. A ``CLEAR`` write
       that has been answered has taken effect. ``CTRL.enable`` is 0 from the
       first rising ``aclk`` edge after ``aresetn`` falls, and a start beat
       sampled at that edge or later begins no sweep. Sweeps already accepted
       complete.
   * - ``trst_n``
     - 10 ns, no ``tck`` needed
     - The TAP goes to Test-Logic-Reset with IDCODE selected, and the BIST
       start request is withdrawn. Functional traffic is not affected.

No port accepts a transfer while the logic behind it is in reset. From the
moment ``rst_n`` falls, ``m_axis_tvalid`` is 0 and input beats are ignored.
A sweep that was partly transferred at the output stays incomplete (it has no
``m_axis_tlast``), and the next output beat is beat 0 of a new sweep. The
AXI4-Lite ready outputs (``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``) are 0 from the moment ``aresetn`` falls.
``s_axil_bvalid`` and ``s_axil_rvalid`` clear when ``aresetn`` falls. A
response that is already valid when only ``rst_n`` falls is not withdrawn.

The registers read and write ``clk`` state through the table and status
paths, so the AXI4-Lite slave also stops while the ``clk`` domain is in
reset. It sees ``rst_n`` only through a two-stage synchronizer on ``aclk``,
so apart from the clear by ``aresetn`` every AXI4-Lite output changes only
at a rising ``aclk`` edge. Counted in rising ``aclk`` edges after ``rst_n``
falls, ``STATUS.clk_ready`` is cleared at the second edge. At the third edge
the ready outputs fall to 0, and a table access in flight ends with SLVERR.
If ``rst_n`` falls just before the first edge, the synchronizer can take it
one edge later, and both events then come one edge later. A transfer can
still be accepted up to and including the edge at which the ready outputs
fall, and it is answered exactly once, a table access with SLVERR.

A table access that ``rst_n`` interrupts ends with SLVERR. The addressed
table word is then either written or unchanged, and no other word is
touched. ``TABLE_ADDR``, ``TABLE_DATA_LO`` and ``TABLE_DATA_HI`` keep their
values, so the command can be repeated as it is. A table access that
``aresetn`` interrupts has no response, and the addressed word is either
written or unchanged. The first table access after either reset is performed
correctly.

The domains leave reset at known edges, which gives what an access in the
first cycles after a reset sees.

- After ``rst_n`` rises, beats sampled on the first four rising edges of
  ``clk`` are ignored. The beat sampled on the fifth edge is the first that
  can start a sweep, and the ``clk`` side reports itself ready at that
  edge. ``STATUS.clk_ready`` is set at the second rising ``aclk`` edge after
  it, and the AXI4-Lite ready outputs rise at the third. These are the
  eighth and tenth rising ``clk`` edges after ``rst_n`` rises, or the ninth
  and eleventh when the fifth ``clk`` edge is also a rising ``aclk`` edge.
  An AXI4-Lite access presented in the first ``aclk`` cycle after ``rst_n``
  rises is held until then, and is then accepted and completed as usual.
- After ``aresetn`` rises, the ``aclk`` domain is released on the fourth
  rising edge of ``aclk``. An AXI4-Lite access presented in the first
  ``aclk`` cycle after ``aresetn`` rises is held until then, and is then
  accepted and completed as usual. It sees every register at its reset
  value.
- After ``trst_n`` rises, the TAP is in Test-Logic-Reset, and the first
  rising edge of ``tck`` with ``tms`` at 0 moves it to Run-Test/Idle.

The minimum lengths are set as follows. The ``clk`` and ``aclk`` domains each
release their reset through a two-stage synchronizer and two distribution
stages (four edges). The ``aclk`` side must withdraw an interrupted table
request before the ``clk`` side leaves reset, and it does so at the latest
at the fourth rising ``aclk`` edge after ``rst_n`` falls, at most eight
``clk`` cycles later. Eight cycles of the domain's clock cover these with
margin. The TAP flip-flops clear asynchronously, so ``trst_n`` needs only the
cell's minimum pulse width, far below 10 ns.
