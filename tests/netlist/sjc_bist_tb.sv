// ============================================================================
// sjc_bist_tb.sv : memory BIST through the TAP on the netlist
// ============================================================================
`timescale 1ns/1ps

module sjc_bist_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real         CLK_PERIOD_NS  = 0.714;
  localparam real         TCK_HALF       = 10.0;
  localparam int          RESET_CYCLES   = 16;
  localparam real         TRST_NS        = 10.0;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1534_C001;
  localparam int          BIST_CYCLES    = 2565;
  localparam int          CYCLE_LIMIT    = 40000;
  localparam int          POLL_LIMIT     = 20;
  localparam int          MACROS         = 20;

  // BIST order of the macros, the index of their fail bit
  localparam string MACRO_NAMES [MACROS] = '{
    "u_win_0", "u_win_1", "u_swb_0", "u_swb_1", "u_swb_2", "u_swb_3",
    "u_spb_0", "u_spb_1", "u_spb_2", "u_spb_3", "u_sin_0", "u_sin_1",
    "u_d128_0", "u_d128_1", "u_d64_0", "u_d64_1", "u_dsb_0", "u_dsb_1",
    "u_ref_0", "u_ref_1"};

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

  sjc dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // aclk is toggled in the process of clk so that the rising edges coincide.
  // +clk_ps=N changes the clk period, for runs with routed delays.
  longint clk_cycles;
  real    clk_period_ns;

  initial begin
    int clk_ps;
    clk_period_ns = CLK_PERIOD_NS;
    if ($value$plusargs("clk_ps=%d", clk_ps)) begin
      clk_period_ns = clk_ps / 1000.0;
    end
    clk        = 1'b0;
    aclk       = 1'b0;
    clk_cycles = 0;
    forever begin
      #(clk_period_ns / 2.0);
      clk  = 1'b1;
      aclk = ~aclk;
      clk_cycles++;
      #(clk_period_ns / 2.0);
      clk  = 1'b0;
    end
  end

  // ==========================================================================
  // TAP
  // ==========================================================================
  int error_count;

  function automatic void fail(input string message);
    error_count++;
    $display("BIST FAIL %s", message);
  endfunction

  `include "tap_driver.svh"

  task automatic select(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b", captured));
    end
  endtask

  task automatic set_start(input logic level);
    logic [63:0] ignored;
    select(IR_BIST_CTRL);
    tap_shift_dr(1, {63'd0, level}, ignored);
  endtask

  // ==========================================================================
  // Stuck bit
  // ==========================================================================
  // +stuck=N holds bit 5 of the read data of macro N at 1, so that every
  // read of a zero background fails there.
  int stuck;

  task automatic stuck_on(input int macro);
    case (macro)
      0:  force dut.\u_win_0.g_macro.u_macro .rd_out[5] = 1'b1;
      1:  force dut.\u_win_1.g_macro.u_macro .rd_out[5] = 1'b1;
      2:  force dut.\u_swb_0.g_macro.u_macro .rd_out[5] = 1'b1;
      3:  force dut.\u_swb_1.g_macro.u_macro .rd_out[5] = 1'b1;
      4:  force dut.\u_swb_2.g_macro.u_macro .rd_out[5] = 1'b1;
      5:  force dut.\u_swb_3.g_macro.u_macro .rd_out[5] = 1'b1;
      6:  force dut.\u_spb_0.g_macro.u_macro .rd_out[5] = 1'b1;
      7:  force dut.\u_spb_1.g_macro.u_macro .rd_out[5] = 1'b1;
      8:  force dut.\u_spb_2.g_macro.u_macro .rd_out[5] = 1'b1;
      9:  force dut.\u_spb_3.g_macro.u_macro .rd_out[5] = 1'b1;
      10: force dut.\u_sin_0.g_macro.u_macro .rd_out[5] = 1'b1;
      11: force dut.\u_sin_1.g_macro.u_macro .rd_out[5] = 1'b1;
      12: force dut.\g_lane_macros[0].u_d128.g_macro.u_macro .rdata_out[5] = 1'b1;
      13: force dut.\g_lane_macros[1].u_d128.g_macro.u_macro .rdata_out[5] = 1'b1;
      14: force dut.\g_lane_macros[0].u_d64.g_macro.u_macro .rdata_out[5] = 1'b1;
      15: force dut.\g_lane_macros[1].u_d64.g_macro.u_macro .rdata_out[5] = 1'b1;
      16: force dut.\g_lane_macros[0].u_dsb.g_macro.u_macro .rdata_out[5] = 1'b1;
      17: force dut.\g_lane_macros[1].u_dsb.g_macro.u_macro .rdata_out[5] = 1'b1;
      18: force dut.\u_ref_0.g_macro.u_macro .rdata_out[5] = 1'b1;
      19: force dut.\u_ref_1.g_macro.u_macro .rdata_out[5] = 1'b1;
      default: $fatal(1, "BIST FAIL +stuck=%0d names no macro", macro);
    endcase
    $display("read data bit 5 of macro %0d (%s) stuck at 1", macro, MACRO_NAMES[macro]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [63:0] data;
    logic [47:0] status;
    longint      start_cycle;
    longint      done_cycle;
    int          polls;

    error_count = 0;
    if (!$value$plusargs("stuck=%d", stuck)) begin
      stuck = -1;
    end

    // functional mode, every input driven, tck stopped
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

    // resets
    rst_n   = 1'b0;
    aresetn = 1'b0;
    trst_n  = 1'b0;
    #(TRST_NS);
    trst_n = 1'b1;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end

    // TAP alive
    tap_reset();
    tap_shift_dr(32, 64'd0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads 0x%08h, expected 0x%08h", data[31:0], IDCODE_VALUE));
    end

    if (stuck >= 0) begin
      stuck_on(stuck);
    end

    // run and poll until done
    set_start(1'b1);
    start_cycle = clk_cycles;
    select(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_shift_dr(48, 64'd0, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < POLL_LIMIT);
    done_cycle = clk_cycles;
    status     = data[47:0];

    // result
    $display("BIST status 0x%012h after %0d polls", status, polls);
    $display("BIST cycles %0d (status field), %0d clk cycles from the start level to done read at tdo",
             status[37:22], done_cycle - start_cycle);
    if (status[0] !== 1'b1) begin
      fail($sformatf("not done after %0d polls", polls));
    end
    if (status[1] !== 1'b1) begin
      fail("pass bit is 0");
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (status[2 + macro] !== 1'b0) begin
        fail($sformatf("macro %0d (%s) fail bit %b", macro, MACRO_NAMES[macro], status[2 + macro]));
      end
    end
    if (status[37:22] !== 16'(BIST_CYCLES)) begin
      fail($sformatf("cycle count %0d, expected %0d", status[37:22], BIST_CYCLES));
    end
    if (done_cycle - start_cycle >= CYCLE_LIMIT) begin
      fail($sformatf("done after %0d clk cycles, limit %0d", done_cycle - start_cycle, CYCLE_LIMIT));
    end
    if (status[47:38] !== 10'd0) begin
      fail($sformatf("reserved bits 0x%03h", status[47:38]));
    end

    // stop and see done fall
    set_start(1'b0);
    select(IR_BIST_STATUS);
    tap_shift_dr(48, 64'd0, data);
    if (data[47:0] !== 48'd0) begin
      fail($sformatf("status 0x%012h after the start level fell", data[47:0]));
    end
    select(IR_IDCODE);

    if (error_count == 0) begin
      $display("BIST PASS");
      $finish;
    end else begin
      $fatal(1, "BIST FAIL %0d errors", error_count);
    end
  end

endmodule
