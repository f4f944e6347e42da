// ============================================================================
// sjc_mbist.sv : March C- controller for all 20 macros
// ============================================================================
module sjc_mbist #(
  // one bit a register file: d128 0-1, d64 0-1, dsb 0-1, ref 0-1
  parameter logic [7:0] RF_PRESENT = 8'hFF
) (
  input  logic              clk,
  input  logic              srst_n,
  input  logic              arst_n,
  input  logic              start_level_tck,
  output logic              bist_active,
  output logic [11:0]       ram_ce,
  output logic [11:0]       ram_we,
  output logic [11:0][7:0]  ram_addr,
  output logic [11:0][63:0] ram_wdata,
  input  logic [11:0][63:0] ram_rdata,
  output logic [7:0]        rf_ren,
  output logic [7:0][6:0]   rf_raddr,
  output logic [7:0]        rf_wen,
  output logic [7:0][6:0]   rf_waddr,
  output logic [7:0][63:0]  rf_wdata,
  input  logic [7:0][63:0]  rf_rdata,
  output logic              done,
  output logic [19:0]       fail,
  output logic [15:0]       cycles
);

  // ==========================================================================
  // Start request
  // ==========================================================================
  logic start_sync;
  logic start_previous;
  logic start_request;

  sjc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_start_sync (
    .clk    (clk),
    .arst_n (arst_n),
    .d      (start_level_tck),
    .q      (start_sync)
  );

  // The previous level resets to 1, so a start level already high when the
  // reset ends is not a request. It must be lowered and raised again.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_sync;
    end
  end

  assign start_request = start_sync && !start_previous;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      bist_active <= 1'b0;
    end else if (!srst_n) begin
      bist_active <= 1'b0;
    end else if (start_request) begin
      bist_active <= 1'b1;
    end else if (!start_sync) begin
      bist_active <= 1'b0;
    end
  end

  // ==========================================================================
  // March C- sequencer
  // ==========================================================================
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). Every element walks all 256 addresses.
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISHED
  } bist_state_t;

  // Operation register, command register, macro, read data register,
  // mismatch register and fail flag follow the sequencer.
  localparam logic [2:0] DRAIN_LAST = 3'd4;

  bist_state_t state;
  logic [2:0]  element;
  logic        phase;
  logic [7:0]  address;
  logic [2:0]  drain_count;
  logic        two_ops;
  logic        descending;
  logic        last_address;
  logic        last_element;

  assign two_ops      = (element != 3'd0) && (element != 3'd5);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_element = (element == 3'd5);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      phase       <= 1'b0;
      address     <= 8'd0;
      drain_count <= 3'd0;
      done        <= 1'b0;
    end else if (start_request) begin
      state       <= RUN;
      element     <= 3'd0;
      phase       <= 1'b0;
      address     <= 8'd0;
      drain_count <= 3'd0;
      done        <= 1'b0;
    end else if (!start_sync) begin
      state       <= IDLE;
      done        <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else if (!last_address) begin
            phase   <= 1'b0;
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (!last_element) begin
            phase   <= 1'b0;
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end else begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_LAST) begin
            state <= FINISHED;
            done  <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // elapsed cycles of the run
  always_ff @(posedge clk) begin
    if (!srst_n || start_request) begin
      cycles <= 16'd0;
    end else if (state == RUN || state == DRAIN) begin
      cycles <= cycles + 16'd1;
    end
  end

  // ==========================================================================
  // Operation register
  // ==========================================================================
  logic       op_valid;
  logic       op_write;
  logic       op_data;
  logic [7:0] op_addr;
  logic       clear;

  // Element 0 writes 0 and element 5 reads 0. The others read their
  // background in phase 0 and write its complement in phase 1.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      op_valid <= 1'b0;
      clear    <= 1'b0;
    end else begin
      op_valid <= (state == RUN) && start_sync;
      clear    <= start_request;
    end
  end

  always_ff @(posedge clk) begin
    op_write <= (element == 3'd0) || phase;
    op_data  <= (element == 3'd2 || element == 3'd4) ? !phase : (two_ops && phase);
    op_addr  <= address;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  // Fail bits: 0-1 win, 2-5 swb, 6-9 spb, 10-11 sin, 12-13 d128, 14-15 d64,
  // 16-17 dsb, 18-19 ref. A register file that the build leaves out gets no
  // operations and reports a pass.
  for (genvar m = 0; m < 12; m++) begin : g_ram
    localparam int BITS = (m < 10) ? 64 : 32;

    logic unused_read;

    sjc_mbist_macro #(
      .ADDR_BITS (8),
      .BITS      (BITS)
    ) u_macro (
      .clk      (clk),
      .srst_n   (srst_n),
      .clear    (clear),
      .op_valid (op_valid),
      .op_write (op_write),
      .op_data  (op_data),
      .op_addr  (op_addr),
      .access   (ram_ce[m]),
      .read     (unused_read),
      .write    (ram_we[m]),
      .addr     (ram_addr[m]),
      .wdata    (ram_wdata[m][BITS-1:0]),
      .rdata    (ram_rdata[m][BITS-1:0]),
      .fail     (fail[m])
    );

    if (BITS < 64) begin : g_pad
      assign ram_wdata[m][63:BITS] = '0;
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_rf
    localparam int ADDR_BITS = (m < 2) ? 7 : (m < 6) ? 6 : 5;
    localparam int BITS      = (m < 6) ? 64 : 46;

    logic [ADDR_BITS-1:0] rf_addr;

    if (RF_PRESENT[m]) begin : g_macro
      logic unused_access;

      sjc_mbist_macro #(
        .ADDR_BITS (ADDR_BITS),
        .BITS      (BITS)
      ) u_macro (
        .clk      (clk),
        .srst_n   (srst_n),
        .clear    (clear),
        .op_valid (op_valid),
        .op_write (op_write),
        .op_data  (op_data),
        .op_addr  (op_addr),
        .access   (unused_access),
        .read     (rf_ren[m]),
        .write    (rf_wen[m]),
        .addr     (rf_addr),
        .wdata    (rf_wdata[m][BITS-1:0]),
        .rdata    (rf_rdata[m][BITS-1:0]),
        .fail     (fail[12 + m])
      );
    end else begin : g_absent
      assign rf_ren[m]             = 1'b0;
      assign rf_wen[m]             = 1'b0;
      assign rf_addr               = '0;
      assign rf_wdata[m][BITS-1:0] = '0;
      assign fail[12 + m]          = 1'b0;
    end

    assign rf_raddr[m] = 7'(rf_addr);
    assign rf_waddr[m] = 7'(rf_addr);

    if (BITS < 64) begin : g_pad
      assign rf_wdata[m][63:BITS] = '0;
    end
  end

endmodule
