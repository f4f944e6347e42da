// ============================================================================
// tb_test.sv : unit testbench of the TAP, memory BIST and wrappers
// ============================================================================
module tb_test;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          CLK_HALF       = 357;
  localparam int          TCK_HALF       = 10000;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [3:0]  TAP_RESET      = 4'hF;
  localparam logic [3:0]  TAP_SHIFT_DR   = 4'h2;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1534_C001;
  localparam logic [15:0] BIST_CYCLES    = 16'd2565;
  localparam int          POLL_LIMIT     = 20;

  // faults: macro index, then the forced bit in fault_on
  localparam int FAULTS                 = 4;
  localparam int FAULT_MACRO [FAULTS]   = '{1, 11, 15, 19};

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk;
  logic rst_n;
  logic trst_n;
  logic test_mode;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic clk_arst_n;
  logic clk_srst_n;
  logic tck_arst_n;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF);
      clk = ~clk;
    end
  end

  sjc_reset u_clk_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .arst_n    (clk_arst_n),
    .srst_n    (clk_srst_n)
  );

  assign tck_arst_n = trst_n | test_mode;

  // ==========================================================================
  // TAP and BIST controller
  // ==========================================================================
  logic              bist_start;
  logic              bist_active;
  logic              bist_done;
  logic [19:0]       bist_fail;
  logic [15:0]       bist_cycles;
  logic [11:0]       bist_ram_ce;
  logic [11:0]       bist_ram_we;
  logic [11:0][7:0]  bist_ram_addr;
  logic [11:0][63:0] bist_ram_wdata;
  logic [11:0][63:0] ram_rdata;
  logic [7:0]        bist_rf_ren;
  logic [7:0][6:0]   bist_rf_raddr;
  logic [7:0]        bist_rf_wen;
  logic [7:0][6:0]   bist_rf_waddr;
  logic [7:0][63:0]  bist_rf_wdata;
  logic [7:0][63:0]  rf_rdata;

  sjc_tap u_tap (
    .tck         (tck),
    .trst_n      (tck_arst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_cycles (bist_cycles)
  );

  sjc_mbist u_mbist (
    .clk             (clk),
    .srst_n          (clk_srst_n),
    .arst_n          (clk_arst_n),
    .start_level_tck (bist_start),
    .bist_active     (bist_active),
    .ram_ce          (bist_ram_ce),
    .ram_we          (bist_ram_we),
    .ram_addr        (bist_ram_addr),
    .ram_wdata       (bist_ram_wdata),
    .ram_rdata       (ram_rdata),
    .rf_ren          (bist_rf_ren),
    .rf_raddr        (bist_rf_raddr),
    .rf_wen          (bist_rf_wen),
    .rf_waddr        (bist_rf_waddr),
    .rf_wdata        (bist_rf_wdata),
    .rf_rdata        (rf_rdata),
    .done            (bist_done),
    .fail            (bist_fail),
    .cycles          (bist_cycles)
  );

  // ==========================================================================
  // Macros in BIST order
  // ==========================================================================
  logic [11:0]       func_ram_ce;
  logic [11:0]       func_ram_we;
  logic [11:0][7:0]  func_ram_addr;
  logic [11:0][63:0] func_ram_wdata;
  logic [7:0]        func_rf_ren;
  logic [7:0][6:0]   func_rf_raddr;
  logic [7:0]        func_rf_wen;
  logic [7:0][6:0]   func_rf_waddr;
  logic [7:0][63:0]  func_rf_wdata;

  // win 0-1, swb 0-3, spb 0-3, sin 0-1
  for (genvar m = 0; m < 12; m++) begin : g_ram
    localparam int BITS = (m < 10) ? 64 : 32;

    sjc_sram_1rw #(
      .WORDS (256),
      .BITS  (BITS)
    ) u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .ce         (func_ram_ce[m]),
      .we         (func_ram_we[m]),
      .addr       (func_ram_addr[m]),
      .wdata      (func_ram_wdata[m][BITS-1:0]),
      .rdata      (ram_rdata[m][BITS-1:0]),
      .bist_sel   (bist_active),
      .bist_ce    (bist_ram_ce[m]),
      .bist_we    (bist_ram_we[m]),
      .bist_addr  (bist_ram_addr[m]),
      .bist_wdata (bist_ram_wdata[m][BITS-1:0])
    );

    if (BITS < 64) begin : g_pad
      assign ram_rdata[m][63:BITS] = '0;
    end
  end

  // d128 0-1, d64 0-1, dsb 0-1, ref 0-1
  for (genvar m = 0; m < 8; m++) begin : g_rf
    localparam int WORDS     = (m < 2) ? 128 : (m < 6) ? 64 : 32;
    localparam int ADDR_BITS = $clog2(WORDS);
    localparam int BITS      = (m < 6) ? 64 : 46;

    sjc_rf_1r1w #(
      .WORDS (WORDS),
      .BITS  (BITS)
    ) u_rf (
      .clk        (clk),
      .test_mode  (test_mode),
      .ren        (func_rf_ren[m]),
      .raddr      (func_rf_raddr[m][ADDR_BITS-1:0]),
      .rdata      (rf_rdata[m][BITS-1:0]),
      .wen        (func_rf_wen[m]),
      .waddr      (func_rf_waddr[m][ADDR_BITS-1:0]),
      .wdata      (func_rf_wdata[m][BITS-1:0]),
      .bist_sel   (bist_active),
      .bist_ren   (bist_rf_ren[m]),
      .bist_raddr (bist_rf_raddr[m][ADDR_BITS-1:0]),
      .bist_wen   (bist_rf_wen[m]),
      .bist_waddr (bist_rf_waddr[m][ADDR_BITS-1:0]),
      .bist_wdata (bist_rf_wdata[m][BITS-1:0])
    );

    if (BITS < 64) begin : g_pad
      assign rf_rdata[m][63:BITS] = '0;
    end
  end

  // ==========================================================================
  // Checks and scan tasks
  // ==========================================================================
  int passed;
  int failed;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  `include "tap_driver.svh"

  task automatic select(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    check(captured == 4'b0001, $sformatf("IR capture %b", captured));
  endtask

  task automatic set_start(input logic level);
    logic [63:0] ignored;
    select(IR_BIST_CTRL);
    tap_shift_dr(1, {63'd0, level}, ignored);
  endtask

  // raise the start level and poll BIST_STATUS until done
  task automatic run_bist(output logic [47:0] status);
    logic [63:0] data;
    int          polls;

    set_start(1'b1);
    select(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_shift_dr(48, 64'd0, data);
      polls++;
    end while (!data[0] && polls < POLL_LIMIT);
    status = data[47:0];
    check(status[0] == 1'b1, $sformatf("BIST not done after %0d polls", polls));
  endtask

  // lower the start level and see done fall
  task automatic end_bist();
    logic [63:0] data;
    set_start(1'b0);
    select(IR_BIST_STATUS);
    tap_shift_dr(48, 64'd0, data);
    check(data[47:0] == 48'd0, $sformatf("status %h after the start level fell", data[47:0]));
    check(bist_active == 1'b0, "bist_active still set after the start level fell");
  endtask

  task automatic fault_on(input int fault);
    case (fault)
      0:       force g_ram[1].u_sram.g_macro.u_macro.rd_out[63]  = 1'b0;
      1:       force g_ram[11].u_sram.g_macro.u_macro.rd_out[5]  = 1'b1;
      2:       force g_rf[3].u_rf.g_macro.u_macro.rdata_out[40]  = 1'b0;
      default: force g_rf[7].u_rf.g_macro.u_macro.rdata_out[45]  = 1'b1;
    endcase
  endtask

  task automatic fault_off(input int fault);
    case (fault)
      0:       release g_ram[1].u_sram.g_macro.u_macro.rd_out[63];
      1:       release g_ram[11].u_sram.g_macro.u_macro.rd_out[5];
      2:       release g_rf[3].u_rf.g_macro.u_macro.rdata_out[40];
      default: release g_rf[7].u_rf.g_macro.u_macro.rdata_out[45];
    endcase
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [63:0] data;
  logic [47:0] status;
  logic [3:0]  captured;
  logic        saw_active;

  // Functional writes on two macros run during the passing BIST and must
  // never reach them.
  always @(posedge clk) begin
    saw_active <= saw_active | bist_active;
  end

  initial begin
    passed         = 0;
    failed         = 0;
    saw_active     = 1'b0;
    func_ram_ce    = '0;
    func_ram_we    = '0;
    func_ram_addr  = '0;
    func_ram_wdata = '0;
    func_rf_ren    = '0;
    func_rf_raddr  = '0;
    func_rf_wen    = '0;
    func_rf_waddr  = '0;
    func_rf_wdata  = '0;
    test_mode      = 1'b0;
    tck            = 1'b0;
    tms            = 1'b1;
    tdi            = 1'b0;
    rst_n          = 1'b1;
    trst_n         = 1'b1;

    // power-up with tck stopped
    #(100);
    rst_n          = 1'b0;
    trst_n         = 1'b0;
    #(10000);
    check(u_tap.state == TAP_RESET, "TAP not in Test-Logic-Reset under trst_n");
    check(u_tap.ir == IR_IDCODE, "IR not IDCODE under trst_n");
    check(bist_start === 1'b0, "start level unknown under trst_n");
    check(tdo === 1'b0, "tdo unknown under trst_n");
    check(bist_active === 1'b0, "bist_active unknown under rst_n");
    trst_n = 1'b1;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // IDCODE is selected after reset
    tap_reset();
    tap_shift_dr(32, 64'd0, data);
    check(data[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h", data[31:0]));
    select(IR_IDCODE);
    tap_shift_dr(32, 64'd0, data);
    check(data[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h after IR scan", data[31:0]));

    // bypass delays TDI by one cycle
    select(IR_BYPASS);
    tap_shift_dr(9, 64'h0B5, data);
    check(data[8:0] == {8'hB5, 1'b0}, $sformatf("bypass %h", data[8:0]));

    // an unused instruction selects bypass
    select(4'b0110);
    tap_shift_dr(9, 64'h14A, data);
    check(data[8:0] == {8'h4A, 1'b0}, $sformatf("unused instruction %h", data[8:0]));

    // five TMS cycles reset from Pause-DR
    select(IR_BIST_CTRL);
    tap_move(1, 1'b1);
    tap_move(1, 1'b0);
    tap_move(1, 1'b1);
    tap_move(1, 1'b0);
    tap_move(5, 1'b1);
    check(u_tap.state == TAP_RESET && u_tap.ir == IR_IDCODE, "five TMS cycles did not reset the TAP");
    tap_move(1, 1'b0);

    // passing run with functional writes held off
    func_ram_ce[2]    = 1'b1;
    func_ram_we[2]    = 1'b1;
    func_ram_wdata[2] = 64'hDEAD_BEEF_0123_4567;
    func_rf_wen[4]    = 1'b1;
    func_rf_wdata[4]  = 64'h0F0F_5A5A_1234_8765;
    run_bist(status);
    func_ram_ce[2]    = 1'b0;
    func_ram_we[2]    = 1'b0;
    func_rf_wen[4]    = 1'b0;
    check(saw_active, "bist_active never set");
    check(status[1] == 1'b1, "BIST did not pass");
    check(status[21:2] == 20'd0, $sformatf("fail bits %h", status[21:2]));
    check(status[37:22] == BIST_CYCLES, $sformatf("BIST cycles %0d", status[37:22]));
    check(status[47:38] == 10'd0, "reserved status bits set");
    $display("BIST cycles %0d", status[37:22]);

    // start level read back
    select(IR_BIST_CTRL);
    tap_shift_dr(1, 64'd1, data);
    check(data[0] == 1'b1, "BIST_CTRL does not read back the start level");
    end_bist();

    // function owns the macros again
    @(negedge clk);
    func_ram_ce[0]    = 1'b1;
    func_ram_we[0]    = 1'b1;
    func_ram_addr[0]  = 8'd77;
    func_ram_wdata[0] = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    func_ram_we[0]    = 1'b0;
    @(negedge clk);
    func_ram_ce[0]    = 1'b0;
    check(ram_rdata[0] == 64'h0123_4567_89AB_CDEF, "function cannot use the macro after BIST");

    // one stuck bit in each of four macros in turn
    for (int fault = 0; fault < FAULTS; fault++) begin
      fault_on(fault);
      run_bist(status);
      fault_off(fault);
      check(status[1] == 1'b0, $sformatf("fault %0d passed", fault));
      check(status[21:2] == 20'd1 << FAULT_MACRO[fault],
            $sformatf("fault in macro %0d gave fail bits %h", FAULT_MACRO[fault], status[21:2]));
      end_bist();
    end

    // A clk reset during a run drops the select, and a start level still high
    // afterwards is no request.
    set_start(1'b1);
    repeat (300) @(posedge clk);
    check(bist_active == 1'b1, "bist_active not set by the start level");
    rst_n = 1'b0;
    #(1);
    check(bist_active == 1'b0, "bist_active not cleared at once by rst_n");
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    check(bist_active == 1'b0, "bist_active set by a start level left high over the clk reset");
    set_start(1'b0);
    run_bist(status);
    check(status[1] == 1'b1 && status[37:22] == BIST_CYCLES, "run after the clk reset did not pass");

    // trst_n with tck stopped in Shift-DR of BIST_STATUS and the start level high
    select(IR_BIST_STATUS);
    tap_move(1, 1'b1);
    tap_move(2, 1'b0);
    tap_move(5, 1'b0);
    check(u_tap.state == TAP_SHIFT_DR, "TAP not in Shift-DR before trst_n");
    #(50000);
    trst_n = 1'b0;
    #(10000);
    check(u_tap.state == TAP_RESET, "TAP not in Test-Logic-Reset after trst_n with tck stopped");
    check(u_tap.ir == IR_IDCODE, "IDCODE not selected after trst_n with tck stopped");
    check(bist_start == 1'b0, "start level not cleared by trst_n");
    trst_n = 1'b1;
    repeat (10) @(posedge clk);
    check(bist_active == 1'b0, "bist_active still set after trst_n with tck stopped");
    #(100000);
    tap_move(1, 1'b0);
    tap_shift_dr(32, 64'd0, data);
    check(data[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h after trst_n", data[31:0]));

    // result
    $display("test: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit test of the test logic failed");
    end
    $finish;
  end

endmodule
