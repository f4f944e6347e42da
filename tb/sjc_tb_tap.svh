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
  // Controller model
  // ==========================================================================
  typedef enum {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_model_t;

  tap_model_t tap_state;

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

  function automatic logic tap_shifting(input tap_model_t state);
    return state == TAP_SHIFT_IR || state == TAP_SHIFT_DR;
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // ==========================================================================
  // Output enable
  // ==========================================================================
  // tdo_en is judged a moment after each falling edge of tck and after trst_n
  // falls, once the register has taken its new value.
  localparam real TDO_EN_SETTLE_NS = 0.1;

  always @(negedge tck) begin
    #(TDO_EN_SETTLE_NS);
    if (tdo_en !== tap_shifting(tap_state)) begin
      fail($sformatf("tdo_en is %b after the falling edge of tck in %s, expected %b", tdo_en,
                     tap_state_name(tap_state), tap_shifting(tap_state)));
    end
  end

  always @(negedge trst_n) begin
    #(TDO_EN_SETTLE_NS);
    if (tdo_en !== 1'b0) begin
      fail($sformatf("tdo_en is %b %0.1f ns after trst_n fell, expected 0", tdo_en, TDO_EN_SETTLE_NS));
    end
  end

  // Called just after a falling edge of tck, or after trst_n.
  task automatic tap_expect_state(input tap_model_t expected, input string when);
    #(TDO_EN_SETTLE_NS);
    if (tap_state != expected) begin
      fail($sformatf("bench: the TAP model is in %s %s, expected %s", tap_state_name(tap_state), when,
                     tap_state_name(expected)));
    end
    if (tdo_en !== tap_shifting(expected)) begin
      fail($sformatf("tdo_en is %b in %s %s, expected %b", tdo_en, tap_state_name(expected), when,
                     tap_shifting(expected)));
    end
  endtask

  // ==========================================================================
  // Bit level
  // ==========================================================================
  // TMS and TDI change after the falling edge and TDO is taken at the rising
  // edge, half a period after the TAP drove it on the falling edge. A TDO
  // line that tdo_en does not drive reads as Z.
  task automatic tap_clock(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tdo_value = (tdo_en === 1'b1) ? tdo : 1'bz;
    if (tap_shifting(tap_state) && tdo_en !== 1'b1) begin
      fail($sformatf("TAP reads tdo in %s with tdo_en %b", tap_state_name(tap_state), tdo_en));
    end
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_step(input bit tms_value);
    logic ignored;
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
    logic bit_out;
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

  // ==========================================================================
  // Output enable outside the shift states
  // ==========================================================================
  // Pause-IR and Pause-DR split a scan, which must resume where it stopped.
  // The TMS reset leaves from Shift-DR, and the TAP is held in
  // Test-Logic-Reset and Run-Test/Idle.
  localparam int TAP_PAUSE_BIT = 13;

  task automatic tap_check_enable();
    logic [63:0] captured;
    logic        bit_out;

    // Run-Test/Idle held
    repeat (3) begin
      tap_step(1'b0);
      tap_expect_state(TAP_IDLE, "while held");
    end

    // BYPASS through Pause-IR
    captured = '0;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_expect_state(TAP_CAPTURE_IR, "at the start of an IR scan");
    tap_step(1'b0);
    tap_expect_state(TAP_SHIFT_IR, "before Pause-IR");
    for (int i = 0; i < 2; i++) begin
      tap_clock(i == 1, IR_BYPASS[i], bit_out);
      captured[i] = bit_out;
    end
    tap_expect_state(TAP_EXIT1_IR, "before Pause-IR");
    repeat (3) begin
      tap_step(1'b0);
      tap_expect_state(TAP_PAUSE_IR, "while held");
    end
    tap_step(1'b1);
    tap_expect_state(TAP_EXIT2_IR, "after Pause-IR");
    tap_step(1'b0);
    tap_expect_state(TAP_SHIFT_IR, "after Pause-IR");
    for (int i = 2; i < 4; i++) begin
      tap_clock(i == 3, IR_BYPASS[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1);
    tap_expect_state(TAP_UPDATE_IR, "after Pause-IR");
    tap_step(1'b0);
    tap_expect_state(TAP_IDLE, "after Pause-IR");
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("TAP Capture-IR gave 0b%04b across Pause-IR, low bits must be 01", captured[3:0]));
    end
    captured = '0;
    tap_data(9, 64'h0AD, captured);
    if (captured[8:1] !== 8'hAD || captured[0] !== 1'b0) begin
      fail($sformatf("TAP BYPASS loaded across Pause-IR returned 0x%03h for 0x0AD shifted in", captured[8:0]));
    end

    // IDCODE through Pause-DR
    tap_instruction(IR_IDCODE);
    captured = '0;
    tap_step(1'b1);
    tap_expect_state(TAP_SELECT_DR, "at the start of a DR scan");
    tap_step(1'b0);
    tap_expect_state(TAP_CAPTURE_DR, "before Pause-DR");
    tap_step(1'b0);
    tap_expect_state(TAP_SHIFT_DR, "before Pause-DR");
    for (int i = 0; i < TAP_PAUSE_BIT; i++) begin
      tap_clock(i == TAP_PAUSE_BIT - 1, 1'b0, bit_out);
      captured[i] = bit_out;
    end
    tap_expect_state(TAP_EXIT1_DR, "before Pause-DR");
    repeat (3) begin
      tap_step(1'b0);
      tap_expect_state(TAP_PAUSE_DR, "while held");
    end
    tap_step(1'b1);
    tap_expect_state(TAP_EXIT2_DR, "after Pause-DR");
    tap_step(1'b0);
    tap_expect_state(TAP_SHIFT_DR, "after Pause-DR");
    for (int i = TAP_PAUSE_BIT; i < 32; i++) begin
      tap_clock(i == 31, 1'b0, bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1);
    tap_expect_state(TAP_UPDATE_DR, "after Pause-DR");
    tap_step(1'b0);
    tap_expect_state(TAP_IDLE, "after Pause-DR");
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("TAP IDCODE across Pause-DR reads 0x%08h, expected 0x%08h", captured[31:0], IDCODE_VALUE));
    end

    // TMS reset out of Shift-DR, BYPASS selected first
    tap_instruction(IR_BYPASS);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_expect_state(TAP_SHIFT_DR, "before a TMS reset");
    tap_step(1'b1);
    tap_expect_state(TAP_EXIT1_DR, "on the way to Test-Logic-Reset");
    tap_step(1'b1);
    tap_expect_state(TAP_UPDATE_DR, "on the way to Test-Logic-Reset");
    tap_step(1'b1);
    tap_expect_state(TAP_SELECT_DR, "on the way to Test-Logic-Reset");
    tap_step(1'b1);
    tap_expect_state(TAP_SELECT_IR, "on the way to Test-Logic-Reset");
    repeat (4) begin
      tap_step(1'b1);
      tap_expect_state(TAP_RESET, "after a TMS reset");
    end
    tap_step(1'b0);
    tap_expect_state(TAP_IDLE, "after a TMS reset");
    tap_check_idcode("after a TMS reset out of Shift-DR");
  endtask

  // ==========================================================================
  // trst_n in mid-shift
  // ==========================================================================
  // trst_n falls while tck is high in Shift-IR or Shift-DR and must clear
  // tdo_en before the falling edge. BYPASS is selected first, so that
  // IDCODE in the first tck cycle after the release shows the reset.
  task automatic tap_reset_in_shift(input bit instruction_scan);
    tap_model_t shift_state;
    string      where;
    real        asserted;

    shift_state = instruction_scan ? TAP_SHIFT_IR : TAP_SHIFT_DR;
    where       = tap_state_name(shift_state);
    tap_busy    = 1'b1;
    tap_instruction(IR_BYPASS);
    tap_step(1'b1);
    if (instruction_scan) begin
      tap_step(1'b1);
    end
    tap_step(1'b0);
    tap_step(1'b0);
    tap_expect_state(shift_state, "before trst_n");

    // rising edge in the shift state, then trst_n with tck high
    tms = 1'b0;
    tdi = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b1;
    #(TCK_HALF_NS / 4.0);
    trst_n   = 1'b0;
    asserted = $realtime;
    note($sformatf("trst_n asserted in %s with tck high", where));
    #(TDO_EN_SETTLE_NS);
    if (tdo_en !== 1'b0) begin
      fail($sformatf("tdo_en is %b after trst_n fell in %s with tck high, expected 0 before the falling edge",
                     tdo_en, where));
    end
    #(asserted + TCK_HALF_NS - TCK_HALF_NS / 4.0 - $realtime);
    tck = 1'b0;
    #(asserted + TRST_NS - $realtime);
    trst_n = 1'b1;
    tap_expect_state(TAP_RESET, $sformatf("after trst_n in %s", where));

    tap_step(1'b0);
    tap_check_idcode($sformatf("in the first tck cycle after trst_n in %s", where));
    tap_busy = 1'b0;
  endtask

  task automatic tap_idle();
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  endtask
