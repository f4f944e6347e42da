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
  function automatic int header_window();       return sweep_table[0][88];     endfunction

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

    // a read presented during the reset is held until the clk side is out
    if (!all_resets) begin
      fork
        begin
          axil_read_response(REG_STATUS, status, response);
          if (response !== RESP_OKAY || status[0] !== 1'b1) begin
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

  task automatic run_edges();
    run_straight("edges");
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
    checker_final();
    check_fit(expect_count - 1);
  endtask

  // ==========================================================================
  // trst
  // ==========================================================================
  // The TAP is left running a BIST and halfway through a BIST_STATUS scan,
  // then tck stops for good and trst_n alone must return the memories to the
  // function. tck runs again only for the final IDCODE scan.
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
