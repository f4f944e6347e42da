// ============================================================================
// sjc_capture_tb.sv : scan load, one capture pulse and unload
// ============================================================================
`timescale 1ns/1ps

module sjc_capture_tb;

  `include "chains.svh"
  `include "capture.svh"

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int  CHAINS       = 16;
  localparam real SHIFT_PERIOD = 5.0;
  localparam real CLK_PERIOD   = 0.714;
  localparam real SETTLE       = 20.0;
  localparam int  MAX_LENGTH   = 4096;
  localparam int  MAX_ROUNDS   = 8;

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
  // Clock pulses
  // ==========================================================================
  // A shift cycle rises at its start and falls at half the period, and
  // scan_in is changed and scan_out strobed at three quarters, after the
  // falling-edge tdo and tdo_en flops at the end of one chain have loaded.
  task automatic shift_rise_to_strobe();
    clk  = 1'b1;
    aclk = 1'b1;
    tck  = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    clk  = 1'b0;
    aclk = 1'b0;
    tck  = 1'b0;
    #(SHIFT_PERIOD / 4.0);
  endtask

  // One rising edge of clk and aclk together, each high for half its own
  // period. tck stays low, so the TAP holds what was shifted in.
  task automatic capture_pulse();
    clk  = 1'b1;
    aclk = 1'b1;
    #(CLK_PERIOD / 2.0);
    clk = 1'b0;
    #(CLK_PERIOD / 2.0);
    aclk = 1'b0;
  endtask

  // ==========================================================================
  // Prediction
  // ==========================================================================
  // After a load, position k of a chain holds the bit applied in load cycle
  // max_length - 1 - k, inverted where the load parity says so.
  bit pattern [MAX_ROUNDS][CHAINS][MAX_LENGTH];
  int max_length;
  int flip;

  function automatic bit expected_out(input int round, input int check);
    int index;
    bit state;
    index = 0;
    for (int source = 0; source < CHECK_SOURCES[check]; source++) begin
      index |= int'(pattern[round][SOURCE_CHAIN[check][source]][max_length - 1 - SOURCE_POSITION[check][source]]
                    ^ SOURCE_LOAD_PARITY[check][source]) << source;
    end
    state = CHECK_TABLE[check][index];
    if (check == flip) begin
      state = ~state;
    end
    return state ^ CHECK_UNLOAD_PARITY[check];
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Each round loads a pattern while the response of the round before is
  // unloaded, then applies one capture pulse. A last shift unloads the
  // response of the last round.
  int seed;
  int rounds;
  int failed;
  int compared;
  int mismatches [CHECKS];
  int ones [CHECKS];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("flip=%d", flip)) begin
      flip = -1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 4;
    end
    void'($urandom(seed));

    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > max_length) begin
        max_length = CHAIN_LENGTH[chain];
      end
    end
    if (max_length > MAX_LENGTH || rounds > MAX_ROUNDS || rounds < 1) begin
      $fatal(1, "CAPTURE FAIL %0d rounds of chains of %0d flops exceed the pattern store", rounds, max_length);
    end
    for (int round = 0; round < rounds; round++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int cycle = 0; cycle < max_length; cycle++) begin
          pattern[round][chain][cycle] = 1'($urandom);
        end
      end
    end
    for (int check = 0; check < CHECKS; check++) begin
      mismatches[check] = 0;
      ones[check]       = 0;
    end
    compared = 0;

    // test mode, inputs at the levels that the prediction assumes
    clk            = 1'b0;
    aclk           = 1'b0;
    tck            = 1'b0;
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
    #(SETTLE);

    $display("%0d rounds of %0d shift cycles at %0.1f ns, %0d capture checks", rounds, max_length,
             SHIFT_PERIOD, CHECKS);
    for (int round = 0; round <= rounds; round++) begin

      // shift: strobe position length - 1 - cycle, then apply the next bit
      for (int cycle = 0; cycle < max_length; cycle++) begin
        if (round > 0) begin
          for (int check = 0; check < CHECKS; check++) begin
            if (CHAIN_LENGTH[CHECK_CHAIN[check]] - 1 - CHECK_POSITION[check] == cycle) begin
              bit expected;
              expected = expected_out(round - 1, check);
              compared++;
              ones[check] += int'(expected ^ CHECK_UNLOAD_PARITY[check]);
              if (scan_out[CHECK_CHAIN[check]] !== expected) begin
                mismatches[check]++;
                $display("round %0d check %0d expected %b read %b", round - 1, check, expected,
                         scan_out[CHECK_CHAIN[check]]);
              end
            end
          end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = (round < rounds) ? pattern[round][chain][cycle] : 1'b0;
        end
        #(SHIFT_PERIOD / 4.0);
        shift_rise_to_strobe();
      end
      scan_in = '0;

      // capture
      if (round < rounds) begin
        #(SETTLE);
        scan_en = 1'b0;
        #(SETTLE);
        capture_pulse();
        #(SETTLE);
        scan_en = 1'b1;
        #(SETTLE);
      end
    end

    // report
    failed = 0;
    for (int check = 0; check < CHECKS; check++) begin
      $display("check %2d  chain %2d  position %4d  captured 1 in %0d of %0d rounds  %s  %s", check,
               CHECK_CHAIN[check], CHECK_POSITION[check], ones[check], rounds,
               mismatches[check] == 0 ? "PASS" : $sformatf("FAIL %0d mismatches", mismatches[check]),
               CHECK_NAME[check]);
      if (mismatches[check] != 0) begin
        failed++;
      end
    end
    if (compared != rounds * CHECKS) begin
      $fatal(1, "CAPTURE FAIL %0d of %0d predicted bits compared", compared, rounds * CHECKS);
    end
    if (failed == 0) begin
      $display("CAPTURE PASS");
      $finish;
    end else begin
      $fatal(1, "CAPTURE FAIL %0d of %0d checks", failed, CHECKS);
    end
  end

endmodule
