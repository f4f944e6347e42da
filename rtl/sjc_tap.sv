// ============================================================================
// sjc_tap.sv : IEEE 1149.1 test access port with BIST registers
// ============================================================================
module sjc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic [19:0] bist_fail,
  input  logic [15:0] bist_cycles
);

  // ==========================================================================
  // Instructions and register values
  // ==========================================================================
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1534_C001;
  localparam int          STATUS_BITS    = 48;

  typedef enum logic [3:0] {
    EXIT2_DR   = 4'h0,
    EXIT1_DR   = 4'h1,
    SHIFT_DR   = 4'h2,
    PAUSE_DR   = 4'h3,
    SELECT_IR  = 4'h4,
    UPDATE_DR  = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR  = 4'h7,
    EXIT2_IR   = 4'h8,
    EXIT1_IR   = 4'h9,
    SHIFT_IR   = 4'hA,
    PAUSE_IR   = 4'hB,
    RUN_IDLE   = 4'hC,
    UPDATE_IR  = 4'hD,
    CAPTURE_IR = 4'hE,
    RESET      = 4'hF
  } tap_state_t;

  // ==========================================================================
  // State machine
  // ==========================================================================
  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      RESET:      next_state = tms ? RESET     : RUN_IDLE;
      RUN_IDLE:   next_state = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR:  next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR  : SHIFT_DR;
      SHIFT_DR:   next_state = tms ? EXIT1_DR  : SHIFT_DR;
      EXIT1_DR:   next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   next_state = tms ? EXIT2_DR  : PAUSE_DR;
      EXIT2_DR:   next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  next_state = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR:  next_state = tms ? RESET     : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR  : SHIFT_IR;
      SHIFT_IR:   next_state = tms ? EXIT1_IR  : SHIFT_IR;
      EXIT1_IR:   next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   next_state = tms ? EXIT2_IR  : PAUSE_IR;
      EXIT2_IR:   next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  next_state = tms ? SELECT_DR : RUN_IDLE;
      default:    next_state = RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= next_state;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update-IR loads on the rising edge that leaves the state, half a cycle
  // after the standard's falling edge, so the whole TAP but TDO uses one edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (next_state == RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  logic select_idcode;
  logic select_ctrl;
  logic select_status;
  logic select_bypass;

  assign select_idcode = (ir == IR_IDCODE);
  assign select_ctrl   = (ir == IR_BIST_CTRL);
  assign select_status = (ir == IR_BIST_STATUS);
  // BYPASS is 1111, and every unused code selects it too
  assign select_bypass = !(select_idcode || select_ctrl || select_status);

  // ==========================================================================
  // BIST results from the clk domain
  // ==========================================================================
  logic                   done_sync;
  logic                   results_pass;
  logic [19:0]            results_fail;
  logic [15:0]            results_cycles;
  logic [STATUS_BITS-1:0] status_value;

  sjc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk    (tck),
    .arst_n (trst_n),
    .d      (bist_done),
    .q      (done_sync)
  );

  // The clk side holds fail and cycles still while done is set, so they are
  // captured only when the synchronized done qualifies them.
  assign results_fail   = done_sync ? bist_fail   : 20'd0;
  assign results_cycles = done_sync ? bist_cycles : 16'd0;
  assign results_pass   = done_sync && (results_fail == 20'd0);

  assign status_value = {10'd0, results_cycles, results_fail, results_pass, done_sync};

  // ==========================================================================
  // Data registers
  // ==========================================================================
  logic                   bypass_shift;
  logic [31:0]            idcode_shift;
  logic                   ctrl_shift;
  logic [STATUS_BITS-1:0] status_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_bypass) begin
        bypass_shift <= 1'b0;
      end
      if (select_idcode) begin
        idcode_shift <= IDCODE_VALUE;
      end
      if (select_ctrl) begin
        ctrl_shift <= bist_start;
      end
      if (select_status) begin
        status_shift <= status_value;
      end
    end else if (state == SHIFT_DR) begin
      if (select_bypass) begin
        bypass_shift <= tdi;
      end
      if (select_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (select_ctrl) begin
        ctrl_shift <= tdi;
      end
      if (select_status) begin
        status_shift <= {tdi, status_shift[STATUS_BITS-1:1]};
      end
    end
  end

  // BIST start level
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
    end else if (next_state == RESET) begin
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      bist_start <= ctrl_shift;
    end
  end

  // ==========================================================================
  // Test data output
  // ==========================================================================
  logic dr_out;

  always_comb begin
    if (select_idcode) begin
      dr_out = idcode_shift[0];
    end else if (select_ctrl) begin
      dr_out = ctrl_shift;
    end else if (select_status) begin
      dr_out = status_shift[0];
    end else begin
      dr_out = bypass_shift;
    end
  end

  // TDO is driven low outside the shift states, where tdo_en is low.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

  // ==========================================================================
  // Test data output enable
  // ==========================================================================
  // Registered on the falling edge with tdo, so that the pad or TDO link
  // drives exactly while tdo holds a shifted bit.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
