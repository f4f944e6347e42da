// ============================================================================
// sjc_tb_tap.svh : IEEE 1149.1 TAP driver
// ============================================================================

  // ==========================================================================
  // Instructions
  // ==========================================================================
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  bit tap_busy;

  // ==========================================================================
  // Bit level
  // ==========================================================================
  // TMS and TDI change after the falling edge and TDO is taken at the rising
  // edge, half a period after the TAP drove it on the falling edge.
  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_step(input bit tms_value);
    bit ignored;
    tap_clock(tms_value, 1'b0, ignored);
  endtask

  // ==========================================================================
  // State sequences, each starting and ending in Run-Test/Idle
  // ==========================================================================
  task automatic tap_reset_by_tms();
    repeat (5) begin
      tap_step(1'b1);
    end
    tap_step(1'b0);
  endtask

  task automatic tap_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [63:0] captured;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_shift(4, {60'd0, instruction}, captured);
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("TAP Capture-IR gave 0b%04b, low bits must be 01", captured[3:0]));
    end
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_shift(length, data_in, data_out);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic tap_check_idcode(input string when);
    logic [63:0] captured;
    tap_data(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("TAP IDCODE %s reads 0x%08h, expected 0x%08h", when, captured[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic tap_check_bypass();
    logic [63:0] captured;
    tap_instruction(IR_BYPASS);
    tap_data(9, 64'h0AD, captured);
    if (captured[8:1] !== 8'hAD || captured[0] !== 1'b0) begin
      fail($sformatf("TAP BYPASS returned 0x%03h for 0x0AD shifted in", captured[8:0]));
    end
  endtask

  task automatic tap_idle();
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  endtask
