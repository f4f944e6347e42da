Register block
--------------

1 Function
~~~~~~~~~~

The register block is an AXI4-Lite slave on ``aclk``. It holds the configuration, the interrupt status and
enable, and the table address and data registers. It reads the counters and fit results of the clk units
directly, because ``aclk`` is divided synchronously from the clock of ``clk``. ``bist_active`` clears at once on
``rst_n``, so the block reads a copy registered on ``clk`` without that clear, and ``clk_ready`` passes a
synchronizer (section 6). Apart from the first stage of that synchronizer, every ``aclk`` flip-flop thus sees
``clk`` signals that change only at ``clk`` edges. The block accepts one write and one read
at a time. Each response is registered, and the slave answers with OKAY or SLVERR.

2 Decoding and byte strobes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Address bits 11:2 select the register, and bits 1:0 are ignored. Read-write fields take only the bytes whose
``wstrb`` bit is set, and field bits outside the map read 0. A command or W1C bit acts only when the strobe of
its byte is set. The responses are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Access
     - Effect
     - Response
   * - Write to a read-write register
     - Enabled bytes of the defined fields
     - OKAY
   * - Write to a read-only register
     - None
     - OKAY
   * - Write or read of an unmapped address
     - None, read data 0
     - SLVERR
   * - Read of CLEAR or TABLE_CMD
     - Read data 0
     - OKAY
   * - TABLE_CMD without a command bit in an enabled byte
     - None
     - OKAY
   * - TABLE_CMD that completes
     - Table access, TABLE_ADDR incremented
     - OKAY, after the access
   * - TABLE_CMD refused at the wait limit
     - None, TABLE_ADDR and TABLE_DATA unchanged
     - SLVERR, after the refusal
   * - TABLE_CMD cut off by the clk reset
     - Addressed word written or unchanged, TABLE_ADDR and TABLE_DATA unchanged
     - SLVERR

FIT_PHASE and FIT_SLOPE return their 24-bit fields with bits 31:24 at 0, so software sign-extends the slope.

3 Interrupts and clear pulses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each event pulse of the clk units (two clk cycles long) is seen at exactly one ``aclk`` edge and sets its
IRQ_STATUS bit. Writing 1 clears a bit. An event in the same cycle as the clearing write leaves the bit set.
``irq`` is registered and follows IRQ_STATUS AND IRQ_ENABLE one ``aclk`` cycle later.

A write of 1 to a CLEAR bit gives one ``aclk`` cycle of ``cfg_clear_pulse`` for that direction, which capture
turns into one pending clear.

4 Table access
~~~~~~~~~~~~~~

TABLE_ADDR bit 16 selects the window table (0, 512 words of 64 bits) or the sine table (1, 256 words of 32 bits,
address bits 7:0). A write of 1 to TABLE_CMD bit 0 writes {TABLE_DATA_HI, TABLE_DATA_LO} to the window table, or
TABLE_DATA_LO to both sine tables. A write of 1 to bit 1 reads the word into TABLE_DATA_LO and TABLE_DATA_HI, or
into TABLE_DATA_LO alone for the sine table. If both bits are set, only the write is done.

The command raises the request of the selected table and holds the write response until the clk side
acknowledges it. The clk side waits for a cycle in which the datapath leaves the addressed macro free, for at
most 1,024 ``clk`` cycles for the window table and 64 for the sine table. An access made within that time is
acknowledged with its error bit (``win_error`` or ``sin_error``) low. The command is then answered OKAY, and it
increments address bits 8:0, which wrap from 511 to 0, and leaves the select bit as it is. An access given up
at the limit is acknowledged with the error bit high. The command is then answered SLVERR, and TABLE_ADDR,
TABLE_DATA_LO and TABLE_DATA_HI keep their values. The error bit is sampled only together with its
acknowledge. The bound on the write response is given in the *Mayenite-SJC Interface*, section Table access.

A new command waits until the previous acknowledge has fallen. No other write is accepted while a command is in
flight.

5 Collisions
~~~~~~~~~~~~

A write and a read can be accepted in the same cycle. The write always takes effect first. A read is answered
only when no write is being executed and no table command is in flight, so it returns the state after every
write accepted before it or with it. This includes a TABLE_DATA read accepted together with a TABLE_CMD write,
which returns the data that the command read.

6 Resets
~~~~~~~~

The ready and valid outputs are cleared asynchronously when ``aresetn`` asserts and stay low until the ``aclk``
domain is released, four ``aclk`` edges after ``aresetn`` rises. The ready outputs rise at the next edge, so
the first access is accepted at the second edge after the release. Every register returns to its reset value. A table command under way is abandoned, and the clk
side finishes its half of the handshake alone.

``clk_ready`` is cleared at once by ``rst_n``, so the block takes it through a two-stage synchronizer on ``aclk``
(``u_clk_ready_sync``, cleared by ``aresetn``). Every other ``aclk`` flip-flop uses only the synchronized copy,
which STATUS.clk_ready also returns, so all of them see the clk reset at the same edge. The copy falls at the second
``aclk`` edge after ``rst_n`` asserts, or the third when the synchronizer takes the fall one edge late. At the
next edge AWREADY, WREADY and ARREADY fall, and a table command in flight ends with SLVERR. An access accepted
before the readies fall is answered once. A table command executed while the copy is 0 is answered SLVERR
without a request. The copy rises at the second ``aclk`` edge after ``clk_ready`` rises, and the readies
at the third. No access is therefore accepted after the clk reset has reached the block and before the clk
domain is out of reset. A response that is already valid is kept until the master takes it. The counters read 0
after the clk reset.

The minimum length of each reset is listed in the following table. Both cover the two synchronizer and two
distribution stages with margin, and the clk reset also covers the table handshake, whose request falls within
four ``aclk`` edges of the assertion.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 8 ``clk`` cycles
   * - ``aresetn``
     - 8 ``aclk`` cycles
