// ============================================================================
// sjc_tb_axil.svh : AXI4-Lite master and register port monitor
// ============================================================================

  // AXI4-Lite ready outputs around rst_n, as the Interface's Resets section
  // gives them. They are 0 from rising aclk edge READY_FALL_ACLK_EDGE after
  // rst_n falls (1 is the first edge after the fall). After rst_n rises they
  // come up at the first rising aclk edge at or after rising clk edge
  // READY_RISE_CLK_EDGE, and READY_RISE_ACLK_EXTRA aclk edges later still.
  localparam int READY_FALL_ACLK_EDGE  = 3;
  localparam int READY_RISE_CLK_EDGE   = 6;
  localparam int READY_RISE_ACLK_EXTRA = 2;

  // ==========================================================================
  // Master state
  // ==========================================================================
  bit  axil_busy;
  int  axil_timeout_cycles = 2000;
  int  axil_ready_delay_max = 0;

  // 1 while a response must still arrive
  int  write_outstanding;
  int  read_outstanding;

  // clk reset seen by the register port: low from rst_n assertion until
  // four clk edges after its release
  int  clk_released_edges = 0;

  // rising aclk edges since rst_n fell, and whether the last read address
  // was taken while rst_n was low
  int  reset_aclk_edges = 0;
  bit  ar_accept_in_reset;

  task automatic axil_lock();
    while (axil_busy) begin
      @(posedge aclk);
    end
    axil_busy = 1'b1;
  endtask

  task automatic axil_unlock();
    axil_busy = 1'b0;
  endtask

  // ==========================================================================
  // Handshakes seen at the aclk edge
  // ==========================================================================
  // The master drives at the clk falling edge after each aclk edge and learns
  // the outcome of that edge from these counts, because a reset can clear a
  // ready between any earlier sample and the edge itself.
  int          aw_accepts;
  int          w_accepts;
  int          b_accepts;
  int          ar_accepts;
  int          r_accepts;
  logic [1:0]  b_taken_resp;
  logic [1:0]  r_taken_resp;
  logic [31:0] r_taken_data;

  // Edges are numbered as clk_cycle after them. The response is timed in
  // aclk cycles to the edge that sets BVALID, and in clk cycles to the first
  // edge that sees it.
  longint      aclk_edges;
  longint      write_accept_edge;
  real         write_accept_ns;
  longint      write_accept_aclk;
  longint      write_accept_idle;
  longint      write_accept_input_idle;
  longint      write_response_input_idle;
  longint      write_response_edge;
  longint      write_response_aclk;
  bit          bvalid_seen;

  always @(posedge aclk) begin
    aclk_edges  <= aclk_edges + 1;
    bvalid_seen <= s_axil_bvalid;
    if (s_axil_bvalid && !bvalid_seen) begin
      write_response_edge       <= clk_cycle + 1;
      write_response_aclk       <= aclk_edges;
      write_response_input_idle <= input_idle_edges;
    end
    if (s_axil_awvalid && s_axil_awready) begin
      aw_accepts <= aw_accepts + 1;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_accepts <= w_accepts + 1;
    end
    if (s_axil_bvalid && s_axil_bready) begin
      b_accepts    <= b_accepts + 1;
      b_taken_resp <= s_axil_bresp;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      ar_accepts <= ar_accepts + 1;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      r_accepts    <= r_accepts + 1;
      r_taken_resp <= s_axil_rresp;
      r_taken_data <= s_axil_rdata;
    end
  end

  task automatic aclk_drive_point();
    @(posedge aclk);
    @(negedge clk);
  endtask

  // ==========================================================================
  // Write
  // ==========================================================================
  // The master drops its requests when aresetn asserts and returns
  // RESP_ABORTED, as an AXI master in the same reset domain must.
  task automatic axil_write_strobe(input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, output logic [1:0] response);
    int address_count;
    int data_count;
    int response_count;
    int cycles;
    int delay;

    axil_lock();
    aclk_drive_point();
    while (!aresetn) begin
      aclk_drive_point();
    end
    address_count  = aw_accepts;
    data_count     = w_accepts;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    cycles         = 0;
    response       = RESP_ABORTED;

    while (s_axil_awvalid || s_axil_wvalid) begin
      aclk_drive_point();
      if (!aresetn) begin
        axil_abort();
        return;
      end
      if (aw_accepts != address_count) begin
        s_axil_awvalid = 1'b0;
      end
      if (w_accepts != data_count) begin
        s_axil_wvalid = 1'b0;
      end
      cycles++;
      if (cycles > axil_timeout_cycles) begin
        fail($sformatf("AXI4-Lite write 0x%03h: no AWREADY/WREADY in %0d aclk cycles", address, cycles));
        axil_abort();
        return;
      end
    end

    delay = (axil_ready_delay_max > 0) ? $urandom_range(axil_ready_delay_max, 0) : 0;
    repeat (delay) begin
      aclk_drive_point();
    end
    response_count = b_accepts;
    s_axil_bready  = 1'b1;
    cycles         = 0;
    while (b_accepts == response_count) begin
      aclk_drive_point();
      if (!aresetn) begin
        axil_abort();
        return;
      end
      cycles++;
      if (cycles > axil_timeout_cycles) begin
        fail($sformatf("AXI4-Lite write 0x%03h: no BVALID in %0d aclk cycles", address, cycles));
        axil_abort();
        return;
      end
    end
    response      = b_taken_resp;
    s_axil_bready = 1'b0;
    axil_unlock();
  endtask

  task automatic axil_abort();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    axil_unlock();
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write_strobe(address, data, 4'hF, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("AXI4-Lite write 0x%03h = 0x%08h: response %0d, expected OKAY", address, data, response));
    end
  endtask

  // ==========================================================================
  // Read
  // ==========================================================================
  task automatic axil_read_response(input logic [11:0] address, output logic [31:0] data,
                                    output logic [1:0] response);
    int address_count;
    int response_count;
    int cycles;
    int delay;

    axil_lock();
    aclk_drive_point();
    while (!aresetn) begin
      aclk_drive_point();
    end
    address_count  = ar_accepts;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    response       = RESP_ABORTED;
    data           = '0;
    cycles         = 0;
    while (ar_accepts == address_count) begin
      aclk_drive_point();
      if (!aresetn) begin
        axil_abort();
        return;
      end
      cycles++;
      if (cycles > axil_timeout_cycles) begin
        fail($sformatf("AXI4-Lite read 0x%03h: no ARREADY in %0d aclk cycles", address, cycles));
        axil_abort();
        return;
      end
    end
    s_axil_arvalid = 1'b0;

    delay = (axil_ready_delay_max > 0) ? $urandom_range(axil_ready_delay_max, 0) : 0;
    repeat (delay) begin
      aclk_drive_point();
    end
    response_count = r_accepts;
    s_axil_rready  = 1'b1;
    cycles         = 0;
    while (r_accepts == response_count) begin
      aclk_drive_point();
      if (!aresetn) begin
        axil_abort();
        return;
      end
      cycles++;
      if (cycles > axil_timeout_cycles) begin
        fail($sformatf("AXI4-Lite read 0x%03h: no RVALID in %0d aclk cycles", address, cycles));
        axil_abort();
        return;
      end
    end
    data          = r_taken_data;
    response      = r_taken_resp;
    s_axil_rready = 1'b0;
    axil_unlock();
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read_response(address, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("AXI4-Lite read 0x%03h: response %0d, expected OKAY", address, response));
    end
  endtask

  task automatic axil_expect(input logic [11:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input string what);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, address, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Write and read presented together
  // ==========================================================================
  // All three requests go out in one aclk cycle, and same_cycle tells whether
  // the slave took the write and the read at one edge.
  task automatic axil_write_read(input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [11:0] read_address, output logic [1:0] write_response,
                                 output logic [31:0] read_data, output logic [1:0] read_response,
                                 output bit same_cycle);
    int address_count;
    int data_count;
    int read_count;
    int write_response_count;
    int read_response_count;
    int address_step;
    int data_step;
    int read_step;
    int step;

    axil_lock();
    aclk_drive_point();
    while (!aresetn) begin
      aclk_drive_point();
    end
    address_count  = aw_accepts;
    data_count     = w_accepts;
    read_count     = ar_accepts;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = write_address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = read_address;
    write_response = RESP_ABORTED;
    read_response  = RESP_ABORTED;
    read_data      = '0;
    same_cycle     = 1'b0;
    step           = 0;

    while (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid) begin
      aclk_drive_point();
      step++;
      if (!aresetn) begin
        axil_abort();
        return;
      end
      if (s_axil_awvalid && aw_accepts != address_count) begin
        s_axil_awvalid = 1'b0;
        address_step   = step;
      end
      if (s_axil_wvalid && w_accepts != data_count) begin
        s_axil_wvalid = 1'b0;
        data_step     = step;
      end
      if (s_axil_arvalid && ar_accepts != read_count) begin
        s_axil_arvalid = 1'b0;
        read_step      = step;
      end
      if (step > axil_timeout_cycles) begin
        fail($sformatf("AXI4-Lite write 0x%03h with read 0x%03h: not accepted in %0d aclk cycles",
                       write_address, read_address, step));
        axil_abort();
        return;
      end
    end
    same_cycle = address_step == read_step && data_step == read_step;

    write_response_count = b_accepts;
    read_response_count  = r_accepts;
    s_axil_bready        = 1'b1;
    s_axil_rready        = 1'b1;
    step                 = 0;
    while (s_axil_bready || s_axil_rready) begin
      aclk_drive_point();
      step++;
      if (!aresetn) begin
        axil_abort();
        return;
      end
      if (s_axil_bready && b_accepts != write_response_count) begin
        s_axil_bready  = 1'b0;
        write_response = b_taken_resp;
      end
      if (s_axil_rready && r_accepts != read_response_count) begin
        s_axil_rready = 1'b0;
        read_data     = r_taken_data;
        read_response = r_taken_resp;
      end
      if (step > axil_timeout_cycles) begin
        fail($sformatf("AXI4-Lite write 0x%03h with read 0x%03h: no response in %0d aclk cycles",
                       write_address, read_address, step));
        axil_abort();
        return;
      end
    end
    axil_unlock();
  endtask

  // ==========================================================================
  // Accesses with every response counted
  // ==========================================================================
  // The response ready stays high for a while after the first response, so
  // that a second response to the same request is taken and counted. The
  // first must come within the bound of the acceptance.
  localparam int RESPONSE_BOUND_ACLK  = 64;
  localparam int RESPONSE_LINGER_ACLK = 16;

  task automatic counted_write(input logic [11:0] address, input logic [31:0] data, input int data_delay,
                               input int ready_delay, output logic [1:0] response, output int responses,
                               output longint answered_cycle);
    int address_count;
    int data_count;
    int response_count;
    int cycles;

    axil_lock();
    aclk_drive_point();
    address_count  = aw_accepts;
    data_count     = w_accepts;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = data_delay == 0;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    response       = RESP_ABORTED;
    responses      = 0;
    answered_cycle = -1;
    cycles         = 0;
    while (aw_accepts == address_count || w_accepts == data_count) begin
      aclk_drive_point();
      cycles++;
      if (aw_accepts != address_count) begin
        s_axil_awvalid = 1'b0;
      end
      if (w_accepts != data_count) begin
        s_axil_wvalid = 1'b0;
      end else if (cycles >= data_delay) begin
        s_axil_wvalid = 1'b1;
      end
      if (cycles > axil_timeout_cycles) begin
        fail($sformatf("AXI4-Lite write 0x%03h: not accepted in %0d aclk cycles", address, cycles));
        axil_abort();
        return;
      end
    end

    repeat (ready_delay) begin
      aclk_drive_point();
    end
    response_count = b_accepts;
    s_axil_bready  = 1'b1;
    cycles         = 0;
    while (b_accepts == response_count && cycles < RESPONSE_BOUND_ACLK) begin
      aclk_drive_point();
      cycles++;
    end
    if (b_accepts == response_count) begin
      fail($sformatf("AXI4-Lite write 0x%03h: no response within %0d aclk cycles", address, RESPONSE_BOUND_ACLK));
    end else begin
      response       = b_taken_resp;
      answered_cycle = clk_cycle;
    end
    repeat (RESPONSE_LINGER_ACLK) begin
      aclk_drive_point();
    end
    responses     = b_accepts - response_count;
    s_axil_bready = 1'b0;
    axil_unlock();
  endtask

  task automatic counted_read(input logic [11:0] address, input int ready_delay, output logic [31:0] data,
                              output logic [1:0] response, output int responses, output longint answered_cycle);
    int address_count;
    int response_count;
    int cycles;

    axil_lock();
    aclk_drive_point();
    address_count  = ar_accepts;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    response       = RESP_ABORTED;
    data           = '0;
    responses      = 0;
    answered_cycle = -1;
    cycles         = 0;
    while (ar_accepts == address_count) begin
      aclk_drive_point();
      cycles++;
      if (cycles > axil_timeout_cycles) begin
        fail($sformatf("AXI4-Lite read 0x%03h: not accepted in %0d aclk cycles", address, cycles));
        axil_abort();
        return;
      end
    end
    s_axil_arvalid = 1'b0;

    repeat (ready_delay) begin
      aclk_drive_point();
    end
    response_count = r_accepts;
    s_axil_rready  = 1'b1;
    cycles         = 0;
    while (r_accepts == response_count && cycles < RESPONSE_BOUND_ACLK) begin
      aclk_drive_point();
      cycles++;
    end
    if (r_accepts == response_count) begin
      fail($sformatf("AXI4-Lite read 0x%03h: no response within %0d aclk cycles", address, RESPONSE_BOUND_ACLK));
    end else begin
      data           = r_taken_data;
      response       = r_taken_resp;
      answered_cycle = clk_cycle;
    end
    repeat (RESPONSE_LINGER_ACLK) begin
      aclk_drive_point();
    end
    responses     = r_accepts - response_count;
    s_axil_rready = 1'b0;
    axil_unlock();
  endtask

  // ==========================================================================
  // Tables
  // ==========================================================================
  task automatic table_write_window(input int first, input int count, input int source);
    axil_write(REG_TABLE_ADDR, first);
    for (int word = first; word < first + count; word++) begin
      axil_write(REG_TABLE_LO, window_word(source, word) & 64'hFFFF_FFFF);
      axil_write(REG_TABLE_HI, window_word(source, word) >> 32);
      axil_write(REG_TABLE_CMD, 32'h1);
    end
  endtask

  task automatic table_write_sine();
    axil_write(REG_TABLE_ADDR, 32'h0001_0000);
    for (int entry = 0; entry < 256; entry++) begin
      axil_write(REG_TABLE_LO, sine_words[entry]);
      axil_write(REG_TABLE_CMD, 32'h1);
    end
  endtask

  task automatic table_read(input logic select_sine, input int address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    axil_write(REG_TABLE_ADDR, {15'd0, select_sine, 7'd0, address[8:0]});
    axil_write(REG_TABLE_CMD, 32'h2);
    axil_read(REG_TABLE_LO, low);
    axil_read(REG_TABLE_HI, high);
    data = {high, low};
  endtask

  task automatic table_check(input int source, input int count);
    logic [63:0] data;
    for (int k = 0; k < count; k++) begin
      int word;
      int entry;
      word  = $urandom_range(511, 0);
      entry = $urandom_range(255, 0);
      if (k == 0) begin
        word  = 0;
        entry = 255;
      end
      if (k == 1) begin
        word  = 511;
        entry = 0;
      end
      table_read(1'b0, word, data);
      if (data !== window_word(source, word)) begin
        fail($sformatf("window table word %0d reads 0x%016h, expected 0x%016h",
                       word, data, window_word(source, word)));
      end
      table_read(1'b1, entry, data);
      if (data[31:0] !== sine_words[entry]) begin
        fail($sformatf("sine table entry %0d reads 0x%08h, expected 0x%08h",
                       entry, data[31:0], sine_words[entry]));
      end
    end
  endtask

  // ==========================================================================
  // Port monitor
  // ==========================================================================
  logic [1:0]  bresp_held;
  logic [1:0]  rresp_held;
  logic [31:0] rdata_held;
  bit          bvalid_stalled;
  bit          rvalid_stalled;
  int          axil_in_reset_edges;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_released_edges <= 0;
    end else if (clk_released_edges < 100) begin
      clk_released_edges <= clk_released_edges + 1;
    end
  end

  always @(negedge rst_n) begin
    reset_aclk_edges = 0;
  end

  always @(posedge aclk) begin
    if (reset_aclk_edges < 100) begin
      reset_aclk_edges <= reset_aclk_edges + 1;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      ar_accept_in_reset <= clk_released_edges < 4;
    end
  end

  always @(posedge aclk) begin
    // No transfer while either reset holds the register block. The readies
    // see rst_n through the aclk synchronizer, so the first three edges
    // after it falls may still take one.
    if (!aresetn || (clk_released_edges < 4 && reset_aclk_edges >= 3)) begin
      if (s_axil_awvalid && s_axil_awready) begin
        fail("AXI4-Lite write address accepted while aresetn holds the register block");
      end
      if (s_axil_wvalid && s_axil_wready) begin
        fail("AXI4-Lite write data accepted while aresetn holds the register block");
      end
      if (s_axil_arvalid && s_axil_arready) begin
        fail("AXI4-Lite read address accepted while aresetn holds the register block");
      end
    end
    if (!aresetn && (s_axil_bvalid || s_axil_rvalid)) begin
      fail("AXI4-Lite response valid while aresetn is asserted");
    end

    if (aresetn) begin
      // responses stay until taken
      if (bvalid_stalled && !s_axil_bvalid) begin
        fail("AXI4-Lite BVALID withdrawn before BREADY");
      end
      if (bvalid_stalled && s_axil_bvalid && s_axil_bresp !== bresp_held) begin
        fail("AXI4-Lite BRESP changed while BVALID waited");
      end
      if (rvalid_stalled && !s_axil_rvalid) begin
        fail("AXI4-Lite RVALID withdrawn before RREADY");
      end
      if (rvalid_stalled && s_axil_rvalid && (s_axil_rdata !== rdata_held || s_axil_rresp !== rresp_held)) begin
        fail("AXI4-Lite RDATA or RRESP changed while RVALID waited");
      end

      // one write and one read at a time
      if ((write_outstanding > 0 || write_address_seen) && s_axil_awready) begin
        fail("AXI4-Lite AWREADY high while an accepted write has no response yet");
      end
      if ((write_outstanding > 0 || write_data_seen) && s_axil_wready) begin
        fail("AXI4-Lite WREADY high while an accepted write has no response yet");
      end
      if (read_outstanding > 0 && s_axil_arready) begin
        fail("AXI4-Lite ARREADY high while an accepted read has no response yet");
      end

      // responses only for accepted requests
      if (s_axil_bvalid && write_outstanding == 0) begin
        fail("AXI4-Lite BVALID without an accepted write");
      end
      if (s_axil_rvalid && read_outstanding == 0) begin
        fail("AXI4-Lite RVALID without an accepted read");
      end
    end

    bvalid_stalled <= aresetn && s_axil_bvalid && !s_axil_bready;
    rvalid_stalled <= aresetn && s_axil_rvalid && !s_axil_rready;
    bresp_held     <= s_axil_bresp;
    rresp_held     <= s_axil_rresp;
    rdata_held     <= s_axil_rdata;
  end

  // outstanding requests, both halves of a write counted once
  bit write_address_seen;
  bit write_data_seen;

  always @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      write_outstanding  <= 0;
      read_outstanding   <= 0;
      write_address_seen <= 1'b0;
      write_data_seen    <= 1'b0;
    end else begin
      automatic bit address_now = write_address_seen || (s_axil_awvalid && s_axil_awready);
      automatic bit data_now    = write_data_seen || (s_axil_wvalid && s_axil_wready);
      automatic int writes      = write_outstanding;
      automatic int reads       = read_outstanding;
      if (address_now && data_now) begin
        writes++;
        write_address_seen <= 1'b0;
        write_data_seen    <= 1'b0;
        write_accept_edge       <= clk_cycle + 1;
        write_accept_ns         <= $realtime;
        write_accept_aclk       <= aclk_edges + 1;
        write_accept_idle       <= output_idle_edges;
        write_accept_input_idle <= input_idle_edges;
      end else begin
        write_address_seen <= address_now;
        write_data_seen    <= data_now;
      end
      if (s_axil_bvalid && s_axil_bready && writes > 0) begin
        writes--;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        reads++;
      end
      if (s_axil_rvalid && s_axil_rready && reads > 0) begin
        reads--;
      end
      write_outstanding <= writes;
      read_outstanding  <= reads;
    end
  end

  // ==========================================================================
  // Ready outputs and rst_n
  // ==========================================================================
  // The readies are sampled just after and just before every rising clk
  // edge and just after each rst_n edge. Every sample must equal the one
  // taken just after the last rising aclk edge, so that a ready never changes
  // between aclk edges, where a master can sample it at its own edge. Only
  // aresetn, the reset of the master's own domain, may clear them in between.
  logic [2:0] readies_at_edge;
  bit         readies_judged;
  bit         aresetn_fell;
  int         fall_edges;
  int         rise_clk_edges;
  int         rise_extra_edges;
  bit         readies_held;
  bit         aresetn_in_rst;
  real        rst_fall_ns;
  real        rst_rise_ns;
  int         ready_violations;

  function automatic logic [2:0] readies_now();
    return {s_axil_arready, s_axil_wready, s_axil_awready};
  endfunction

  function automatic void readies_compare(input string where);
    logic [2:0] now;
    string      names [3] = '{"s_axil_awready", "s_axil_wready", "s_axil_arready"};
    now = readies_now();
    if (!readies_judged || aresetn_fell || !aresetn) begin
      return;
    end
    for (int r = 0; r < 3; r++) begin
      if (now[r] !== readies_at_edge[r]) begin
        ready_violations++;
        fail($sformatf("%s changed from %b to %b between rising aclk edges (%s, rst_n fell at %0.3f ns)",
                       names[r], readies_at_edge[r], now[r], where, rst_fall_ns));
        readies_at_edge[r] = now[r];
      end
    end
  endfunction

  // rst_n edges, counted at the rising aclk and clk edges that follow
  always @(negedge rst_n) begin
    rst_fall_ns    = $realtime;
    fall_edges     = 0;
    rise_clk_edges = -1;
    aresetn_in_rst = !aresetn;
    #0.001;
    readies_compare("just after rst_n fell");
  end

  always @(posedge rst_n) begin
    rst_rise_ns      = $realtime;
    rise_clk_edges   = 0;
    rise_extra_edges = -1;
    #0.001;
    readies_compare("just after rst_n rose");
  end

  always @(negedge aresetn) begin
    aresetn_fell   = 1'b1;
    aresetn_in_rst = 1'b1;
  end

  function automatic bit write_channel_idle();
    return write_outstanding == 0 && !write_address_seen && !write_data_seen;
  endfunction

  // at an aclk edge: the hold that rst_n puts on the readies
  function automatic void readies_after_aclk_edge();
    logic [2:0] now;
    bit         due;
    now = readies_now();
    due = 1'b0;
    if (fall_edges >= 0) begin
      fall_edges++;
      if (fall_edges >= READY_FALL_ACLK_EDGE) begin
        readies_held = 1'b1;
        fall_edges   = -1;
      end
    end
    if (rise_clk_edges >= READY_RISE_CLK_EDGE && rise_extra_edges < 0) begin
      rise_extra_edges = 0;
    end else if (rise_extra_edges >= 0) begin
      rise_extra_edges++;
    end
    if (rise_extra_edges >= READY_RISE_ACLK_EXTRA) begin
      rise_clk_edges   = -1;
      rise_extra_edges = -1;
      due              = readies_held;
      readies_held     = 1'b0;
    end
    if (aresetn_in_rst) begin
      // the aclk domain's own release sets the edge then
      if (due || !aresetn) begin
        aresetn_in_rst = !aresetn;
      end
    end else if (readies_held && now !== 3'b000) begin
      ready_violations++;
      fail($sformatf("AXI4-Lite readies %b after the rising aclk edge at %0.3f ns, but rst_n fell at %0.3f ns%s",
                     now, $realtime, rst_fall_ns, rst_n ? $sformatf(" and rose at %0.3f ns", rst_rise_ns) : ""));
    end else if (due && ((write_channel_idle() && now[1:0] !== 2'b11) || (read_outstanding == 0 && now[2] !== 1'b1))) begin
      ready_violations++;
      fail($sformatf("AXI4-Lite readies %b after the rising aclk edge at %0.3f ns, expected the idle channels up after rst_n rose at %0.3f ns",
                     now, $realtime, rst_rise_ns));
    end
    readies_at_edge = now;
    readies_judged  = 1'b1;
    aresetn_fell    = 1'b0;
  endfunction

  initial begin
    fall_edges       = -1;
    rise_clk_edges   = -1;
    rise_extra_edges = -1;
    readies_held     = 1'b0;
    readies_judged   = 1'b0;
    aresetn_fell     = 1'b0;
    aresetn_in_rst   = 1'b1;
    ready_violations = 0;
    rst_fall_ns      = 0.0;
    rst_rise_ns      = 0.0;
    forever begin
      @(posedge clk);
      #(0.05 * period_ns);
      if (rise_clk_edges >= 0 && rise_clk_edges < READY_RISE_CLK_EDGE) begin
        rise_clk_edges++;
      end
      if (aclk) begin
        readies_after_aclk_edge();
      end else begin
        readies_compare("just after a rising clk edge between aclk edges");
      end
      #(0.9 * period_ns);
      readies_compare("just before a rising clk edge");
    end
  end
