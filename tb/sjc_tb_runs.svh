// ============================================================================
// sjc_tb_runs.svh : runs of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Header fields of a run
  // ==========================================================================
  function automatic int header_phase_first();  return sweep_table[0][47:32];  endfunction
  function automatic int header_phase_last();   return sweep_table[0][63:48];  endfunction
  function automatic int header_accepted();     return sweep_table[0][79:64];  endfunction
  function automatic int header_framing();      return sweep_table[0][87:80];  endfunction
  function automatic int header_window();       return sweep_table[0][89:88];  endfunction

  // ==========================================================================
  // Start
  // ==========================================================================
  task automatic bench_idle();
    rst_n          = 1'b0;
    aresetn        = 1'b0;
    trst_n         = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tuser   = '0;
    m_axis_tready  = 1'b1;
    tready_low_percent = 0;
    tready_hold_low    = 1'b0;
    axil_busy      = 1'b0;
    config_requested = 0;
    config_done      = 0;
    reset_access_pending = 1'b0;
    tap_busy             = 1'b0;
    tap_state            = TAP_RESET;
    driver_active    = 1'b0;
    checker_enable   = 1'b1;
    checker_segment  = 0;
    next_expect      = 0;
    current_expect   = -1;
    in_sweep         = 1'b0;
    out_beat         = 0;
    delivered        = 0;
    dropped_seen     = 0;
    lost_at_reset    = 0;
    cut_edge         = -1;
    driver_edge      = 0;
    write_outstanding  = 0;
    read_outstanding   = 0;
    write_address_seen = 1'b0;
    write_data_seen    = 1'b0;
    bvalid_stalled     = 1'b0;
    rvalid_stalled     = 1'b0;
    held_valid         = 1'b0;
    clk_released_edges = 0;
    driver_index       = 0;
    aw_accepts         = 0;
    w_accepts          = 0;
    b_accepts          = 0;
    ar_accepts         = 0;
    r_accepts          = 0;
    driven_last        = 0;
    latency_max        = 0;
    latency_min        = 1 << 30;
    aclk_edges          = 0;
    bvalid_seen         = 1'b0;
    write_accept_edge   = -1;
    write_accept_aclk   = -1;
    write_accept_idle   = 0;
    write_response_edge = -1;
    write_response_aclk = -1;
    output_idle_edges   = 0;
    input_idle_edges    = 0;
    write_accept_input_idle   = 0;
    write_response_input_idle = 0;
    changes_judged      = 1'b0;
    for (int c = 1; c <= MAX_CHANGES; c++) begin
      change_accept_edge[c]   = -1;
      change_response_edge[c] = -1;
    end
    for (int e = 0; e < MAX_EXPECTED; e++) begin
      bins_old[e]        = 0;
      bins_new[e]        = 0;
      output_end_edge[e] = -1;
    end
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;
    tap_idle();
  endtask

  // Resets are held for longer than every minimum, then released one by one,
  // and the block is loaded with the run's tables.
  task automatic init_block(input int window_source);
    logic [31:0] status;

    repeat (24) begin
      @(posedge clk);
    end
    #(TRST_NS);
    trst_n = 1'b1;
    @(posedge aclk);
    #(period_ns / 4.0);
    aresetn = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;

    axil_read(REG_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS.clk_ready is 0 after the first reset (STATUS 0x%08h)", status));
    end
    axil_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");

    table_write_window(0, BEATS, window_source);
    table_write_sine();
    table_check(window_source, 3);
    note("tables loaded");
  endtask

  task automatic start_traffic();
    write_settings(1);
    config_done = 1;
    fork
      config_agent();
    join_none
  endtask

  // ==========================================================================
  // Reset events in mid-traffic
  // ==========================================================================
  int resets_done;

  // Called at the driver's falling edge. A reset asserted in the first half
  // of the next cycle is released before the ninth rising edge, otherwise
  // before the tenth, and the driver starts the next entry one step ahead.
  task automatic start_event(input int index, input int kind, input int parameter_value);
    real fraction;
    fraction = real'($urandom_range(40, 10)) / 100.0;
    if ($urandom_range(1, 0)) begin
      fraction = fraction + 0.5;
    end
    if (kind == EVENT_RST || kind == EVENT_ALL_RESETS) begin
      if (index < sweep_count && entry_after_reset(index + 1)) begin
        cut_edge = driver_edge + RST_CLK_CYCLES + (fraction > 0.5 ? 1 : 0);
      end
    end
    fork
      case (kind)
        EVENT_RST:        event_clk_reset(1'b0, fraction);
        EVENT_ALL_RESETS: event_clk_reset(1'b1, fraction);
        EVENT_ARESET:     event_aclk_reset();
        EVENT_TRST:       event_tap_reset(1'b0);
        EVENT_STALL:      long_stall(parameter_value);
        default:          fail($sformatf("unknown event %0d in sweep %0d", kind, index));
      endcase
    join_none
  endtask

  // Each reset is held for exactly its minimum length: 8 clk periods, 8 aclk
  // periods and 10 ns.
  task automatic event_clk_reset(input bit all_resets, input real fraction);
    logic [31:0] status;
    logic [1:0]  response;

    #(fraction * period_ns);
    rst_n = 1'b0;
    if (all_resets) begin
      reset_access_pending = 1'b1;
      aresetn = 1'b0;
      trst_n  = 1'b0;
      fork
        begin
          #(TRST_NS);
          trst_n = 1'b1;
          if (tap_busy) begin
            fail("bench: the TAP is still busy from an earlier event");
          end
          tap_step(1'b0);
          tap_check_idcode("in the first tck cycle after trst_n");
        end
        begin
          #(2.0 * period_ns * RST_ACLK_CYCLES);
          aresetn = 1'b1;
          axil_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h6, "CTRL in the first aclk cycle after aresetn");
          reset_access_pending = 1'b0;
        end
      join_none
    end
    checker_reset(checker_segment + 1);
    if (all_resets) begin
      note($sformatf("all resets asserted at cycle %0d", clk_cycle));
    end else begin
      note($sformatf("rst_n asserted at cycle %0d", clk_cycle));
    end

    // A read presented during the reset is answered. Taken before the
    // readies fall it may see clk_ready at 0, otherwise it is held until the
    // clk side is out.
    if (!all_resets) begin
      fork
        begin
          axil_read_response(REG_STATUS, status, response);
          if (response !== RESP_OKAY || (status[0] !== 1'b1 && !ar_accept_in_reset)) begin
            fail($sformatf("STATUS read across rst_n: response %0d, value 0x%08h", response, status));
          end
          axil_expect(REG_CNT_OUTPUT, 32'hFFFF_FFFF, 0, "CNT_OUTPUT after rst_n");
        end
      join_none
    end

    #(RST_CLK_CYCLES * period_ns);
    rst_n = 1'b1;
    resets_done++;
  endtask

  task automatic event_aclk_reset();
    real         fraction;
    real         asserted;
    logic [31:0] data;
    logic [1:0]  response;

    fraction = real'($urandom_range(90, 10)) / 100.0;
    reset_access_pending = 1'b1;
    fork
      axil_read_response(REG_FIT_PHASE, data, response);
    join_none
    repeat ($urandom_range(3, 1)) begin
      @(posedge aclk);
    end
    #(fraction * 2.0 * period_ns);
    aresetn = 1'b0;
    asserted = $realtime;
    note($sformatf("aresetn asserted at cycle %0d", clk_cycle));
    repeat (2) begin
      @(posedge aclk);
    end
    if (irq !== 1'b0) begin
      fail("irq still high one aclk edge after aresetn fell");
    end
    #(asserted + 2.0 * RST_ACLK_CYCLES * period_ns - $realtime);
    aresetn = 1'b1;
    resets_done++;

    axil_expect(REG_CTRL,   32'hFFFF_FFFF, 32'h0000_0006, "CTRL in the first aclk cycle after aresetn");
    axil_expect(REG_WINDOW, 32'hFFFF_FFFF, 32'h0000_0000, "WINDOW after aresetn");
    axil_expect(REG_UPDATE, 32'hFFFF_FFFF, 32'h0000_0404, "UPDATE after aresetn");
    axil_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after aresetn");
    reset_access_pending = 1'b0;
  endtask

  // The TAP is first left holding BYPASS, so that IDCODE afterwards shows the
  // reset.
  task automatic event_tap_reset(input bit tck_running);
    tap_busy = 1'b1;
    tap_reset_by_tms();
    tap_instruction(IR_BYPASS);
    #($urandom_range(7, 1) * 1.3);
    trst_n = 1'b0;
    note($sformatf("trst_n asserted at cycle %0d", clk_cycle));
    if (tck_running) begin
      fork
        tap_step(1'b0);
      join_none
    end
    #(TRST_NS);
    trst_n = 1'b1;
    if (tck_running) begin
      #(2.0 * TCK_HALF_NS);
    end
    resets_done++;
    tap_step(1'b0);
    tap_check_idcode("in the first tck cycle after trst_n");
    tap_busy = 1'b0;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic register_checks();
    logic [31:0] data;
    logic [1:0]  response;

    axil_expect(REG_ID,         32'hFFFF_FFFF, ID_VALUE,     "ID");
    axil_expect(REG_CTRL,       32'hFFFF_FFFF, 32'h6,        "CTRL reset value");
    axil_expect(REG_WINDOW,     32'hFFFF_FFFF, 32'h0,        "WINDOW reset value");
    axil_expect(REG_UPDATE,     32'hFFFF_FFFF, 32'h404,      "UPDATE reset value");
    axil_expect(REG_CLEAR,      32'hFFFF_FFFF, 32'h0,        "CLEAR");
    axil_expect(REG_STATUS,     32'hFFFF_FFFF, 32'h1,        "STATUS");
    axil_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0,        "IRQ_STATUS reset value");
    axil_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0,        "IRQ_ENABLE reset value");
    axil_expect(REG_CNT_ACCEPTED, 32'hFFFF_FFFF, 32'h0,      "CNT_ACCEPTED reset value");
    axil_expect(REG_CNT_DROPPED,  32'hFFFF_FFFF, 32'h0,      "CNT_DROPPED reset value");
    axil_expect(REG_CNT_FRAMING,  32'hFFFF_FFFF, 32'h0,      "CNT_FRAMING reset value");
    axil_expect(REG_CNT_OUTPUT,   32'hFFFF_FFFF, 32'h0,      "CNT_OUTPUT reset value");

    // byte strobes
    axil_write_strobe(REG_WINDOW, 32'hFFFF_FF5A, 4'b0001, response);
    axil_expect(REG_WINDOW, 32'hFFFF_FFFF, 32'h05A, "WINDOW after a low-byte write");
    axil_write_strobe(REG_WINDOW, 32'hFFFF_FEFF, 4'b0010, response);
    axil_expect(REG_WINDOW, 32'hFFFF_FFFF, 32'h25A, "WINDOW after a second-byte write");
    axil_write(REG_WINDOW, 1000);
    axil_expect(REG_WINDOW, 32'hFFFF_FFFF, 1000, "WINDOW above 992 reads back as written");
    axil_write(REG_UPDATE, 32'hFFFF_FFFF);
    axil_expect(REG_UPDATE, 32'hFFFF_FFFF, 32'hF0F, "UPDATE unused bits");
    axil_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    axil_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "IRQ_ENABLE unused bits");
    axil_write(REG_IRQ_ENABLE, 0);

    // read-only and unmapped addresses
    axil_write_strobe(REG_ID, 32'h0, 4'hF, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write to ID answered %0d, expected OKAY", response));
    end
    axil_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    axil_write_strobe(12'h100, 32'h1234_5678, 4'hF, response);
    if (response !== RESP_SLVERR) begin
      fail($sformatf("write to unmapped 0x100 answered %0d, expected SLVERR", response));
    end
    axil_read_response(12'hFFC, data, response);
    if (response !== RESP_SLVERR || data !== 32'h0) begin
      fail($sformatf("read of unmapped 0xFFC gave 0x%08h response %0d", data, response));
    end

    // a command without an access leaves the address
    axil_write(REG_TABLE_ADDR, 32'h0000_0123);
    axil_write(REG_TABLE_CMD, 32'h0);
    axil_write_strobe(REG_TABLE_CMD, 32'h1, 4'b1110, response);
    axil_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h123, "TABLE_ADDR after empty commands");
    axil_expect(REG_TABLE_CMD, 32'hFFFF_FFFF, 32'h0, "TABLE_CMD");

    axil_write(REG_WINDOW, 0);
    axil_write(REG_UPDATE, 32'h404);
    note("register checks done");
  endtask

  // ==========================================================================
  // Interrupt
  // ==========================================================================
  task automatic irq_check(input logic [3:0] expected_status);
    logic [31:0] status;
    axil_read(REG_IRQ_STATUS, status);
    if (status[3:0] !== expected_status) begin
      fail($sformatf("IRQ_STATUS 0x%01h, expected 0x%01h", status[3:0], expected_status));
    end
    axil_write(REG_IRQ_ENABLE, 32'h0);
    repeat (4) begin
      @(posedge aclk);
    end
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE 0");
    end
    axil_write(REG_IRQ_ENABLE, {28'd0, expected_status});
    repeat (4) begin
      @(posedge aclk);
    end
    if (irq !== (expected_status != 0)) begin
      fail($sformatf("irq %0b with IRQ_STATUS 0x%01h enabled", irq, expected_status));
    end
    axil_write(REG_IRQ_STATUS, 32'hF);
    axil_expect(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after W1C");
    repeat (4) begin
      @(posedge aclk);
    end
    if (irq !== 1'b0) begin
      fail("irq high after IRQ_STATUS was cleared");
    end
    axil_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================
  task automatic run_workload();
    int period;
    load_vectors("workload");
    init_block(header_window());
    start_traffic();
    drive_schedule(1, sweep_count);
    wait_drained(4000, "workload");
    checker_final();

    period = sweep_period(4);
    $display("FIGURE sweep_cycles %0d", period);
    $display("FIGURE input_to_output_cycles %0d", latency_max);

    // every unit is busy from the first output beat to the last input beat
    $display("FIGURE power_from_ns %0d", int'(first_output_ns));
    $display("FIGURE power_to_ns %0d", int'(last_input_ns));
    note($sformatf("last input beat to first output beat: %0d to %0d cycles", latency_min, latency_max));
    note($sformatf("widest interval between sweeps %0d cycles over %0d sweeps", sweep_period_max(4), delivered));
    if (period < 0 || period > 512) begin
      fail($sformatf("steady-state sweep period %0d cycles, limit 512", period));
    end
    expect_counter(REG_CNT_ACCEPTED, sweep_count, "CNT_ACCEPTED");
    expect_counter(REG_CNT_DROPPED,  0,           "CNT_DROPPED");
    expect_counter(REG_CNT_FRAMING,  0,           "CNT_FRAMING");
    expect_counter(REG_CNT_OUTPUT,   expect_count, "CNT_OUTPUT");
    check_fit(expect_count - 1);
  endtask

  // ==========================================================================
  // stalls
  // ==========================================================================
  task automatic run_stalls();
    int low_percent;
    int dropped;
    load_vectors("stalls");
    init_block(header_window());
    start_traffic();
    low_percent = 20 + (seed * 7) % 25;
    fork
      drive_schedule(1, sweep_count);
      begin
        while (driver_index < header_phase_first()) begin
          @(posedge clk);
        end
        tready_low_percent = low_percent;
        note($sformatf("random stalls: ready low %0d%% of cycles", low_percent));
        while (driver_index <= header_phase_last() && driver_active) begin
          @(posedge clk);
        end
        tready_low_percent = 0;
      end
    join
    wait_drained(20000, "stalls");
    checker_final();

    read_counter(REG_CNT_DROPPED, dropped);
    note($sformatf("%0d sweeps delivered, %0d dropped", delivered, dropped_seen));
    if (dropped != dropped_seen) begin
      fail($sformatf("CNT_DROPPED reads %0d, but %0d sweeps did not leave", dropped, dropped_seen));
    end
    if (dropped_seen == 0) begin
      fail("the stalls dropped no sweep, so drops went untested");
    end
    expect_counter(REG_CNT_ACCEPTED, sweep_count - dropped_seen, "CNT_ACCEPTED");
    expect_counter(REG_CNT_OUTPUT,   delivered, "CNT_OUTPUT");
    expect_counter(REG_CNT_FRAMING,  0, "CNT_FRAMING");
    check_fit(expect_count - 1);
  endtask

  // ==========================================================================
  // framing
  // ==========================================================================
  task automatic run_framing();
    load_vectors("framing");
    init_block(header_window());
    axil_ready_delay_max = 3;
    register_checks();
    start_traffic();
    drive_schedule(1, sweep_count);
    wait_drained(12000, "framing");
    checker_final();

    note($sformatf("%0d sweeps delivered, %0d dropped", delivered, dropped_seen));
    if (dropped_seen == 0) begin
      fail("no sweep was dropped, so drops went untested");
    end
    expect_counter(REG_CNT_DROPPED,  dropped_seen, "CNT_DROPPED");
    expect_counter(REG_CNT_FRAMING,  header_framing(), "CNT_FRAMING");
    expect_counter(REG_CNT_ACCEPTED, header_accepted() - dropped_seen, "CNT_ACCEPTED");
    expect_counter(REG_CNT_OUTPUT,   delivered, "CNT_OUTPUT");
    check_fit(expect_count - 1);
    irq_check(4'hF);
  endtask

  // ==========================================================================
  // config and edges
  // ==========================================================================
  task automatic run_straight(input string run);
    load_vectors(run);
    init_block(header_window());
    start_traffic();
    drive_schedule(1, sweep_count);
    wait_drained(4000, run);
    checker_final();
    expect_counter(REG_CNT_ACCEPTED, header_accepted(), "CNT_ACCEPTED");
    expect_counter(REG_CNT_DROPPED,  0, "CNT_DROPPED");
    expect_counter(REG_CNT_OUTPUT,   expect_count, "CNT_OUTPUT");
    check_fit(expect_count - 1);
  endtask

  task automatic run_config();
    axil_ready_delay_max = 3;
    run_straight("config");
  endtask

  // The noise sweeps follow a pause in which the flat window table is
  // loaded.
  task automatic run_edges();
    load_vectors("edges");
    init_block(header_window());
    start_traffic();
    drive_schedule(1, header_phase_first() - 1);
    wait_drained(4000, "edges");
    noise_sweeps_checked(header_phase_first(), sweep_count);
    wait_drained(4000, "edges noise sweeps");
    checker_final();
    noise_monitor = 1'b0;
    if (noise_sweeps != sweep_count - header_phase_first() + 1) begin
      fail($sformatf("%0d noise sweeps judged at the output, expected %0d", noise_sweeps,
                     sweep_count - header_phase_first() + 1));
    end
    expect_counter(REG_CNT_ACCEPTED, header_accepted(), "CNT_ACCEPTED");
    expect_counter(REG_CNT_DROPPED,  0, "CNT_DROPPED");
    expect_counter(REG_CNT_OUTPUT,   expect_count, "CNT_OUTPUT");
    check_fit(expect_count - 1);
  endtask

  // ==========================================================================
  // resets
  // ==========================================================================
  task automatic run_resets();
    load_vectors("resets");
    init_block(header_window());
    axil_ready_delay_max = 2;
    start_traffic();
    resets_done = 0;
    drive_schedule(1, sweep_count);
    wait_drained(4000, "resets");
    checker_final();
    if (resets_done < 4) begin
      fail($sformatf("only %0d reset events ran", resets_done));
    end
    expect_counter(REG_CNT_ACCEPTED, header_accepted(), "CNT_ACCEPTED since the last rst_n");
    expect_counter(REG_CNT_OUTPUT,   header_accepted(), "CNT_OUTPUT since the last rst_n");
    check_fit(expect_count - 1);
    note($sformatf("%0d sweeps lost to clk resets", lost_at_reset));

    table_access_resets();
    handshake_resets();
  endtask

  // A table write is cut by a reset in each half clk cycle from the
  // request's presentation to its response. rst_n may end it with SLVERR,
  // aresetn drops it without a response, and the word is written or not.
  // The next access must work.
  task automatic table_access_resets();
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [1:0]  response;
    longint      request_cycle;
    longint      response_cycle;
    int          word_index;
    int          span;

    // length of an undisturbed access
    word_index = 77;
    old_word   = window_word(header_window(), word_index);
    axil_write(REG_TABLE_ADDR, word_index);
    axil_write(REG_TABLE_LO, old_word[31:0]);
    axil_write(REG_TABLE_HI, old_word[63:32]);
    request_cycle = clk_cycle;
    axil_write(REG_TABLE_CMD, 32'h1);
    response_cycle = clk_cycle;
    span = int'(response_cycle - request_cycle) + 4;
    note($sformatf("table write takes %0d clk cycles from request to response", span - 4));

    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 2 * span; step++) begin
        int    offset;
        string where;
        offset = step / 2;
        where  = $sformatf("%0d.%0d clk cycles after the request", offset, (step % 2 == 0) ? 25 : 75);
        new_word = {$urandom, $urandom};
        axil_write(REG_TABLE_ADDR, word_index);
        axil_write(REG_TABLE_LO, new_word[31:0]);
        axil_write(REG_TABLE_HI, new_word[63:32]);
        fork
          axil_write_strobe(REG_TABLE_CMD, 32'h1, 4'hF, response);
          begin
            real fraction;
            fraction = (step % 2 == 0) ? 0.25 : 0.75;
            wait (s_axil_awvalid === 1'b1);
            repeat (offset) begin
              @(posedge clk);
            end
            #(fraction * period_ns);
            if (kind == 0) begin
              rst_n = 1'b0;
              #(RST_CLK_CYCLES * period_ns);
              rst_n = 1'b1;
            end else begin
              aresetn = 1'b0;
              #(2.0 * RST_ACLK_CYCLES * period_ns);
              aresetn = 1'b1;
            end
          end
        join

        if (kind == 1 && response !== RESP_ABORTED && response !== RESP_OKAY) begin
          fail($sformatf("table write cut by aresetn %s answered %0d", where, response));
        end
        if (kind == 0 && response !== RESP_OKAY && response !== RESP_SLVERR) begin
          fail($sformatf("table write cut by rst_n %s answered %0d", where, response));
        end
        table_read(1'b0, word_index, word);
        if (response === RESP_OKAY && word !== new_word) begin
          fail($sformatf("table write answered OKAY around a reset %s, but the word reads 0x%016h, expected 0x%016h",
                         where, word, new_word));
        end
        if (word !== new_word && word !== old_word) begin
          fail($sformatf("table word %0d reads 0x%016h after a reset %s, neither old nor new",
                         word_index, word, where));
        end

        // the next access after the reset
        axil_write(REG_TABLE_ADDR, word_index);
        axil_write(REG_TABLE_LO, old_word[31:0]);
        axil_write(REG_TABLE_HI, old_word[63:32]);
        axil_write(REG_TABLE_CMD, 32'h1);
        table_read(1'b0, word_index, word);
        if (word !== old_word) begin
          fail($sformatf("table access after a reset %s failed: 0x%016h", where, word));
        end
      end
    end
    table_check(header_window(), 2);
    note("table accesses cut by resets done");
  endtask

  // --------------------------------------------------------------------------
  // rst_n in every clk cycle of an access
  // --------------------------------------------------------------------------
  // rst_n falls in each clk cycle from the presentation of an access to its
  // response, at two points of the cycle that differ between the seeds: a
  // TABLE_CMD write with its table access, a WINDOW write whose data follow
  // the address by two aclk cycles, and a CTRL read. The response ready comes
  // two aclk cycles late, so that rst_n also meets a waiting response. Every
  // access is answered exactly once. A table write accepted while the clk
  // side is in reset, or before its request can reach that side, one aclk
  // cycle after its acceptance, is answered SLVERR, and one accepted after
  // the reset OKAY.
  localparam int HANDSHAKE_DATA_DELAY  = 2;
  localparam int HANDSHAKE_READY_DELAY = 2;

  task automatic handshake_access(input int kind, input logic [31:0] value, output logic [1:0] response,
                                  output int responses, output longint answered_cycle, output logic [31:0] data);
    data = '0;
    case (kind)
      0: counted_write(REG_TABLE_CMD, 32'h1, 0, HANDSHAKE_READY_DELAY, response, responses, answered_cycle);
      1: counted_write(REG_WINDOW, value, HANDSHAKE_DATA_DELAY, HANDSHAKE_READY_DELAY, response, responses,
                       answered_cycle);
      default: counted_read(REG_CTRL, HANDSHAKE_READY_DELAY, data, response, responses, answered_cycle);
    endcase
  endtask

  task automatic handshake_resets();
    string       kinds [3] = '{"TABLE_CMD write", "WINDOW write", "CTRL read"};
    real         fractions [2];
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [31:0] ctrl;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    int          responses;
    int          span;
    int          word_index;
    int          cases;
    longint      presented;
    longint      answered_cycle;
    real         fall_ns;
    real         rise_ns;

    int          answers [2];

    fractions  = (seed % 2 == 1) ? '{0.2, 0.7} : '{0.4, 0.9};
    answers    = '{0, 0};
    word_index = 91;
    old_word   = window_word(header_window(), word_index);
    axil_read(REG_CTRL, ctrl);
    cases = 0;

    for (int kind = 0; kind < 3; kind++) begin
      // length of an undisturbed access
      value     = 32'h100;
      presented = clk_cycle;
      if (kind == 0) begin
        axil_write(REG_TABLE_ADDR, word_index);
        axil_write(REG_TABLE_LO, old_word[31:0]);
        axil_write(REG_TABLE_HI, old_word[63:32]);
        presented = clk_cycle;
      end
      handshake_access(kind, value, response, responses, answered_cycle, data);
      span = int'(answered_cycle - presented) + 2;
      note($sformatf("%s with late ready takes %0d clk cycles from its presentation to its response", kinds[kind],
                     span - 2));

      for (int step = 0; step < 2 * span; step++) begin
        int    offset;
        string where;
        offset   = step / 2;
        new_word = {$urandom, $urandom};
        value    = $urandom_range(992, 0);
        if (kind == 0) begin
          axil_write(REG_TABLE_ADDR, word_index);
          axil_write(REG_TABLE_LO, new_word[31:0]);
          axil_write(REG_TABLE_HI, new_word[63:32]);
        end
        fork
          handshake_access(kind, value, response, responses, answered_cycle, data);
          begin
            wait (s_axil_awvalid === 1'b1 || s_axil_arvalid === 1'b1);
            repeat (offset) begin
              @(posedge clk);
            end
            #(fractions[step % 2] * period_ns);
            rst_n   = 1'b0;
            fall_ns = $realtime;
            #(RST_CLK_CYCLES * period_ns);
            rst_n   = 1'b1;
            rise_ns = $realtime;
          end
        join
        cases++;
        where = $sformatf("with rst_n falling %0d.%0d clk cycles after the presentation", offset,
                          int'(fractions[step % 2] * 10));

        if (responses != 1) begin
          fail($sformatf("%s %s answered %0d times", kinds[kind], where, responses));
        end
        case (kind)
          0: begin
            if (write_accept_ns < rise_ns && fall_ns < write_accept_ns + 2.0 * period_ns && response !== RESP_SLVERR) begin
              fail($sformatf("%s %s, accepted at %0.3f ns, answered %0d, expected SLVERR", kinds[kind], where,
                             write_accept_ns, response));
            end else if (write_accept_ns > rise_ns && response !== RESP_OKAY) begin
              fail($sformatf("%s %s, accepted after the reset at %0.3f ns, answered %0d, expected OKAY", kinds[kind],
                             where, write_accept_ns, response));
            end else if (response !== RESP_OKAY && response !== RESP_SLVERR) begin
              fail($sformatf("%s %s answered %0d", kinds[kind], where, response));
            end
            answers[response === RESP_SLVERR]++;
            table_read(1'b0, word_index, word);
            if (response === RESP_OKAY && word !== new_word) begin
              fail($sformatf("%s %s answered OKAY, but the word reads 0x%016h, expected 0x%016h", kinds[kind], where,
                             word, new_word));
            end else if (word !== new_word && word !== old_word) begin
              fail($sformatf("table word %0d reads 0x%016h after a %s %s, neither old nor new", word_index, word,
                             kinds[kind], where));
            end
            table_write_window(word_index, 1, header_window());
          end
          1: begin
            if (response !== RESP_OKAY) begin
              fail($sformatf("%s %s answered %0d", kinds[kind], where, response));
            end
            axil_expect(REG_WINDOW, 32'hFFFF_FFFF, value, $sformatf("WINDOW after a write %s", where));
          end
          default: begin
            if (response !== RESP_OKAY || data !== ctrl) begin
              fail($sformatf("%s %s answered %0d with 0x%08h, expected OKAY with 0x%08h", kinds[kind], where,
                             response, data, ctrl));
            end
          end
        endcase
      end
    end
    table_check(header_window(), 2);
    note($sformatf("%0d accesses cut by rst_n in every clk cycle done, table writes %0d OKAY and %0d SLVERR", cases,
                   answers[0], answers[1]));
  endtask

  // ==========================================================================
  // bist
  // ==========================================================================
  task automatic run_bist();
    load_vectors("bist");
    init_block(header_window());
    start_traffic();
    drive_schedule(1, header_phase_first() - 1);
    wait_drained(4000, "bist traffic before the BIST");

    bist_run(header_phase_first());
    tables_cleared_by_bist();

    // tables of the second window, references cleared by the first entry
    table_write_window(0, BEATS, 1);
    table_write_sine();
    table_check(1, 3);
    drive_schedule(header_phase_first() + 1, header_phase_last());
    wait_drained(4000, "traffic after the BIST");

    // TAP reset with tck stopped, functional traffic after it
    tap_idle();
    #(3.1);
    trst_n = 1'b0;
    #(TRST_NS);
    trst_n = 1'b1;
    drive_schedule(header_phase_last() + 1, sweep_count);
    wait_drained(4000, "traffic after trst_n");
    tap_step(1'b0);
    tap_check_idcode("after trst_n with tck stopped");
    tap_instruction(IR_IDCODE);
    tap_check_idcode("selected by its instruction");
    tap_check_enable();
    checker_final();
    check_fit(expect_count - 1);
  endtask

  // ==========================================================================
  // trst
  // ==========================================================================
  // The TAP is left running a BIST and halfway through a BIST_STATUS scan,
  // then tck stops for good and trst_n alone must return the memories to the
  // function. tck runs again only for the final scans, the last two of which
  // are cut by trst_n in mid-shift.
  localparam int TRST_STATUS_POLLS = 40;

  task automatic run_trst();
    logic [63:0] ignored;
    logic [31:0] status;
    int          dropped_before;
    int          dropped_after;
    int          polls;

    load_vectors("trst");
    init_block(header_window());
    start_traffic();
    drive_schedule(1, header_phase_first() - 1);
    wait_drained(4000, "trst traffic before the BIST");
    read_counter(REG_CNT_DROPPED, dropped_before);

    tap_reset_by_tms();
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 64'h1, ignored);
    axil_expect(REG_STATUS, 32'h2, 32'h2, "STATUS.bist_active after BIST_CTRL = 1");
    tap_instruction(IR_BIST_STATUS);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    repeat (5) begin
      tap_step(1'b0);
    end

    // dropped while the BIST owns the memories
    drive_schedule(header_phase_first(), header_phase_first());
    axil_expect(REG_STATUS, 32'h2, 32'h2, "STATUS.bist_active before trst_n");

    #(3.7);
    trst_n = 1'b0;
    note($sformatf("trst_n asserted with tck stopped in Shift-DR at cycle %0d", clk_cycle));
    #(TRST_NS);
    trst_n = 1'b1;

    // The release of the memories has no stated latency, so it is polled.
    polls = 0;
    do begin
      axil_read(REG_STATUS, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < TRST_STATUS_POLLS);
    if (status[1] !== 1'b0) begin
      fail($sformatf("STATUS.bist_active still 1 after trst_n with tck stopped (STATUS 0x%08h)", status));
    end else begin
      note($sformatf("BIST released after trst_n, %0d STATUS reads", polls));
    end

    // tables of the second window, references cleared by the next entry
    table_write_window(0, BEATS, 1);
    table_write_sine();
    table_check(1, 3);

    // a second pulse in mid-sweep, tck still stopped
    fork
      begin
        while (driver_index < header_phase_first() + 2) begin
          @(posedge clk);
        end
        repeat ($urandom_range(400, 100)) begin
          @(posedge clk);
        end
        #(0.3);
        trst_n = 1'b0;
        note($sformatf("trst_n asserted in mid-sweep at cycle %0d", clk_cycle));
        #(TRST_NS);
        trst_n = 1'b1;
      end
    join_none
    drive_schedule(header_phase_first() + 1, header_phase_last());
    wait_drained(4000, "trst traffic after trst_n");
    read_counter(REG_CNT_DROPPED, dropped_after);
    if (dropped_after != dropped_before + 1) begin
      fail($sformatf("CNT_DROPPED went from %0d to %0d, expected one sweep dropped during the BIST",
                     dropped_before, dropped_after));
    end
    axil_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after the traffic that followed trst_n");

    // the first scan after trst_n finds IDCODE selected and the BIST idle
    tap_step(1'b0);
    tap_check_idcode("selected after trst_n with tck stopped");
    axil_expect(REG_STATUS, 32'h3, 32'h1, "STATUS once tck runs again");

    // trst_n in mid-shift, tck high
    tap_reset_in_shift(1'b0);
    tap_reset_in_shift(1'b1);
    axil_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after trst_n in mid-shift");

    drive_schedule(header_phase_last() + 1, sweep_count);
    wait_drained(4000, "trst traffic after the IDCODE scan");
    axil_expect(REG_STATUS, 32'h3, 32'h1, "STATUS at the end");
    checker_final();
    check_fit(expect_count - 1);
  endtask

  // ==========================================================================
  // BIST through the TAP
  // ==========================================================================
  localparam int BIST_STATUS_BITS = 48;
  localparam int BIST_CYCLE_LIMIT = 40000;
  localparam int BIST_CYCLES      = 2565;

  task automatic bist_run(input int dropped_entry);
    logic [63:0] status;
    logic [63:0] ignored;
    logic [31:0] register;
    int          polls;
    int          dropped_before;
    int          dropped_after;

    tap_reset_by_tms();
    tap_check_idcode("after a TMS reset");
    tap_check_bypass();
    read_counter(REG_CNT_DROPPED, dropped_before);

    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 64'h1, ignored);
    axil_expect(REG_STATUS, 32'h2, 32'h2, "STATUS.bist_active while the BIST runs");

    // a sweep that starts while the BIST owns the memories is dropped
    drive_schedule(dropped_entry, dropped_entry);

    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_data(BIST_STATUS_BITS, 64'd0, status);
      polls++;
    end while (!bist_done(status) && polls < 200);
    note($sformatf("BIST status 0x%012h after %0d polls", status[47:0], polls));
    if (!bist_done(status)) begin
      fail("BIST not done after 200 polls");
    end
    if (!bist_passed(status)) begin
      fail($sformatf("BIST failed, per-macro fail bits 0x%05h", bist_fail_bits(status)));
    end
    if (bist_cycles(status) != BIST_CYCLES || bist_cycles(status) >= BIST_CYCLE_LIMIT) begin
      fail($sformatf("BIST took %0d clk cycles, expected %0d (limit %0d)",
                     bist_cycles(status), BIST_CYCLES, BIST_CYCLE_LIMIT));
    end
    if (status[47:38] != '0) begin
      fail($sformatf("BIST_STATUS reserved bits 0x%03h", status[47:38]));
    end
    $display("FIGURE bist_cycles %0d", bist_cycles(status));

    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 64'h0, ignored);
    repeat (20) begin
      @(posedge aclk);
    end
    axil_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after the BIST");
    read_counter(REG_CNT_DROPPED, dropped_after);
    if (dropped_after != dropped_before + 1) begin
      fail($sformatf("CNT_DROPPED went from %0d to %0d over a sweep during the BIST", dropped_before, dropped_after));
    end
  endtask

  // The last March C- element writes 0 and reads 0, so a complete run leaves
  // every word 0.
  task automatic tables_cleared_by_bist();
    logic [63:0] data;
    int          words   [3] = '{0, 318, 511};
    int          entries [3] = '{0, 133, 255};
    foreach (words[k]) begin
      table_read(1'b0, words[k], data);
      if (data !== 64'd0) begin
        fail($sformatf("window table word %0d reads 0x%016h after the BIST, expected 0", words[k], data));
      end
      table_read(1'b1, entries[k], data);
      if (data[31:0] !== 32'd0) begin
        fail($sformatf("sine table entry %0d reads 0x%08h after the BIST, expected 0", entries[k], data[31:0]));
      end
    end
  endtask

  function automatic bit bist_done(input logic [63:0] status);
    return status[0];
  endfunction

  function automatic bit bist_passed(input logic [63:0] status);
    return status[1] && status[21:2] == '0;
  endfunction

  function automatic logic [19:0] bist_fail_bits(input logic [63:0] status);
    return status[21:2];
  endfunction

  function automatic int bist_cycles(input logic [63:0] status);
    return status[37:22];
  endfunction

  // ==========================================================================
  // Table accesses during traffic
  // ==========================================================================
  // A sine table access under full-rate traffic must be answered within this
  // many aclk cycles of the TABLE_CMD write's acceptance.
  localparam int TABLE_WAIT_ACLK = 35;

  // The corrector reads the sine tables a few cycles before the bins leave,
  // so the output must stay busy this much longer to show that the tables
  // were busy during the whole wait.
  localparam int TABLE_BUSY_MARGIN = 32;

  localparam logic [31:0] DATA_LO_MARK = 32'hA5C3_0F1E;
  localparam logic [31:0] DATA_HI_MARK = 32'h5A3C_F0E1;

  function automatic logic [31:0] table_address(input bit select_sine, input int address);
    return {15'd0, select_sine, 7'd0, 9'(address)};
  endfunction

  task automatic wait_for_sweep(input int index, input int beats);
    while (driver_index < index) begin
      @(posedge clk);
    end
    while (clk_cycle < input_start_cycle[index] + beats) begin
      @(posedge clk);
    end
  endtask

  task automatic record_change(input int change);
    change_accept_edge[change]   = write_accept_edge;
    change_response_edge[change] = write_response_edge;
    note($sformatf("table change %0d accepted at cycle %0d, answered at cycle %0d", change,
                   write_accept_edge, write_response_edge));
  endtask

  // A TABLE_CMD write whose response time is measured. A missing response
  // ends the run, because every later access would wait behind it.
  task automatic table_command_timed(input logic [31:0] command, input string what,
                                     output logic [1:0] response, output int wait_aclk, output longint idle);
    longint idle_at_accept;
    axil_write_strobe(REG_TABLE_CMD, command, 4'hF, response);
    if (response === RESP_ABORTED) begin
      fail($sformatf("%s: no response", what));
      finish_run();
    end
    wait_aclk      = int'(write_response_aclk - write_accept_aclk);
    idle_at_accept = write_accept_idle;
    repeat (TABLE_BUSY_MARGIN) begin
      @(posedge clk);
    end
    idle = output_idle_edges - idle_at_accept;
    note($sformatf("%s: response %0d after %0d aclk cycles, output idle in %0d cycles", what, response,
                   wait_aclk, idle));
    if (response !== RESP_OKAY && response !== RESP_SLVERR) begin
      fail($sformatf("%s answered %0d", what, response));
    end
  endtask

  // ==========================================================================
  // tables
  // ==========================================================================
  // A sine table write and a read under full-rate traffic, each answered
  // within the bound, then checked in a pause.
  task automatic run_tables();
    load_vectors("tables");
    load_changes("tables");
    init_block(header_window());
    axil_timeout_cycles = 20000;
    start_traffic();
    fork
      drive_schedule(1, header_phase_first() - 1);
      sine_accesses_under_traffic(1);
    join
    wait_drained(4000, "tables traffic");
    sine_access_in_pause(1);

    drive_schedule(header_phase_first(), sweep_count);
    wait_drained(4000, "tables traffic after the pause");
    checker_final();
    expect_counter(REG_CNT_ACCEPTED, header_accepted(), "CNT_ACCEPTED");
    expect_counter(REG_CNT_DROPPED,  0, "CNT_DROPPED");
    expect_counter(REG_CNT_OUTPUT,   expect_count, "CNT_OUTPUT");
    check_fit(expect_count - 1);
  endtask

  bit sine_write_made;

  task automatic sine_accesses_under_traffic(input int change);
    int          entry;
    int          wait_aclk;
    longint      idle;
    logic [1:0]  response;
    logic [31:0] value;

    entry = change_address(change);
    value = change_value(change);
    sine_write_made = 1'b0;

    // write
    wait_for_sweep(change_first(change) + 3, 100);
    axil_write(REG_TABLE_ADDR, table_address(1'b1, entry));
    axil_write(REG_TABLE_LO, value);
    table_command_timed(32'h1, "sine table write under full-rate traffic", response, wait_aclk, idle);
    $display("FIGURE sine_write_aclk %0d", wait_aclk);
    sine_outcome_checks("sine table write", response, wait_aclk, idle);
    if (response === RESP_OKAY) begin
      sine_write_made = 1'b1;
      record_change(change);
    end
    axil_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, table_address(1'b1, entry + (response === RESP_OKAY)),
                "TABLE_ADDR after the sine table write");
    axil_expect(REG_TABLE_LO, 32'hFFFF_FFFF, value, "TABLE_DATA_LO after the sine table write");

    // read
    wait_for_sweep(change_first(change) + 6, 100);
    axil_write(REG_TABLE_ADDR, table_address(1'b1, entry));
    axil_write(REG_TABLE_LO, DATA_LO_MARK);
    axil_write(REG_TABLE_HI, DATA_HI_MARK);
    table_command_timed(32'h2, "sine table read under full-rate traffic", response, wait_aclk, idle);
    $display("FIGURE sine_read_aclk %0d", wait_aclk);
    sine_outcome_checks("sine table read", response, wait_aclk, idle);
    axil_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, table_address(1'b1, entry + (response === RESP_OKAY)),
                "TABLE_ADDR after the sine table read");
    if (response === RESP_OKAY) begin
      axil_expect(REG_TABLE_LO, 32'hFFFF_FFFF, sine_write_made ? value : sine_words[entry],
                  "TABLE_DATA_LO after the sine table read");
    end else begin
      axil_expect(REG_TABLE_LO, 32'hFFFF_FFFF, DATA_LO_MARK, "TABLE_DATA_LO after an abandoned sine table read");
    end
    axil_expect(REG_TABLE_HI, 32'hFFFF_FFFF, DATA_HI_MARK, "TABLE_DATA_HI after the sine table read");
  endtask

  // With the output busy in every cycle of the wait, the corrector had no
  // free cycle, so the access must have been abandoned.
  task automatic sine_outcome_checks(input string what, input logic [1:0] response, input int wait_aclk,
                                     input longint idle);
    if (wait_aclk > TABLE_WAIT_ACLK) begin
      fail($sformatf("%s answered %0d aclk cycles after its acceptance, bound %0d", what, wait_aclk,
                     TABLE_WAIT_ACLK));
    end else if (idle != 0) begin
      fail($sformatf("%s met no full-rate traffic: the output was idle in %0d cycles of its wait", what, idle));
    end else if (response === RESP_OKAY) begin
      fail($sformatf("%s answered OKAY although the output was busy in every cycle of the wait", what));
    end
  endtask

  // In the pause the entry must hold what the responses said. An abandoned
  // write is then made again, now with the tables free.
  task automatic sine_access_in_pause(input int change);
    int          entry;
    int          wait_aclk;
    longint      idle;
    logic [1:0]  response;
    logic [31:0] value;
    logic [63:0] data;

    entry = change_address(change);
    value = change_value(change);
    table_read(1'b1, entry, data);
    if (data[31:0] !== (sine_write_made ? value : sine_words[entry])) begin
      fail($sformatf("sine entry %0d reads 0x%08h in the pause, expected 0x%08h", entry, data[31:0],
                     sine_write_made ? value : sine_words[entry]));
    end
    if (!sine_write_made) begin
      axil_write(REG_TABLE_ADDR, table_address(1'b1, entry));
      axil_write(REG_TABLE_LO, value);
      table_command_timed(32'h1, "sine table write in a pause", response, wait_aclk, idle);
      if (response !== RESP_OKAY) begin
        fail($sformatf("sine table write in a pause answered %0d", response));
      end else begin
        record_change(change);
      end
      table_read(1'b1, entry, data);
      if (data[31:0] !== value) begin
        fail($sformatf("sine entry %0d reads 0x%08h after the write in the pause, expected 0x%08h", entry,
                       data[31:0], value));
      end
    end
    for (int neighbour = entry - 1; neighbour <= entry + 1; neighbour += 2) begin
      if (neighbour >= 0 && neighbour < 256) begin
        table_read(1'b1, neighbour, data);
        if (data[31:0] !== sine_words[neighbour]) begin
          fail($sformatf("sine entry %0d reads 0x%08h, expected 0x%08h", neighbour, data[31:0],
                         sine_words[neighbour]));
        end
      end
    end
  endtask

  // ==========================================================================
  // concurrent
  // ==========================================================================
  // A window word written while capture runs at the full rate, a sine entry
  // written while sweeps with input gaps are rotated, then writes and reads
  // accepted in one aclk cycle in a pause.
  localparam int SINE_ATTEMPTS = 16;

  task automatic run_concurrent();
    load_vectors("concurrent");
    load_changes("concurrent");
    init_block(header_window());
    start_traffic();
    fork
      drive_schedule(1, header_phase_first() - 1);
      begin
        window_write_in_capture(1);
        sine_write_in_rotation(2);
      end
    join
    wait_drained(4000, "concurrent traffic");
    same_cycle_accesses(1, 2);

    drive_schedule(header_phase_first(), sweep_count);
    wait_drained(4000, "concurrent traffic after the pause");
    checker_final();
    expect_counter(REG_CNT_ACCEPTED, header_accepted(), "CNT_ACCEPTED");
    expect_counter(REG_CNT_DROPPED,  0, "CNT_DROPPED");
    expect_counter(REG_CNT_OUTPUT,   expect_count, "CNT_OUTPUT");
    check_fit(expect_count - 1);
  endtask

  // Issued at beat 200 of a forward sweep, which reads window macro 0 up to
  // beat 255, so the write has to wait for the macro.
  task automatic window_write_in_capture(input int change);
    int          word;
    logic [63:0] value;
    logic [1:0]  response;

    word  = change_address(change);
    value = change_value(change);
    wait_for_sweep(change_first(change) + 1, 0);
    axil_write(REG_TABLE_ADDR, table_address(1'b0, word));
    axil_write(REG_TABLE_LO, value[31:0]);
    axil_write(REG_TABLE_HI, value[63:32]);
    wait_for_sweep(change_first(change) + 1, 200);
    axil_write_strobe(REG_TABLE_CMD, 32'h1, 4'hF, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("window table write during capture answered %0d", response));
    end else begin
      record_change(change);
    end
    axil_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, table_address(1'b0, word + 1), "TABLE_ADDR after the window write");
  endtask

  // The write may be abandoned while the corrector is busy, and is then
  // repeated until it is made.
  task automatic sine_write_in_rotation(input int change);
    int          entry;
    int          attempts;
    logic [31:0] value;
    logic [1:0]  response;

    entry = change_address(change);
    value = change_value(change);
    wait_for_sweep(change_first(change) + 2, 300);
    axil_write(REG_TABLE_ADDR, table_address(1'b1, entry));
    axil_write(REG_TABLE_LO, value);
    attempts = 0;
    do begin
      axil_write_strobe(REG_TABLE_CMD, 32'h1, 4'hF, response);
      attempts++;
      if (response === RESP_SLVERR) begin
        axil_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, table_address(1'b1, entry),
                    "TABLE_ADDR after an abandoned sine table write");
      end else if (response !== RESP_OKAY) begin
        fail($sformatf("sine table write during rotation answered %0d", response));
        return;
      end
    end while (response !== RESP_OKAY && attempts < SINE_ATTEMPTS);
    if (response !== RESP_OKAY) begin
      fail($sformatf("sine table write during rotation abandoned %0d times", attempts));
      return;
    end
    record_change(change);
    note($sformatf("sine table write made at attempt %0d", attempts));
    axil_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, table_address(1'b1, entry + 1), "TABLE_ADDR after the sine write");
  endtask

  // A write and a read presented in one aclk cycle must be accepted together
  // and the read must see the write.
  task automatic write_with_read(input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [11:0] read_address, input logic [31:0] expected,
                                 input string what);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    bit          same_cycle;

    axil_write_read(write_address, data, read_address, write_response, read_data, read_response, same_cycle);
    if (!same_cycle) begin
      fail($sformatf("%s: write and read not accepted in the same aclk cycle", what));
    end
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
      fail($sformatf("%s: responses %0d and %0d", what, write_response, read_response));
    end
    if (read_data !== expected) begin
      fail($sformatf("%s: read returns 0x%08h, expected 0x%08h", what, read_data, expected));
    end
  endtask

  task automatic same_cycle_accesses(input int window_change, input int sine_change);
    int          word;
    int          entry;
    logic [31:0] status;
    logic [63:0] data;

    word  = change_address(window_change);
    entry = change_address(sine_change);

    // configuration
    axil_expect(REG_WINDOW, 32'hFFFF_FFFF, entry_window(1), "WINDOW before the write with a read");
    write_with_read(REG_WINDOW, 32'h2A5, REG_WINDOW, 32'h2A5, "WINDOW written and read");
    write_with_read(REG_UPDATE, 32'h705, REG_UPDATE, 32'h705, "UPDATE written and read");
    write_with_read(REG_CTRL, 32'h5, REG_CTRL, 32'h5, "CTRL written and read");

    // interrupt status cleared by the write
    axil_read(REG_IRQ_STATUS, status);
    if (status[1:0] !== 2'b11) begin
      fail($sformatf("IRQ_STATUS 0x%01h after the traffic, expected bits 0 and 1 set", status[3:0]));
    end
    write_with_read(REG_IRQ_STATUS, 32'hF, REG_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared and read");

    // table registers, and a read that waits for the table access
    write_with_read(REG_TABLE_ADDR, table_address(1'b1, entry), REG_TABLE_ADDR, table_address(1'b1, entry),
                    "TABLE_ADDR written and read");
    axil_write(REG_TABLE_LO, DATA_LO_MARK);
    write_with_read(REG_TABLE_CMD, 32'h2, REG_TABLE_LO, change_value(sine_change),
                    "sine table read command with a read of TABLE_DATA_LO");
    axil_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, table_address(1'b1, entry + 1), "TABLE_ADDR after the read command");
    axil_write(REG_TABLE_ADDR, table_address(1'b0, word));
    axil_write(REG_TABLE_LO, change_value(window_change) & 64'hFFFF_FFFF);
    axil_write(REG_TABLE_HI, change_value(window_change) >> 32);
    write_with_read(REG_TABLE_CMD, 32'h1, REG_TABLE_ADDR, table_address(1'b0, word + 1),
                    "window table write command with a read of TABLE_ADDR");

    // both words as changed
    table_read(1'b0, word, data);
    if (data !== change_value(window_change)) begin
      fail($sformatf("window word %0d reads 0x%016h, expected 0x%016h", word, data, change_value(window_change)));
    end
    table_read(1'b1, entry, data);
    if (data[31:0] !== change_value(sine_change)[31:0]) begin
      fail($sformatf("sine entry %0d reads 0x%08h, expected 0x%08h", entry, data[31:0],
                     change_value(sine_change)[31:0]));
    end
    note("writes with reads in one cycle done");
  endtask

  // ==========================================================================
  // limits
  // ==========================================================================
  // Response times of the Interface document, section Table access, in aclk
  // cycles from the acceptance of the TABLE_CMD write. A refused access is
  // answered no earlier than its wait limit and one cycle inside the bound.
  localparam int FREE_PORT_ACLK      = 4;
  localparam int SINE_LIMIT_ACLK     = 32;
  localparam int SINE_REFUSED_ACLK   = 34;
  localparam int WINDOW_LIMIT_ACLK   = 512;
  localparam int WINDOW_REFUSED_ACLK = 514;

  // The gapped sweeps read words 160 to 191, all in window macro 0. A read
  // made in the gap is answered within a free port's time, in clk cycles.
  localparam int GAP_WORD_OFFSET     = 148;
  localparam int GAP_ANSWER_CYCLES   = 2 * FREE_PORT_ACLK + 2;

  localparam int CUT_WORD            = 7;
  localparam int STALLED_SINE_ENTRY  = 61;
  localparam int IDLE_SINE_ENTRY     = 194;
  localparam int STALL_BEAT          = 100;
  localparam int STALL_LIMIT_CYCLES  = 2000;

  task automatic run_limits();
    int stalled_entry;

    load_vectors("limits");
    init_block(header_window());
    start_traffic();
    fork
      drive_schedule(1, header_phase_first() - 1);
      window_reads_in_gaps(2, header_phase_first() - 1);
    join
    wait_drained(4000, "limits gapped sweeps");

    window_accesses_in_cut_sweeps(header_phase_first(), header_phase_last());
    drive_schedule(header_phase_last() + 1, header_phase_last() + 1);
    wait_drained(4000, "limits sweep after the cut sweeps");

    stalled_entry = header_phase_last() + 2;
    sine_accesses_in_bist(stalled_entry, stalled_entry + 1);

    // tables of the second window, references cleared by the next entry
    table_write_window(0, BEATS, 1);
    table_write_sine();
    table_check(1, 3);
    drive_schedule(stalled_entry + 2, sweep_count);
    wait_drained(4000, "limits traffic after the BIST");
    checker_final();
    expect_counter(REG_CNT_ACCEPTED, header_accepted(), "CNT_ACCEPTED");
    expect_counter(REG_CNT_DROPPED,  1, "CNT_DROPPED");
    expect_counter(REG_CNT_FRAMING,  header_framing(), "CNT_FRAMING");

    // the sweep stalled during the BIST has no expected data but is counted
    expect_counter(REG_CNT_OUTPUT,   expect_count + 1, "CNT_OUTPUT");
    check_fit(expect_count - 1);
  endtask

  task automatic limit_command(input logic [31:0] command, input string what, output logic [1:0] response,
                               output int wait_aclk, output longint input_idle);
    axil_write_strobe(REG_TABLE_CMD, command, 4'hF, response);
    if (response === RESP_ABORTED) begin
      fail($sformatf("%s: no response", what));
      finish_run();
    end
    wait_aclk  = int'(write_response_aclk - write_accept_aclk);
    input_idle = write_response_input_idle - write_accept_input_idle;
    note($sformatf("%s: response %0d after %0d aclk cycles", what, response, wait_aclk));
  endtask

  task automatic expect_table_registers(input logic [31:0] address, input logic [31:0] low,
                                        input logic [31:0] high, input string when);
    axil_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, address, {"TABLE_ADDR ", when});
    axil_expect(REG_TABLE_LO,   32'hFFFF_FFFF, low,     {"TABLE_DATA_LO ", when});
    axil_expect(REG_TABLE_HI,   32'hFFFF_FFFF, high,    {"TABLE_DATA_HI ", when});
  endtask

  // Ternaries of string literals are padded to the longer one in Verilator.
  function automatic string access_name(input int command);
    if (command == 1) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic void refusal_checks(input string what, input logic [1:0] response, input int wait_aclk,
                                         input int limit_aclk, input int refused_aclk);
    if (response !== RESP_SLVERR) begin
      fail($sformatf("%s answered %0d, expected SLVERR", what, response));
    end
    if (wait_aclk < limit_aclk || wait_aclk > refused_aclk) begin
      fail($sformatf("%s answered %0d aclk cycles after its acceptance, expected %0d to %0d", what, wait_aclk,
                     limit_aclk, refused_aclk));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Window reads in one-cycle input gaps
  // --------------------------------------------------------------------------
  // Each read waits while the sweep reads macro 0 and must be made in the
  // gap, after which capture reads the same macro again at once.
  task automatic window_reads_in_gaps(input int first, input int last);
    int          word;
    int          gap;
    int          on_aclk [2];
    int          answer;
    int          answer_min;
    int          answer_max;
    logic [1:0]  response;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    string       placement;

    on_aclk    = '{0, 0};
    answer_min = 1 << 30;
    answer_max = 0;
    for (int index = first; index <= last; index++) begin
      gap      = entry_gap_beat(index);
      word     = GAP_WORD_OFFSET + gap;
      expected = window_word(header_window(), word);
      axil_write(REG_TABLE_ADDR, table_address(1'b0, word));
      axil_write(REG_TABLE_LO, DATA_LO_MARK);
      axil_write(REG_TABLE_HI, DATA_HI_MARK);
      wait_for_sweep(index, 1);
      axil_write_strobe(REG_TABLE_CMD, 32'h2, 4'hF, response);

      answer     = int'(write_response_edge - gap_cycle[index]);
      answer_min = (answer < answer_min) ? answer : answer_min;
      answer_max = (answer > answer_max) ? answer : answer_max;
      if (write_accept_edge + 4 > gap_cycle[index] || answer <= 0 || answer > GAP_ANSWER_CYCLES) begin
        fail({$sformatf("window read of word %0d not made in the gap before beat %0d: ", word, gap),
              $sformatf("accepted at cycle %0d, gap at %0d, answered at %0d", write_accept_edge, gap_cycle[index],
                        write_response_edge)});
      end
      if (response !== RESP_OKAY) begin
        fail($sformatf("window read of word %0d with a gap before beat %0d answered %0d", word, gap, response));
      end
      axil_read(REG_TABLE_LO, low);
      axil_read(REG_TABLE_HI, high);
      if ({high, low} !== expected) begin
        placement = "between aclk edges";
        if (gap_on_aclk[index]) begin
          placement = "on an aclk edge";
        end
        fail($sformatf("window read of word %0d with a gap before beat %0d (%s) returns 0x%016h, expected 0x%016h",
                       word, gap, placement, {high, low}, expected));
      end
      axil_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, table_address(1'b0, word + 1),
                  "TABLE_ADDR after a window read in a gap");
      on_aclk[gap_on_aclk[index]]++;
    end

    note($sformatf("window reads in gaps: %0d gaps on an aclk edge, %0d between", on_aclk[1], on_aclk[0]));
    note($sformatf("window reads in gaps answered %0d to %0d clk cycles after the gap", answer_min, answer_max));
    if (on_aclk[0] == 0 || on_aclk[1] == 0) begin
      fail("the input gaps met only one aclk phase");
    end
  endtask

  // --------------------------------------------------------------------------
  // Window accesses under start beats every 100 beats
  // --------------------------------------------------------------------------
  task automatic window_accesses_in_cut_sweeps(input int first, input int last);
    int          wait_aclk;
    longint      input_idle;
    logic [1:0]  response;
    logic [31:0] address;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] data;

    address  = table_address(1'b0, CUT_WORD);
    old_word = window_word(header_window(), CUT_WORD);
    new_word = ~old_word;
    axil_write(REG_TABLE_ADDR, address);
    axil_write(REG_TABLE_LO, new_word[31:0]);
    axil_write(REG_TABLE_HI, new_word[63:32]);

    fork
      drive_schedule(first, last);
      begin
        wait_for_sweep(first + 1, 0);

        // A made read would load the old word over the new data.
        for (int command = 1; command <= 2; command++) begin
          string what;
          what = $sformatf("window table %s of word %0d under start beats every 100 beats",
                           access_name(command), CUT_WORD);
          limit_command(command, what, response, wait_aclk, input_idle);
          $display("FIGURE limits_window_%s_aclk %0d", access_name(command), wait_aclk);
          if (input_idle != 0) begin
            fail($sformatf("%s: the input was idle in %0d cycles of the wait, so the macro was free", what,
                           input_idle));
          end
          refusal_checks(what, response, wait_aclk, WINDOW_LIMIT_ACLK, WINDOW_REFUSED_ACLK);
          expect_table_registers(address, new_word[31:0], new_word[63:32],
                                 $sformatf("after the refused window %s", access_name(command)));
        end
      end
    join

    // in the pause, with the last cut sweep still open
    table_read(1'b0, CUT_WORD, data);
    if (data !== old_word) begin
      fail($sformatf("window word %0d reads 0x%016h after the refused write, expected 0x%016h", CUT_WORD, data,
                     old_word));
    end

    // the same command repeated with the macro free
    axil_write(REG_TABLE_ADDR, address);
    axil_write(REG_TABLE_LO, new_word[31:0]);
    axil_write(REG_TABLE_HI, new_word[63:32]);
    limit_command(32'h1, "window table write repeated in a pause", response, wait_aclk, input_idle);
    if (response !== RESP_OKAY || wait_aclk > FREE_PORT_ACLK) begin
      fail($sformatf("window table write repeated in a pause answered %0d after %0d aclk cycles", response,
                     wait_aclk));
    end
    table_read(1'b0, CUT_WORD, data);
    if (data !== new_word) begin
      fail($sformatf("window word %0d reads 0x%016h after the repeated write, expected 0x%016h", CUT_WORD, data,
                     new_word));
    end
    table_write_window(CUT_WORD, 1, header_window());
  endtask

  // --------------------------------------------------------------------------
  // Sine accesses while a BIST runs
  // --------------------------------------------------------------------------
  // The sweep in flight is stalled at the output, which holds the sine
  // tables, and the BIST is started under it. Its data are undefined from
  // then on, so only its framing is checked.
  bit limits_monitor = 1'b0;
  int limits_beats;
  int limits_sweeps;

  always @(posedge clk) begin
    if (limits_monitor && rst_n && m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tuser[0] !== (limits_beats == 0) || m_axis_tlast !== (limits_beats == BEATS - 1)) begin
        fail($sformatf("output beat %0d during the BIST: start %0b, last %0b", limits_beats, m_axis_tuser[0],
                       m_axis_tlast));
      end
      if (limits_beats == BEATS - 1) begin
        limits_beats  <= 0;
        limits_sweeps <= limits_sweeps + 1;
      end else begin
        limits_beats <= limits_beats + 1;
      end
    end
  end

  task automatic sine_accesses_in_bist(input int stalled_entry, input int dropped_entry);
    int          wait_aclk;
    int          held_beats;
    int          dropped_before;
    int          dropped_after;
    int          polls;
    int          cycles;
    longint      input_idle;
    longint      bist_start;
    logic [1:0]  response;
    logic [31:0] address;
    logic [31:0] value;
    logic [63:0] status;
    logic [63:0] ignored;
    logic [63:0] data;
    string       what;
    int          written [2] = '{STALLED_SINE_ENTRY, IDLE_SINE_ENTRY};

    checker_enable = 1'b0;
    limits_beats   = 0;
    limits_sweeps  = 0;
    limits_monitor = 1'b1;
    read_counter(REG_CNT_DROPPED, dropped_before);
    drive_schedule(stalled_entry, stalled_entry);
    cycles = 0;
    while (limits_beats < STALL_BEAT && cycles < 4000) begin
      @(posedge clk);
      cycles++;
    end
    if (limits_beats < STALL_BEAT) begin
      fail($sformatf("sweep %0d did not reach output beat %0d", stalled_entry, STALL_BEAT));
      finish_run();
    end

    // The stall is bounded, so that an access that is never given up is
    // answered late instead of holding the run.
    tready_hold_low = 1'b1;
    fork
      begin
        repeat (STALL_LIMIT_CYCLES) begin
          @(posedge clk);
        end
        tready_hold_low = 1'b0;
      end
    join_none

    tap_reset_by_tms();
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 64'h1, ignored);
    bist_start = clk_cycle;
    axil_expect(REG_STATUS, 32'h2, 32'h2, "STATUS.bist_active while the BIST runs");

    // The stall outlasts the wait limit, so both accesses must be refused.
    address = table_address(1'b1, STALLED_SINE_ENTRY);
    value   = ~sine_words[STALLED_SINE_ENTRY];
    axil_write(REG_TABLE_ADDR, address);
    axil_write(REG_TABLE_LO, value);
    axil_write(REG_TABLE_HI, DATA_HI_MARK);
    held_beats = limits_beats;
    for (int command = 1; command <= 2; command++) begin
      what = $sformatf("sine table %s during the BIST with the output stalled", access_name(command));
      if (command == 2) begin
        axil_write(REG_TABLE_LO, DATA_LO_MARK);
        value = DATA_LO_MARK;
      end
      limit_command(command, what, response, wait_aclk, input_idle);
      $display("FIGURE limits_bist_sine_%s_aclk %0d", access_name(command), wait_aclk);
      if (limits_beats != held_beats || !tready_hold_low) begin
        fail($sformatf("%s: the output stall ended during the wait (beat %0d, then %0d)", what, held_beats,
                       limits_beats));
      end
      refusal_checks(what, response, wait_aclk, SINE_LIMIT_ACLK, SINE_REFUSED_ACLK);
      expect_table_registers(address, value, DATA_HI_MARK,
                             $sformatf("after the refused sine %s", access_name(command)));
    end

    tready_hold_low = 1'b0;
    cycles = 0;
    while (limits_sweeps < 1 && cycles < 4000) begin
      @(posedge clk);
      cycles++;
    end
    if (limits_sweeps < 1) begin
      fail($sformatf("sweep %0d did not leave the output after the stall", stalled_entry));
    end

    // With no sweep in flight the port is free. The data that an OKAY read
    // returns during the BIST are undefined, so TABLE_DATA_LO is not checked.
    address = table_address(1'b1, IDLE_SINE_ENTRY);
    axil_write(REG_TABLE_ADDR, address);
    axil_write(REG_TABLE_LO, ~sine_words[IDLE_SINE_ENTRY]);
    for (int command = 1; command <= 2; command++) begin
      what = $sformatf("sine table %s during the BIST with the datapath idle", access_name(command));
      if (command == 2) begin
        axil_write(REG_TABLE_ADDR, address);
        axil_write(REG_TABLE_LO, DATA_LO_MARK);
      end
      limit_command(command, what, response, wait_aclk, input_idle);
      if (response !== RESP_OKAY || wait_aclk > FREE_PORT_ACLK) begin
        fail($sformatf("%s answered %0d after %0d aclk cycles, expected OKAY within %0d", what, response,
                       wait_aclk, FREE_PORT_ACLK));
      end
      axil_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, table_address(1'b1, IDLE_SINE_ENTRY + 1),
                  {"TABLE_ADDR after the ", what});
      axil_expect(REG_TABLE_HI, 32'hFFFF_FFFF, DATA_HI_MARK, {"TABLE_DATA_HI after the ", what});
    end
    note($sformatf("sine table accesses ended %0d cycles after the BIST start", write_response_edge - bist_start));
    if (write_response_edge + 64 > bist_start + BIST_CYCLES) begin
      fail($sformatf("the sine table accesses ended at cycle %0d, too close to the end of the BIST started at %0d",
                     write_response_edge, bist_start));
    end

    // a sweep that starts while the BIST owns the memories is dropped
    drive_schedule(dropped_entry, dropped_entry);

    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_data(BIST_STATUS_BITS, 64'd0, status);
      polls++;
    end while (!bist_done(status) && polls < 200);
    note($sformatf("BIST status 0x%012h after %0d polls", status[47:0], polls));
    if (!bist_done(status) || !bist_passed(status)) begin
      fail($sformatf("BIST with table accesses: done %0b, per-macro fail bits 0x%05h", bist_done(status),
                     bist_fail_bits(status)));
    end
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 64'h0, ignored);
    repeat (20) begin
      @(posedge aclk);
    end
    axil_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after the BIST");
    read_counter(REG_CNT_DROPPED, dropped_after);
    if (dropped_after != dropped_before + 1) begin
      fail($sformatf("CNT_DROPPED went from %0d to %0d over a sweep during the BIST", dropped_before, dropped_after));
    end
    if (limits_sweeps != 1 || limits_beats != 0) begin
      fail($sformatf("%0d sweeps and %0d beats left the output during the BIST, expected the one sweep in flight",
                     limits_sweeps, limits_beats));
    end
    limits_monitor = 1'b0;
    checker_enable = 1'b1;

    // a write answered OKAY during the BIST has no lasting effect
    tables_cleared_by_bist();
    foreach (written[k]) begin
      table_read(1'b1, written[k], data);
      if (data[31:0] !== 32'd0) begin
        fail($sformatf("sine table entry %0d reads 0x%08h after the BIST, expected 0", written[k], data[31:0]));
      end
    end
  endtask

  // ==========================================================================
  // Noise bins between two reflectors
  // ==========================================================================
  // Forward sweeps with two reflectors in the window, at window bins 5 to 7
  // and 19 to 21, and noise bins of zero weight between them that take new
  // phases in every sweep. Nothing moves, so every fit must stay within the
  // tracker's stated accuracy of 0, and no output bin outside the changed
  // noise bins may differ from the clear sweep of its window start. Both
  // checks stand beside the comparison with the model.
  localparam int    NOISE_CENTRE        = 13;
  localparam int    NOISE_FIRST_CHANGED = 8;
  localparam int    NOISE_LAST_CHANGED  = 18;
  localparam int    FIT_SLOPE_LIMIT     = 100;
  localparam int    FIT_CENTRE_LIMIT    = 335;
  localparam real   NOISE_BIN_TOLERANCE = 0.1;
  localparam int    FIT_POLL_ACLK       = 8;

  int          noise_beats;
  int          noise_sweeps;
  int          noise_first;
  bit          noise_monitor = 1'b0;
  logic [63:0] noise_words     [0:BEATS-1];
  logic [63:0] noise_reference [0:BEATS-1];
  int          noise_reference_eout;
  int          noise_start;

  function automatic int to_signed24(input logic [23:0] value);
    return (value[23]) ? int'(value) - (1 << 24) : int'(value);
  endfunction

  // window start of an entry, from the last settings written
  function automatic int noise_window(input int index);
    for (int e = index; e >= 1; e--) begin
      if (entry_config(e)) begin
        return entry_window(e);
      end
    end
    return 0;
  endfunction

  function automatic real bin_part(input logic [63:0] word, input int bin, input int part, input int eout);
    logic [15:0] value;
    value = word[32 * (bin % 2) + 16 * part +: 16];
    return real'($signed(value)) * (2.0 ** eout);
  endfunction

  function automatic void judge_noise_output(input int index, input int eout);
    int  differing;
    int  worst_bin;
    real worst;
    real scale_now;
    real scale_reference;
    if (entry_config(index)) begin
      noise_reference      = noise_words;
      noise_reference_eout = eout;
      noise_start          = noise_window(index);
      return;
    end
    differing       = 0;
    worst           = 0.0;
    worst_bin       = 0;
    scale_now       = 2.0 ** eout;
    scale_reference = 2.0 ** noise_reference_eout;
    for (int bin = 0; bin < 2 * BEATS; bin++) begin
      real re_now;
      real im_now;
      real re_reference;
      real im_reference;
      real difference;
      real magnitude;
      if (bin >= noise_start + NOISE_FIRST_CHANGED && bin <= noise_start + NOISE_LAST_CHANGED) begin
        continue;
      end
      re_now       = bin_part(noise_words[bin / 2], bin, 0, eout);
      im_now       = bin_part(noise_words[bin / 2], bin, 1, eout);
      re_reference = bin_part(noise_reference[bin / 2], bin, 0, noise_reference_eout);
      im_reference = bin_part(noise_reference[bin / 2], bin, 1, noise_reference_eout);
      difference   = $sqrt((re_now - re_reference) ** 2 + (im_now - im_reference) ** 2);
      magnitude    = $sqrt(re_reference ** 2 + im_reference ** 2);
      if (difference > NOISE_BIN_TOLERANCE * magnitude + 2.0 * (scale_now + scale_reference)) begin
        differing++;
        if (difference / (magnitude + scale_reference) > worst) begin
          worst     = difference / (magnitude + scale_reference);
          worst_bin = bin;
        end
      end
    end
    if (differing > 0) begin
      fail($sformatf("output sweep %0d (window start %0d): %0d bins differ from the clear sweep, bin %0d by %0.2f of its magnitude",
                     index, noise_start, differing, worst_bin, worst));
    end
  endfunction

  always @(posedge clk) begin
    if (noise_monitor && rst_n && m_axis_tvalid && m_axis_tready) begin
      noise_words[noise_beats] = m_axis_tdata;
      if (noise_beats == BEATS - 1) begin
        judge_noise_output(noise_first + noise_sweeps, int'($signed(m_axis_tuser[7:2])));
        noise_sweeps++;
        noise_beats = 0;
      end else begin
        noise_beats++;
      end
    end
  end

  // Each fit is read after its fit done bit, which is then cleared. Fits
  // come at least 750 cycles apart, so the set cannot straddle two fits.
  task automatic watch_fits(input int first, input int count);
    logic [31:0] status;
    logic [31:0] phase0;
    logic [31:0] slope_word;
    int          fits;
    int          slope;
    int          centre;
    int          phase;
    int          idle_polls;

    fits       = 0;
    idle_polls = 0;
    while (fits < count && idle_polls < 2000) begin
      repeat (FIT_POLL_ACLK) begin
        @(posedge aclk);
      end
      axil_read(REG_IRQ_STATUS, status);
      if (!status[1]) begin
        idle_polls += driver_active ? 0 : 1;
        continue;
      end
      axil_read(REG_FIT_PHASE, phase0);
      axil_read(REG_FIT_SLOPE, slope_word);
      axil_write(REG_IRQ_STATUS, 32'h2);
      slope  = to_signed24(slope_word[23:0]);
      centre = noise_window(first + fits) + NOISE_CENTRE;
      phase  = to_signed24(24'(phase0[23:0] + slope * centre));
      if (slope > FIT_SLOPE_LIMIT || slope < -FIT_SLOPE_LIMIT) begin
        fail($sformatf("fit of sweep %0d: FIT_SLOPE %0d (%0.5f turn a bin), limit %0d", first + fits, slope,
                       real'(slope) / 16777216.0, FIT_SLOPE_LIMIT));
      end
      if (phase > FIT_CENTRE_LIMIT || phase < -FIT_CENTRE_LIMIT) begin
        fail($sformatf("fit of sweep %0d: phase %0d (%0.5f turn) at bin %0d, limit %0d", first + fits, phase,
                       real'(phase) / 16777216.0, centre, FIT_CENTRE_LIMIT));
      end
      fits++;
    end
    if (fits != count) begin
      fail($sformatf("%0d fits seen, expected %0d", fits, count));
    end
  endtask

  // TABLE_ADDR moves on after each write, and the data registers keep
  // their value, so the flat table takes one command a word.
  task automatic noise_sweeps_checked(input int first, input int last);
    axil_write(REG_TABLE_ADDR, 32'h0);
    axil_write(REG_TABLE_LO, 32'hFFFF_FFFF);
    axil_write(REG_TABLE_HI, 32'hFFFF_FFFF);
    repeat (BEATS) begin
      axil_write(REG_TABLE_CMD, 32'h1);
    end
    table_check(2, 2);
    axil_write(REG_IRQ_STATUS, 32'h2);
    noise_first   = first;
    noise_beats   = 0;
    noise_sweeps  = 0;
    noise_monitor = 1'b1;
    fork
      drive_schedule(first, last);
      watch_fits(first, last - first + 1);
    join
  endtask
