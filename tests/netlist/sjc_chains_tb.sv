// ============================================================================
// sjc_chains_tb.sv : scan shift through every chain of the netlist
// ============================================================================
`timescale 1ns/1ps

module sjc_chains_tb;

  `include "chains.svh"

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int  CHAINS         = 16;
  localparam real SHIFT_PERIOD   = 5.0;
  localparam int  PATTERN_MARGIN = 64;
  localparam int  MAX_CYCLES     = 8192;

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

  sjc dut (.*);

  // ==========================================================================
  // Shift clock
  // ==========================================================================
  // One tester clock drives all three clock ports.
  logic shift_clock;

  initial begin
    shift_clock = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2.0);
      shift_clock = ~shift_clock;
    end
  end

  assign clk  = shift_clock;
  assign aclk = shift_clock;
  assign tck  = shift_clock;

  // ==========================================================================
  // Pattern and comparison
  // ==========================================================================
  // Bit k of a chain's pattern is applied in cycle k, so its last flop holds
  // it after the rising edge k + length - 1. scan_out is strobed and scan_in
  // changed in the low phase, three quarters of a period after each rising
  // edge, because the TAP's tdo and tdo_en flops end a chain and load on the
  // falling edge.
  bit  pattern [CHAINS][MAX_CYCLES];
  int  mismatches [CHAINS];
  int  unknowns [CHAINS];
  int  compared [CHAINS];
  int  first_error [CHAINS];
  int  max_length;
  int  cycles;
  int  seed;
  int  failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > max_length) begin
        max_length = CHAIN_LENGTH[chain];
      end
    end
    cycles = 2 * max_length + PATTERN_MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SHIFT FAIL chains of %0d flops exceed the pattern store", max_length);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
      mismatches[chain]  = 0;
      unknowns[chain]    = 0;
      compared[chain]    = 0;
      first_error[chain] = -1;
    end

    // shift mode, every reset inactive
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    rst_n          = 1'b1;
    aresetn        = 1'b1;
    trst_n         = 1'b1;
    tms            = 1'b1;
    tdi            = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tuser   = '0;
    m_axis_tready  = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;
    scan_in        = '0;

    // shift
    $display("shifting %0d cycles at %0.1f ns, longest chain %0d flops", cycles, SHIFT_PERIOD, max_length);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge shift_clock);
      #(3.0 * SHIFT_PERIOD / 4.0);

      // strobe
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - CHAIN_LENGTH[chain] + 1;
        if (source >= 0) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end
          if (scan_out[chain] !== (pattern[chain][source] ^ CHAIN_INVERTED[chain])) begin
            if (mismatches[chain] == 0) begin
              first_error[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > max_length) begin
        $display("chain %2d  length %4d  inverted %0d  compared %4d  PASS",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], compared[chain]);
      end else begin
        failed++;
        $display("chain %2d  length %4d  inverted %0d  compared %4d  FAIL  %0d mismatches (%0d unknown), first in cycle %0d",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], compared[chain],
                 mismatches[chain], unknowns[chain], first_error[chain]);
      end
    end
    if (failed == 0) begin
      $display("SHIFT PASS");
      $finish;
    end else begin
      $fatal(1, "SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end
  end

endmodule
