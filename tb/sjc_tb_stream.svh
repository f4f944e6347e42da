// ============================================================================
// sjc_tb_stream.svh : input stream driver and output checker
// ============================================================================

  // ==========================================================================
  // Configuration agent
  // ==========================================================================
  // Settings of entry i are written while entry i-1 is in flight, after its
  // acceptance, so that a clear written there is taken by the next sweep.
  int config_requested;
  int config_done;
  bit reset_access_pending;

  task automatic write_settings(input int index);
    if (entry_config(index)) begin
      axil_write(REG_CTRL,   ctrl_value(index));
      axil_write(REG_WINDOW, entry_window(index));
      axil_write(REG_UPDATE, update_value(index));
    end
    if (entry_clear(index) != 0) begin
      axil_write(REG_CLEAR, entry_clear(index));
    end
  endtask

  task automatic config_agent();
    forever begin
      while (config_requested <= config_done || reset_access_pending) begin
        @(posedge aclk);
      end
      write_settings(config_requested);
      config_done = config_requested;
    end
  endtask

  function automatic bit needs_settings(input int index);
    return entry_config(index) || entry_clear(index) != 0;
  endfunction

  // ==========================================================================
  // Input driver
  // ==========================================================================
  // One step a clk cycle, driven at the falling edge, because a value driven
  // at the rising edge can reach the block's registers at that same edge in
  // the simulator. A reset event can cut the current entry at a given step,
  // so that the next entry starts exactly there.
  longint cut_edge = -1;
  longint driver_edge;
  int     driver_index;
  int     driven_last;
  longint input_start_cycle [0:MAX_SWEEPS];
  longint input_end_cycle [0:MAX_SWEEPS];
  // edge of a single gap, and whether aclk rises at that edge
  longint gap_cycle [0:MAX_SWEEPS];
  bit     gap_on_aclk [0:MAX_SWEEPS];
  real    first_output_ns;
  real    last_input_ns;
  int     latency_max;
  int     latency_min;
  bit     driver_active;
  int     event_beat_low  = 256;
  int     event_beat_high = 448;

  task automatic drive_idle_beat();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata  <= {$urandom, $urandom};
    s_axis_tuser  <= 2'($urandom);
  endtask

  task automatic drive_schedule(input int first, input int last);
    int     index;
    int     beat;
    int     beats;
    int     idle_left;
    int     outside_left;
    int     event_beat;
    int     phase;
    bit     driven;
    bit     lead_gap_done;
    int     late_index;

    late_index    = 0;
    lead_gap_done = 1'b0;
    index         = first;
    phase         = 0;
    driver_active = 1'b1;
    driven_last   = last;
    while (index <= last) begin
      @(negedge clk);
      driver_edge++;
      driven = 1'b0;
      if (cut_edge == driver_edge) begin
        cut_edge = -1;
        index++;
        phase = 0;
        if (index > last) begin
          break;
        end
        if (!entry_after_reset(index)) begin
          fail($sformatf("entry %0d follows a reset cut but is not marked to start there", index));
        end
      end

      while (!driven) begin
        case (phase)
          // settings and idle gap
          0: begin
            if (needs_settings(index) && config_done < index && !entry_after_reset(index)) begin
              if (config_requested < index) begin
                config_requested = index;
              end
              if (entry_idle(index) == 0 && index > first && late_index != index) begin
                fail($sformatf("settings of sweep %0d not written before its start beat", index));
                late_index = index;
              end
              drive_idle_beat();
              driven = 1'b1;
            end else begin
              idle_left = entry_after_reset(index) ? 0 : entry_idle(index);
              if (entry_drain(index) && !checker_drained()) begin
                drive_idle_beat();
                driven = 1'b1;
              end else begin
                phase = 1;
              end
            end
          end
          1: begin
            if (idle_left > 0) begin
              idle_left--;
              drive_idle_beat();
              driven = 1'b1;
            end else begin
              beat       = 0;
              beats      = (entry_abort(index) != 0) ? entry_abort(index) : BEATS;
              event_beat = $urandom_range(event_beat_high, event_beat_low);
              if (entry_event(index) == EVENT_ARESET) begin
                event_beat = $urandom_range(96, 32);
              end
              if (entry_event(index) == EVENT_STALL) begin
                event_beat = 100;
              end
              outside_left = entry_outside(index);
              phase = 2;
            end
          end
          // beats of the sweep
          2: begin
            if (beat >= beats) begin
              phase = 3;
            end else if (entry_gaps(index) && beat > 0 && $urandom_range(7, 0) == 0) begin
              drive_idle_beat();
              driven = 1'b1;
            end else if (entry_gap_lead(index) && beat > 0 && beat <= 4 && !lead_gap_done) begin
              drive_idle_beat();
              lead_gap_done = 1'b1;
              driven = 1'b1;
            end else if (entry_gap_beat(index) == beat && beat > 0 && !lead_gap_done) begin
              drive_idle_beat();
              lead_gap_done      = 1'b1;
              gap_cycle[index]   = clk_cycle + 1;
              gap_on_aclk[index] = !aclk;
              driven = 1'b1;
            end else begin
              lead_gap_done = 1'b0;
              s_axis_tvalid <= 1'b1;
              s_axis_tdata  <= template_words[entry_template(index) * BEATS + beat];
              if (beat == 0) begin
                s_axis_tuser <= {entry_dir(index), 1'b1};
              end else if (entry_dir_noise(index)) begin
                s_axis_tuser <= {1'($urandom), 1'b0};
              end else begin
                s_axis_tuser <= {entry_dir(index), 1'b0};
              end
              driver_index = index;
              if (beat == 0) begin
                input_start_cycle[index] = clk_cycle + 1;
              end
              input_end_cycle[index] = clk_cycle + 1;
              last_input_ns          = $realtime;
              if (beat == event_beat && entry_event(index) != EVENT_NONE) begin
                start_event(index, entry_event(index), entry_parameter(index));
              end
              if ((beat == entry_settings_beat(index) || beat == beats - 1) && index < last && needs_settings(index + 1)
                  && !entry_after_reset(index + 1) && config_requested < index + 1) begin
                config_requested = index + 1;
              end
              beat++;
              driven = 1'b1;
            end
          end
          // valid beats outside a sweep
          3: begin
            if (outside_left > 0) begin
              outside_left--;
              s_axis_tvalid <= 1'b1;
              s_axis_tdata  <= {$urandom, $urandom};
              s_axis_tuser  <= {1'($urandom), 1'b0};
              driven = 1'b1;
            end else begin
              index++;
              phase = 0;
              if (index > last) begin
                drive_idle_beat();
                driven = 1'b1;
              end
            end
          end
          default: begin
            phase = 0;
          end
        endcase
      end
    end
    @(negedge clk);
    drive_idle_beat();
    driver_active = 1'b0;
  endtask

  // ==========================================================================
  // Output ready
  // ==========================================================================
  int tready_low_percent;
  bit tready_hold_low;

  always @(negedge clk) begin
    if (tready_hold_low) begin
      m_axis_tready <= 1'b0;
    end else if (tready_low_percent > 0) begin
      m_axis_tready <= ($urandom_range(99, 0) >= tready_low_percent);
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  task automatic long_stall(input int cycles);
    tready_hold_low = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
    end
    tready_hold_low = 1'b0;
  endtask

  // ==========================================================================
  // Output checker
  // ==========================================================================
  function automatic logic [5:0] expect_eout(input int entry);     return expect_table[entry][5:0];   endfunction
  function automatic bit         expect_dir(input int entry);      return expect_table[entry][6];     endfunction
  function automatic bit         expect_optional(input int entry); return expect_table[entry][7];     endfunction
  function automatic int         expect_segment(input int entry);  return expect_table[entry][15:8];  endfunction
  function automatic int         expect_sweep(input int entry);    return expect_table[entry][31:16]; endfunction

  int     checker_segment;
  int     next_expect;
  int     current_expect;
  bit     in_sweep;
  int     out_beat;
  int     sweep_errors;
  int     delivered;
  int     dropped_seen;
  int     lost_at_reset;
  longint start_cycles [0:MAX_EXPECTED-1];
  int     start_entries[0:MAX_EXPECTED-1];
  bit     checker_enable;

  function automatic bit beat_matches(input int entry);
    return m_axis_tdata === expect_beats[entry * BEATS]
        && m_axis_tuser[1] === expect_dir(entry)
        && m_axis_tuser[7:2] === expect_eout(entry);
  endfunction

  // only sweeps that the driver has sent count
  function automatic bit checker_drained();
    for (int e = next_expect; e < expect_count; e++) begin
      if (expect_segment(e) == checker_segment && !expect_optional(e) && expect_sweep(e) <= driven_last) begin
        return 1'b0;
      end
    end
    return !in_sweep;
  endfunction

  // Latency runs from the rising edge that takes the last input beat of a
  // sweep to the one that transfers its first output beat.
  function automatic void begin_output_sweep();
    int entry;
    int latency;
    entry = next_expect;
    while (entry < expect_count && expect_segment(entry) == checker_segment
           && expect_optional(entry) && !beat_matches(entry)) begin
      entry++;
    end
    if (entry >= expect_count || expect_segment(entry) != checker_segment || !beat_matches(entry)) begin
      if (next_expect >= expect_count || expect_segment(next_expect) != checker_segment) begin
        fail($sformatf("output sweep starts at cycle %0d but no sweep is expected (beat 0 = 0x%016h)",
                       clk_cycle, m_axis_tdata));
        current_expect = -1;
        in_sweep       = 1'b1;
        out_beat       = 0;
        return;
      end
      entry = next_expect;
    end
    for (int e = next_expect; e < entry; e++) begin
      dropped_seen++;
      note($sformatf("input sweep %0d not delivered (dropped)", expect_sweep(e)));
    end
    current_expect = entry;
    in_sweep       = 1'b1;
    out_beat       = 0;
    sweep_errors   = 0;
    latency        = int'(clk_cycle - input_end_cycle[expect_sweep(entry)]);
    latency_max    = (latency > latency_max) ? latency : latency_max;
    latency_min    = (latency < latency_min) ? latency : latency_min;
    start_cycles[delivered]  = clk_cycle;
    if (delivered == 0) begin
      first_output_ns = $realtime;
    end
    start_entries[delivered] = entry;
  endfunction

  // ==========================================================================
  // Sweeps beside a table change
  // ==========================================================================
  // Each bin is matched against both outputs of its sweep. Which of them the
  // sweep may show is decided at the end of the run, when the cycles of the
  // change's acceptance and response are known.
  longint change_accept_edge   [1:MAX_CHANGES];
  longint change_response_edge [1:MAX_CHANGES];
  int     bins_old             [0:MAX_EXPECTED-1];
  int     bins_new             [0:MAX_EXPECTED-1];
  longint output_end_edge      [0:MAX_EXPECTED-1];
  bit     changes_judged;

  function automatic void check_beat_changed(input int entry);
    logic [63:0] old_beat;
    logic [63:0] new_beat;
    logic [31:0] got;
    logic [31:0] old_bin;
    logic [31:0] new_bin;
    logic [7:0]  old_user;
    logic [7:0]  new_user;

    old_beat = expect_beats[entry * BEATS + out_beat];
    new_beat = alt_beats[entry * BEATS + out_beat];
    old_user = {expect_eout(entry), expect_dir(entry), out_beat == 0};
    new_user = {alt_eout(entry), expect_dir(entry), out_beat == 0};
    if ((m_axis_tuser !== old_user && m_axis_tuser !== new_user) || m_axis_tlast !== (out_beat == BEATS - 1)) begin
      sweep_errors++;
      if (sweep_errors <= 4) begin
        fail($sformatf("sweep %0d beat %0d: user 0x%02h last %0b, expected 0x%02h or 0x%02h and %0b",
                       expect_sweep(entry), out_beat, m_axis_tuser, m_axis_tlast, old_user, new_user,
                       out_beat == BEATS - 1));
      end
    end
    if (old_user != new_user) begin
      bins_old[entry] += (m_axis_tuser === old_user);
      bins_new[entry] += (m_axis_tuser === new_user);
    end

    for (int lane = 0; lane < 2; lane++) begin
      got     = m_axis_tdata[32 * lane +: 32];
      old_bin = old_beat[32 * lane +: 32];
      new_bin = new_beat[32 * lane +: 32];
      if (got === old_bin && got !== new_bin) begin
        bins_old[entry]++;
      end else if (got === new_bin && got !== old_bin) begin
        bins_new[entry]++;
      end else if (got !== old_bin) begin
        sweep_errors++;
        if (sweep_errors <= 4) begin
          fail($sformatf("sweep %0d bin %0d: got 0x%08h, expected 0x%08h or, under the changed table, 0x%08h",
                         expect_sweep(entry), 2 * out_beat + lane, got, old_bin, new_bin));
        end
      end
    end
  endfunction

  // A sweep shows the old word if the change was never made, or if it had
  // left (sine) or finished capture (window) before the change was
  // accepted. It shows the new one if it started after the response. A sweep
  // in between may mix the two bin by bin for the sine table, while one
  // window word enters a sweep at one beat only, so a sweep is old or new as
  // a whole.
  function automatic void judge_changes();
    int     change;
    int     sweep;
    bit     made;
    bit     old_only;
    bit     new_only;
    int     counts [3];
    string  word;

    if (changes_judged || change_count == 0) begin
      return;
    end
    changes_judged = 1'b1;
    for (int c = 1; c <= change_count; c++) begin
      made = change_response_edge[c] >= 0;
      if (!made) begin
        note($sformatf("table change %0d was not made during the traffic", c));
      end else if (input_start_cycle[change_after(c)] <= change_response_edge[c]) begin
        fail($sformatf("sweep %0d started at cycle %0d, before the response of table change %0d at cycle %0d",
                       change_after(c), input_start_cycle[change_after(c)], c, change_response_edge[c]));
      end
      counts = '{0, 0, 0};
      for (int e = 0; e < next_expect; e++) begin
        change = expect_change(e);
        if (change != c) begin
          continue;
        end
        sweep    = expect_sweep(e);
        word     = change_sine(c) ? "sine entry" : "window word";
        old_only = !made || output_end_edge[e] < change_accept_edge[c]
                   || (!change_sine(c) && input_end_cycle[sweep] < change_accept_edge[c]);
        new_only = made && input_start_cycle[sweep] > change_response_edge[c];
        if (old_only && bins_new[e] > 0) begin
          fail($sformatf("sweep %0d shows the new %s in %0d bins, but the change %s", sweep, word, bins_new[e],
                         made ? "was accepted after the sweep" : "was not made"));
        end
        if (new_only && bins_old[e] > 0) begin
          fail($sformatf("sweep %0d started after the table response but shows the old %s in %0d bins",
                         sweep, word, bins_old[e]));
        end
        if (!change_sine(c) && bins_old[e] > 0 && bins_new[e] > 0) begin
          fail($sformatf("sweep %0d mixes the old and the new window word (%0d and %0d bins)",
                         sweep, bins_old[e], bins_new[e]));
        end
        counts[old_only ? 0 : new_only ? 2 : 1]++;
        if (!old_only && !new_only) begin
          note($sformatf("sweep %0d in flight at table change %0d: %0d bins old, %0d new",
                         sweep, c, bins_old[e], bins_new[e]));
        end
      end
      note($sformatf("table change %0d: %0d sweeps before it, %0d in flight, %0d after it",
                     c, counts[0], counts[1], counts[2]));
    end
  endfunction

  function automatic void check_beat();
    logic [63:0] expected;
    logic [7:0]  user;
    if (!in_sweep) begin
      if (m_axis_tuser[0] !== 1'b1) begin
        fail($sformatf("output beat at cycle %0d outside a sweep: tuser[0] = 0", clk_cycle));
        return;
      end
      begin_output_sweep();
    end else if (m_axis_tuser[0] !== 1'b0) begin
      fail($sformatf("output sweep %0d: start flag on beat %0d", expect_sweep_safe(current_expect), out_beat));
    end
    if (current_expect >= 0 && expect_change(current_expect) != 0) begin
      check_beat_changed(current_expect);
    end else if (current_expect >= 0) begin
      expected = expect_beats[current_expect * BEATS + out_beat];
      user     = {expect_eout(current_expect), expect_dir(current_expect), out_beat == 0};
      if (m_axis_tdata !== expected || m_axis_tuser !== user || m_axis_tlast !== (out_beat == BEATS - 1)) begin
        sweep_errors++;
        if (sweep_errors <= 4) begin
          fail($sformatf("sweep %0d beat %0d: got data 0x%016h user 0x%02h last %0b, expected 0x%016h 0x%02h %0b",
                         expect_sweep(current_expect), out_beat, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                         expected, user, out_beat == BEATS - 1));
        end
      end
    end
    out_beat++;
    if (out_beat == BEATS) begin
      if (sweep_errors > 4) begin
        fail($sformatf("sweep %0d: %0d beats differ in all", expect_sweep_safe(current_expect), sweep_errors));
      end
      if (current_expect >= 0) begin
        next_expect = current_expect + 1;
        output_end_edge[current_expect] = clk_cycle + 1;
      end
      delivered++;
      in_sweep = 1'b0;
    end
  endfunction

  function automatic int expect_sweep_safe(input int entry);
    return (entry >= 0) ? expect_sweep(entry) : -1;
  endfunction

  // On a clk reset the partial sweep is dropped and every expected sweep of
  // the old segment that has not left is lost, unless it had to leave.
  function automatic void checker_reset(input int segment);
    if (in_sweep) begin
      note($sformatf("sweep %0d cut by reset after %0d beats", expect_sweep_safe(current_expect), out_beat));
      if (current_expect >= 0 && !expect_optional(current_expect)) begin
        fail($sformatf("sweep %0d had to leave before the reset", expect_sweep(current_expect)));
      end
      if (current_expect >= 0) begin
        next_expect = current_expect + 1;
      end
    end
    in_sweep = 1'b0;
    while (next_expect < expect_count && expect_segment(next_expect) < segment) begin
      if (!expect_optional(next_expect)) begin
        fail($sformatf("sweep %0d had to leave before the reset", expect_sweep(next_expect)));
      end
      lost_at_reset++;
      next_expect++;
    end
    checker_segment = segment;
  endfunction

  function automatic void checker_final();
    judge_changes();
    if (in_sweep) begin
      fail($sformatf("output sweep %0d incomplete at the end: %0d beats", expect_sweep_safe(current_expect), out_beat));
    end
    for (int e = next_expect; e < expect_count; e++) begin
      if (expect_optional(e)) begin
        dropped_seen++;
      end else begin
        fail($sformatf("sweep %0d never left the output", expect_sweep(e)));
      end
    end
    next_expect = expect_count;
  endfunction

  task automatic wait_drained(input int limit_cycles, input string what);
    int cycles;
    cycles = 0;
    while (!checker_drained()) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("%s: output not drained after %0d cycles, %0d of %0d sweeps delivered",
                       what, cycles, next_expect, expect_count));
        return;
      end
    end
  endtask

  // beats, stalls and resets at the output port
  logic        held_valid;
  logic [63:0] held_data;
  logic [7:0]  held_user;
  logic        held_last;

  // cycles in which no output beat is transferred, and with no input beat
  longint output_idle_edges;
  longint input_idle_edges;

  always @(posedge clk) begin
    if (!(m_axis_tvalid && m_axis_tready)) begin
      output_idle_edges <= output_idle_edges + 1;
    end
    if (!s_axis_tvalid) begin
      input_idle_edges <= input_idle_edges + 1;
    end
  end

  always @(posedge clk) begin
    if (clk_released_edges < 4 && m_axis_tvalid) begin
      fail($sformatf("m_axis_tvalid high at cycle %0d while rst_n holds the block", clk_cycle));
    end else if (checker_enable && rst_n) begin
      if (held_valid && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tuser !== held_user
                         || m_axis_tlast !== held_last)) begin
        fail($sformatf("output beat changed at cycle %0d while m_axis_tready was low", clk_cycle));
      end
      if (m_axis_tvalid && m_axis_tready) begin
        check_beat();
      end
    end
    held_valid <= rst_n && m_axis_tvalid && !m_axis_tready;
    held_data  <= m_axis_tdata;
    held_user  <= m_axis_tuser;
    held_last  <= m_axis_tlast;
  end

  // the output handshake clears as the reset asserts
  always @(negedge rst_n) begin
    #0.001;
    if (m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid did not clear when rst_n fell");
    end
  end

  always @(negedge aresetn) begin
    #0.001;
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
        || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
      fail("an AXI4-Lite ready or response valid stayed high when aresetn fell");
    end
  end

  // ==========================================================================
  // Throughput
  // ==========================================================================
  // Cycles per sweep over the delivered sweeps after the first few, from the
  // cycle of each beat 0 at the output.
  function automatic int sweep_period(input int skip);
    if (delivered < skip + 2) begin
      return -1;
    end
    return int'((start_cycles[delivered - 1] - start_cycles[skip] + (delivered - 2 - skip))
                / (delivered - 1 - skip));
  endfunction

  function automatic int sweep_period_max(input int skip);
    longint widest;
    widest = 0;
    for (int d = skip + 1; d < delivered; d++) begin
      if (start_cycles[d] - start_cycles[d - 1] > widest) begin
        widest = start_cycles[d] - start_cycles[d - 1];
      end
    end
    return int'(widest);
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================
  task automatic expect_counter(input logic [11:0] address, input int expected, input string name);
    logic [31:0] value;
    axil_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    end else begin
      note($sformatf("%s = %0d", name, value));
    end
  endtask

  // the result registers hold the fit of the last sweep
  task automatic check_fit(input int entry);
    logic [127:0] fit;
    fit = expect_fit[entry];
    axil_expect(REG_FIT_PHASE, 32'h00FF_FFFF, fit[31:0],   $sformatf("FIT_PHASE after sweep %0d", expect_sweep(entry)));
    axil_expect(REG_FIT_SLOPE, 32'h00FF_FFFF, fit[63:32],  $sformatf("FIT_SLOPE after sweep %0d", expect_sweep(entry)));
    axil_expect(REG_FIT_PEAK,  32'h0001_03FF, fit[95:64],  $sformatf("FIT_PEAK after sweep %0d", expect_sweep(entry)));
    axil_expect(REG_FIT_POWER, 32'hFFFF_FFFF, fit[127:96], $sformatf("FIT_POWER after sweep %0d", expect_sweep(entry)));
  endtask

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    axil_read(address, data);
    value = data;
  endtask
