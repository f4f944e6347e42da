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
  logic        tdo_en;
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

  // The controller is followed by a model, so that tdo_en can be judged at
  // each step. TMS and TDI change while tck is low, and tdo_en is checked
  // and tdo sampled just before the rising edge. tdo is taken only while
  // tdo_en is high, and reads X otherwise.
  typedef enum {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_model_t;

  tap_model_t tap_state;
  bit         tap_known;
  int         tap_steps;
  int         enable_checks;
  int         enable_errors;
  string      enable_first_error;

  function automatic tap_model_t tap_next(input tap_model_t state, input logic tms_value);
    case (state)
      TAP_RESET:      return tms_value ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms_value ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms_value ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms_value ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms_value ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms_value ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      TAP_UPDATE_IR:  return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      default:        return TAP_RESET;
    endcase
  endfunction

  function automatic string tap_state_name(input tap_model_t state);
    case (state)
      TAP_RESET:      return "Test-Logic-Reset";
      TAP_IDLE:       return "Run-Test/Idle";
      TAP_SELECT_DR:  return "Select-DR-Scan";
      TAP_CAPTURE_DR: return "Capture-DR";
      TAP_SHIFT_DR:   return "Shift-DR";
      TAP_EXIT1_DR:   return "Exit1-DR";
      TAP_PAUSE_DR:   return "Pause-DR";
      TAP_EXIT2_DR:   return "Exit2-DR";
      TAP_UPDATE_DR:  return "Update-DR";
      TAP_SELECT_IR:  return "Select-IR-Scan";
      TAP_CAPTURE_IR: return "Capture-IR";
      TAP_SHIFT_IR:   return "Shift-IR";
      TAP_EXIT1_IR:   return "Exit1-IR";
      TAP_PAUSE_IR:   return "Pause-IR";
      TAP_EXIT2_IR:   return "Exit2-IR";
      TAP_UPDATE_IR:  return "Update-IR";
      default:        return "an unknown state";
    endcase
  endfunction

  // Errors are counted and the first is kept for the summary.
  function automatic void check_enable(input logic expected, input string where);
    enable_checks++;
    if (tdo_en !== expected) begin
      if (enable_errors == 0) begin
        enable_first_error = $sformatf("%b in %s, expected %b", tdo_en, where, expected);
      end
      enable_errors++;
    end
  endfunction

  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tap_steps++;
    if (tap_known) begin
      check_enable(tap_state == TAP_SHIFT_IR || tap_state == TAP_SHIFT_DR,
                   $sformatf("%s at TAP step %0d", tap_state_name(tap_state), tap_steps));
    end
    tdo_value = (tdo_en === 1'b1) ? tdo : 1'bx;
    tck       = 1'b1;
    tap_state = tap_next(tap_state, tms_value);
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_move(input int count, input logic tms_value);
    logic ignored;
    repeat (count) begin
      tap_clock(tms_value, 1'b0, ignored);
    end
  endtask

  // From a random start the controller is known only after five steps with
  // TMS high, so tdo_en is judged from there on.
  task automatic tap_reset();
    tap_move(5, 1'b1);
    tap_state = TAP_RESET;
    tap_known = 1'b1;
    tap_move(1, 1'b0);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle, returning the captured bits
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    tap_move(2, 1'b1);
    tap_move(2, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, instruction[i], captured[i]);
    end
    tap_move(1, 1'b1);
    tap_move(1, 1'b0);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle, least significant bit first
  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_move(1, 1'b1);
    tap_move(2, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], data_out[i]);
    end
    tap_move(1, 1'b1);
    tap_move(1, 1'b0);
  endtask

  // trst_n with tck stopped in Shift-DR must clear tdo_en at once. The TAP is
  // left in Run-Test/Idle.
  task automatic tap_reset_in_shift();
    tap_move(1, 1'b1);
    tap_move(2, 1'b0);
    #(TCK_HALF);
    check_enable(1'b1, "Shift-DR before trst_n");
    trst_n = 1'b0;
    #(TRST_NS / 2.0);
    check_enable(1'b0, "Shift-DR after trst_n fell");
    #(TRST_NS / 2.0);
    trst_n    = 1'b1;
    tap_state = TAP_RESET;
    #(TCK_HALF);
    check_enable(1'b0, "Test-Logic-Reset after trst_n");
    tap_move(1, 1'b0);
  endtask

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

    error_count   = 0;
    tap_state     = TAP_RESET;
    tap_known     = 1'b0;
    tap_steps     = 0;
    enable_checks = 0;
    enable_errors = 0;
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

    // trst_n in Shift-DR
    tap_reset_in_shift();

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

    // output enable
    $display("BIST tdo_en checked at %0d points over %0d TAP steps", enable_checks, tap_steps);
    if (enable_checks == 0) begin
      fail("tdo_en never checked");
    end
    if (enable_errors != 0) begin
      fail($sformatf("tdo_en wrong at %0d of %0d checks, first %s", enable_errors, enable_checks, enable_first_error));
    end

    if (error_count == 0) begin
      $display("BIST PASS");
      $finish;
    end else begin
      $fatal(1, "BIST FAIL %0d errors", error_count);
    end
  end

endmodule
