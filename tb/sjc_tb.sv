// ============================================================================
// sjc_tb.sv : self-checking top-level testbench of Mayenite-SJC
// ============================================================================
`timescale 1ns/1ps

module sjc_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_WINDOW       = 12'h008;
  localparam logic [11:0] REG_UPDATE       = 12'h00C;
  localparam logic [11:0] REG_CLEAR        = 12'h010;
  localparam logic [11:0] REG_STATUS       = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h01C;
  localparam logic [11:0] REG_CNT_ACCEPTED = 12'h020;
  localparam logic [11:0] REG_CNT_DROPPED  = 12'h024;
  localparam logic [11:0] REG_CNT_FRAMING  = 12'h028;
  localparam logic [11:0] REG_CNT_OUTPUT   = 12'h02C;
  localparam logic [11:0] REG_FIT_PHASE    = 12'h030;
  localparam logic [11:0] REG_FIT_SLOPE    = 12'h034;
  localparam logic [11:0] REG_FIT_PEAK     = 12'h038;
  localparam logic [11:0] REG_FIT_POWER    = 12'h03C;
  localparam logic [11:0] REG_TABLE_ADDR   = 12'h040;
  localparam logic [11:0] REG_TABLE_LO     = 12'h044;
  localparam logic [11:0] REG_TABLE_HI     = 12'h048;
  localparam logic [11:0] REG_TABLE_CMD    = 12'h04C;

  localparam logic [31:0] ID_VALUE         = 32'h534A_0100;
  localparam logic [31:0] IDCODE_VALUE     = 32'h1534_C001;

  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;
  localparam logic [1:0]  RESP_ABORTED     = 2'b11;

  // ==========================================================================
  // Vector limits
  // ==========================================================================
  localparam int MAX_TEMPLATES = 80;
  localparam int MAX_SWEEPS    = 160;
  localparam int MAX_EXPECTED  = 96;
  localparam int MAX_CHANGES   = 4;
  localparam int BEATS         = 512;

  // minimum reset lengths
  localparam int    RST_CLK_CYCLES  = 8;
  localparam int    RST_ACLK_CYCLES = 8;
  localparam real   TRST_NS         = 10.0;
  localparam real   TCK_HALF_NS     = 10.0;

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
  logic        tdo_en;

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
    .tdo_en         (tdo_en),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string    test_name;
  string    vector_dir;
  int       seed;
  real      period_ns;
  int       error_count;
  int       max_errors;
  longint   clk_cycle;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL [%0.3f ns] %s", $realtime, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // aclk is made in the same process as clk so that both rising edges fall
  // in one time step and neither domain sees the other's new values early.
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

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // ==========================================================================
  // Units of the bench
  // ==========================================================================
  `include "sjc_tb_vectors.svh"
  `include "sjc_tb_axil.svh"
  `include "sjc_tb_tap.svh"
  `include "sjc_tb_stream.svh"
  `include "sjc_tb_runs.svh"

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  real watchdog_us;

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 400.0;
    end
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: run %s still busy after %0.1f us", test_name, watchdog_us);
    $finish;
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    error_count = 0;
    clk_cycle   = 0;
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 20;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    bench_idle();
    #1;
    note($sformatf("run %s seed %0d period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "workload":   run_workload();
      "stalls":     run_stalls();
      "framing":    run_framing();
      "config":     run_config();
      "edges":      run_edges();
      "resets":     run_resets();
      "bist":       run_bist();
      "trst":       run_trst();
      "tables":     run_tables();
      "concurrent": run_concurrent();
      "limits":     run_limits();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    checker_final();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

endmodule
