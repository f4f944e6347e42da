// ============================================================================
// sjc_latency_tb.sv : last spectrum write to first output beat
// ============================================================================
`timescale 1ns/1ps

module sjc_latency_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_WINDOW       = 12'h008;
  localparam logic [11:0] REG_CLEAR        = 12'h010;
  localparam logic [11:0] REG_STATUS       = 12'h014;
  localparam logic [11:0] REG_CNT_ACCEPTED = 12'h020;
  localparam logic [11:0] REG_CNT_DROPPED  = 12'h024;
  localparam logic [11:0] REG_CNT_FRAMING  = 12'h028;
  localparam logic [11:0] REG_CNT_OUTPUT   = 12'h02C;
  localparam logic [11:0] REG_TABLE_ADDR   = 12'h040;
  localparam logic [11:0] REG_TABLE_LO     = 12'h044;
  localparam logic [11:0] REG_TABLE_HI     = 12'h048;
  localparam logic [11:0] REG_TABLE_CMD    = 12'h04C;

  localparam logic [31:0] ID_VALUE         = 32'h534A_0100;

  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_ABORTED     = 2'b11;

  // Only the window and sine tables of the vector files are read, so the
  // schedule and expectation arrays of the shared declarations are minimal.
  localparam int MAX_TEMPLATES = 1;
  localparam int MAX_SWEEPS    = 1;
  localparam int MAX_EXPECTED  = 1;
  localparam int MAX_CHANGES   = 1;
  localparam int BEATS         = 512;

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Sweeps back to back with no idle cycle, directions repeating in eights:
  // alternating, then runs of three of one direction. By default three
  // windows take eight sweeps each, and both references are cleared when
  // the window changes. With +scan_windows every window start from 0 to 992
  // takes one sweep, without clears.
  //
  // Back to back, each first output beat waits for the last beat of the
  // sweep before, so a sweep's latency is never below that of the sweep
  // ahead of it. The window at 496, whose fit comes last, therefore runs
  // last, so that the figures of the other two windows are their own.
  localparam int         PER_SEGMENT = 8;
  localparam int         SEGMENTS    = 3;
  localparam int         WINDOW_MAX  = 992;
  localparam int         MAX_RUN     = WINDOW_MAX + 1;
  localparam logic [7:0] BACKWARD    = 8'b1110_0010;
  localparam int         LAST_WORD   = 511;

  bit scan_windows;
  int sweeps;

  function automatic int segment_window(input int segment);
    case (segment)
      0:       return 0;
      1:       return WINDOW_MAX;
      default: return 496;
    endcase
  endfunction

  function automatic bit sweep_dir(input int sweep);
    return BACKWARD[sweep % PER_SEGMENT];
  endfunction

  function automatic int sweep_window(input int sweep);
    return scan_windows ? sweep : segment_window(sweep / PER_SEGMENT);
  endfunction

  // a write to CLEAR ahead of this sweep
  function automatic bit clear_written(input int sweep);
    return !scan_windows && sweep > 0 && sweep % PER_SEGMENT == 0;
  endfunction

  // The first sweep of each direction after reset or after a clear write
  // takes the pending clear.
  function automatic bit sweep_clear(input int sweep);
    for (int later = sweep; later > 0; later--) begin
      if (clear_written(later)) begin
        return 1'b1;
      end
      if (sweep_dir(later - 1) == sweep_dir(sweep)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk;
  logic        aclk;
  logic        tck;
  logic        rst_n;
  logic        aresetn;
  logic        trst_n;

  logic        s_axis_tvalid;
  logic [63:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;

  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;

  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;

  logic        tms;
  logic        tdi;
  logic        tdo;

  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sjc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string  vector_dir;
  real    period_ns;
  int     limit;
  int     error_count;
  longint clk_cycle;

  function automatic void fail(input string message);
    error_count++;
    $display("LATENCY FAIL [%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.714;
    end
    forever begin
      #(period_ns / 2.0);
      clk  = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk  = 1'b0;
    end
  end

  initial begin
    clk_cycle = 0;
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // ==========================================================================
  // Shared testbench parts
  // ==========================================================================
  // The register tasks note the output's and input's idle cycles at each
  // write, which only the table runs of the top-level testbench read.
  longint output_idle_edges = 0;
  longint input_idle_edges  = 0;

  `include "sjc_tb_vectors.svh"
  `include "sjc_tb_axil.svh"

  // ==========================================================================
  // Input samples
  // ==========================================================================
  // A mirror tone in the middle of the sweep's window, a second tone and a
  // little noise. The mirror's phase moves from sweep to sweep.
  function automatic logic [15:0] sample(input int sweep, input int index);
    real pi;
    real mirror_bin;
    real value;
    pi         = 3.14159265358979;
    mirror_bin = real'(sweep_window(sweep)) + 15.4;
    value      = 9000.0 * $cos(2.0 * pi * mirror_bin * index / 2048.0 + 0.37 * sweep)
               + 3000.0 * $cos(2.0 * pi * 400.0 * index / 2048.0 + 1.1)
               + real'($urandom_range(128, 0)) - 64.0;
    return 16'($rtoi(value));
  endfunction

  // ==========================================================================
  // Settings agent
  // ==========================================================================
  // The settings of a sweep are written from beat 200 of the sweep ahead of
  // it, which capture has accepted by then.
  int settings_request;
  int settings_done;

  function automatic bit needs_settings(input int sweep);
    return sweep > 0 && (sweep_window(sweep) != sweep_window(sweep - 1) || clear_written(sweep));
  endfunction

  task automatic settings_agent();
    forever begin
      while (settings_request <= settings_done) begin
        @(posedge aclk);
      end
      axil_write(REG_WINDOW, sweep_window(settings_request));
      if (clear_written(settings_request)) begin
        axil_write(REG_CLEAR, 32'h3);
      end
      settings_done = settings_request;
    end
  endtask

  // ==========================================================================
  // Input driver
  // ==========================================================================
  task automatic drive_sweeps();
    for (int sweep = 0; sweep < sweeps; sweep++) begin
      if (needs_settings(sweep) && settings_done < sweep) begin
        fail($sformatf("settings of sweep %0d not written before its start beat", sweep));
      end
      for (int beat = 0; beat < BEATS; beat++) begin
        @(negedge clk);
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= {sample(sweep, 4 * beat + 3), sample(sweep, 4 * beat + 2),
                          sample(sweep, 4 * beat + 1), sample(sweep, 4 * beat)};
        s_axis_tuser  <= {sweep_dir(sweep), beat == 0};
        if (beat == 200 && sweep + 1 < sweeps && needs_settings(sweep + 1)) begin
          settings_request = sweep + 1;
        end
      end
    end
    @(negedge clk);
    s_axis_tvalid <= 1'b0;
    s_axis_tuser  <= 2'b00;
  endtask

  // ==========================================================================
  // Latency monitor
  // ==========================================================================
  // Both ends are rising edges of clk: the one at which the spectrum macro
  // takes word 511 of a sweep from the FFT, and the one that transfers the
  // first output beat of that sweep. Sweeps leave in the order they are
  // written, so the n-th first beat belongs to the n-th last write.
  longint last_write_cycle [MAX_RUN];
  longint first_beat_cycle [MAX_RUN];
  longint fit_cycle        [MAX_RUN];
  int     latency          [MAX_RUN];
  int     writes_seen;
  int     fits_seen;
  int     outputs_seen;
  int     output_beat;
  int     beats_seen;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (dut.u_fft.spec_we === 1'b1 && dut.u_fft.spec_word == 9'(LAST_WORD)) begin
        if (dut.u_fft.spec_last !== 1'b1) begin
          fail($sformatf("word %0d written at cycle %0d without spec_last", LAST_WORD, clk_cycle));
        end
        if (dut.spb_we[{dut.u_fft.spec_half, 1'b1}] !== 1'b1 || dut.spb_addr[{dut.u_fft.spec_half, 1'b1}] !== 8'hFF) begin
          fail($sformatf("word %0d of half %0b not at the spectrum macro at cycle %0d",
                         LAST_WORD, dut.u_fft.spec_half, clk_cycle));
        end
        if (writes_seen >= sweeps) begin
          fail($sformatf("spectrum of a sweep %0d written at cycle %0d, only %0d driven",
                         writes_seen, clk_cycle, sweeps));
        end else begin
          last_write_cycle[writes_seen] = clk_cycle;
          if (dut.u_fft.spec_desc.dir !== sweep_dir(writes_seen)
              || dut.u_fft.spec_desc.window_start !== 10'(sweep_window(writes_seen))
              || dut.u_fft.spec_desc.clear !== sweep_clear(writes_seen)) begin
            fail($sformatf("sweep %0d written with dir %0b window %0d clear %0b, driven as dir %0b window %0d clear %0b",
                           writes_seen, dut.u_fft.spec_desc.dir, dut.u_fft.spec_desc.window_start,
                           dut.u_fft.spec_desc.clear, sweep_dir(writes_seen), sweep_window(writes_seen),
                           sweep_clear(writes_seen)));
          end
        end
        writes_seen++;
      end else if (dut.u_fft.spec_last === 1'b1) begin
        fail($sformatf("spec_last at cycle %0d without the write of word %0d", clk_cycle, LAST_WORD));
      end

      // the tracker's share, for the report
      if (dut.u_tracker.fit_valid === 1'b1) begin
        if (fits_seen < writes_seen && fits_seen < sweeps) begin
          fit_cycle[fits_seen] = clk_cycle;
        end else begin
          fail($sformatf("fit at cycle %0d ahead of its last spectrum write", clk_cycle));
        end
        fits_seen++;
      end

      if (m_axis_tready !== 1'b1) begin
        fail($sformatf("m_axis_tready low at cycle %0d", clk_cycle));
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if ($isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
          fail($sformatf("unknown bits in output beat %0d of sweep %0d", output_beat,
                         outputs_seen - (output_beat == 0 ? 0 : 1)));
        end
        if (output_beat == 0) begin
          if (m_axis_tuser[0] !== 1'b1) begin
            fail($sformatf("first beat of output sweep %0d at cycle %0d without the start flag",
                           outputs_seen, clk_cycle));
          end
          if (outputs_seen >= writes_seen || outputs_seen >= sweeps) begin
            fail($sformatf("output sweep %0d starts at cycle %0d before its last spectrum write",
                           outputs_seen, clk_cycle));
          end else begin
            first_beat_cycle[outputs_seen] = clk_cycle;
            latency[outputs_seen] = int'(clk_cycle - last_write_cycle[outputs_seen]);
            if (m_axis_tuser[1] !== sweep_dir(outputs_seen)) begin
              fail($sformatf("output sweep %0d has direction %0b, driven %0b",
                             outputs_seen, m_axis_tuser[1], sweep_dir(outputs_seen)));
            end
          end
          outputs_seen++;
        end else if (m_axis_tuser[0] !== 1'b0) begin
          fail($sformatf("start flag on beat %0d of output sweep %0d", output_beat, outputs_seen - 1));
        end
        if (m_axis_tlast !== (output_beat == BEATS - 1)) begin
          fail($sformatf("m_axis_tlast %0b on beat %0d of output sweep %0d", m_axis_tlast, output_beat,
                         outputs_seen - 1));
        end
        output_beat = (output_beat + 1) % BEATS;
        beats_seen++;
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  real watchdog_us;

  initial begin
    #1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 40.0 + 1.5 * sweeps * BEATS * period_ns / 1000.0;
    end
    #(watchdog_us * 1000.0 - 1.0);
    $display("LATENCY FAIL time-out after %0.1f us: %0d of %0d sweeps out", watchdog_us, outputs_seen, sweeps);
    $fatal(1, "latency testbench timed out");
  end

  // ==========================================================================
  // Start
  // ==========================================================================
  task automatic start_block();
    logic [31:0] status;

    rst_n          = 1'b0;
    aresetn        = 1'b0;
    trst_n         = 1'b0;
    tck            = 1'b0;
    tms            = 1'b1;
    tdi            = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tuser   = '0;
    m_axis_tready  = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;
    axil_busy      = 1'b0;

    repeat (24) begin
      @(posedge clk);
    end
    trst_n = 1'b1;
    @(posedge aclk);
    #(period_ns / 4.0);
    aresetn = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;

    axil_read(REG_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS.clk_ready is 0 after reset (STATUS 0x%08h)", status));
    end
    axil_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");

    // tables
    $readmemh({vector_dir, "/window_a.hex"}, window_words_a);
    $readmemh({vector_dir, "/sine.hex"},     sine_words);
    if ($isunknown(window_words_a[0]) || $isunknown(window_words_a[BEATS - 1])
        || $isunknown(sine_words[0]) || $isunknown(sine_words[255])) begin
      fail($sformatf("window or sine table missing in %s", vector_dir));
    end
    table_write_window(0, BEATS, 0);
    table_write_sine();
    note("tables loaded");

    axil_write(REG_WINDOW, sweep_window(0));
    axil_write(REG_CTRL, 32'h7);
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================
  task automatic expect_count_register(input logic [11:0] address, input int expected, input string name);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %0d, expected %0d", name, data, expected));
    end
  endtask

  task automatic finish_run();
    int worst;
    int window_worst [WINDOW_MAX + 1];
    int run_first;

    // counters
    expect_count_register(REG_CNT_ACCEPTED, sweeps, "CNT_ACCEPTED");
    expect_count_register(REG_CNT_DROPPED,  0,      "CNT_DROPPED");
    expect_count_register(REG_CNT_FRAMING,  0,      "CNT_FRAMING");
    expect_count_register(REG_CNT_OUTPUT,   sweeps, "CNT_OUTPUT");

    if (writes_seen != sweeps) begin
      fail($sformatf("%0d of %0d sweeps reached the last spectrum write", writes_seen, sweeps));
    end
    if (beats_seen != sweeps * BEATS) begin
      fail($sformatf("%0d output beats, expected %0d", beats_seen, sweeps * BEATS));
    end

    worst = -1;
    for (int sweep = 0; sweep < sweeps; sweep++) begin
      if (sweep >= writes_seen) begin
        fail($sformatf("sweep %0d: no last spectrum write", sweep));
      end else if (sweep >= outputs_seen) begin
        fail($sformatf("sweep %0d: no output after its last spectrum write at cycle %0d",
                       sweep, last_write_cycle[sweep]));
      end else begin
        $display("sweep %2d dir %0d window %3d clear %0d: last write cycle %6d, first beat cycle %6d, latency %0d (fit %0d, output %0d)",
                 sweep, sweep_dir(sweep), sweep_window(sweep), sweep_clear(sweep),
                 last_write_cycle[sweep], first_beat_cycle[sweep], latency[sweep],
                 fit_cycle[sweep] - last_write_cycle[sweep], first_beat_cycle[sweep] - fit_cycle[sweep]);
        worst = (latency[sweep] > worst) ? latency[sweep] : worst;
        if (latency[sweep] > limit) begin
          fail($sformatf("sweep %0d: latency %0d cycles, limit %0d", sweep, latency[sweep], limit));
        end
      end
    end

    // worst per window start, consecutive starts with one figure joined
    for (int window = 0; window <= WINDOW_MAX; window++) begin
      window_worst[window] = -1;
    end
    for (int sweep = 0; sweep < outputs_seen && sweep < sweeps; sweep++) begin
      if (latency[sweep] > window_worst[sweep_window(sweep)]) begin
        window_worst[sweep_window(sweep)] = latency[sweep];
      end
    end
    run_first = -1;
    for (int window = 0; window <= WINDOW_MAX + 1; window++) begin
      if (run_first >= 0 && (window > WINDOW_MAX || window_worst[window] != window_worst[run_first])) begin
        if (run_first == window - 1) begin
          $display("window %0d: worst latency %0d cycles", run_first, window_worst[run_first]);
        end else begin
          $display("windows %0d to %0d: worst latency %0d cycles", run_first, window - 1, window_worst[run_first]);
        end
        run_first = -1;
      end
      if (window <= WINDOW_MAX && run_first < 0 && window_worst[window] >= 0) begin
        run_first = window;
      end
    end
    if (outputs_seen > 0) begin
      $display("first sweep after reset: latency %0d cycles", latency[0]);
    end

    $display("FIGURE latency_cycles %0d", worst);
    if (error_count == 0 && worst >= 0) begin
      $display("LATENCY PASS worst %0d cycles, limit %0d", worst, limit);
      $finish;
    end else begin
      $display("LATENCY FAIL %0d errors, worst %0d cycles, limit %0d", error_count, worst, limit);
      $fatal(1, "latency testbench failed");
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  int drain_cycles;

  initial begin
    error_count      = 0;
    settings_request = 0;
    settings_done    = 0;
    writes_seen      = 0;
    fits_seen        = 0;
    outputs_seen     = 0;
    output_beat      = 0;
    beats_seen       = 0;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 60;
    end
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "tests/cases";
    end
    scan_windows = $test$plusargs("scan_windows");
    sweeps       = scan_windows ? WINDOW_MAX + 1 : SEGMENTS * PER_SEGMENT;

    start_block();
    note($sformatf("%0d sweeps back to back, limit %0d cycles", sweeps, limit));
    fork
      settings_agent();
    join_none
    drive_sweeps();

    drain_cycles = 0;
    while (beats_seen < sweeps * BEATS && drain_cycles < 4000) begin
      @(posedge clk);
      drain_cycles++;
    end
    repeat (4) begin
      @(posedge clk);
    end
    finish_run();
  end

endmodule
