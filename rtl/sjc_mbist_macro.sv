// ============================================================================
// sjc_mbist_macro.sv : BIST command and compare pipeline of one macro
// ============================================================================
module sjc_mbist_macro #(
  parameter int ADDR_BITS = 8,
  parameter int BITS      = 64
) (
  input  logic                 clk,
  input  logic                 srst_n,
  input  logic                 clear,
  input  logic                 op_valid,
  input  logic                 op_write,
  input  logic                 op_data,
  input  logic [7:0]           op_addr,
  output logic                 access,
  output logic                 read,
  output logic                 write,
  output logic [ADDR_BITS-1:0] addr,
  output logic [BITS-1:0]      wdata,
  input  logic [BITS-1:0]      rdata,
  output logic                 fail
);

  localparam int GROUPS = (BITS + 15) / 16;

  // ==========================================================================
  // Command registers
  // ==========================================================================
  logic in_range;
  logic data_reg;

  // Addresses beyond a smaller macro's depth are idle cycles for it.
  assign in_range = ((op_addr >> ADDR_BITS) == 8'd0);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      access <= 1'b0;
      read   <= 1'b0;
      write  <= 1'b0;
    end else begin
      access <= op_valid && in_range;
      read   <= op_valid && in_range && !op_write;
      write  <= op_valid && in_range && op_write;
    end
  end

  always_ff @(posedge clk) begin
    addr     <= op_addr[ADDR_BITS-1:0];
    data_reg <= op_data;
  end

  assign wdata = {BITS{data_reg}};

  // ==========================================================================
  // Compare pipeline
  // ==========================================================================
  logic              check_macro;
  logic              check_capture;
  logic              expect_macro;
  logic              expect_capture;
  logic [BITS-1:0]   rdata_reg;
  logic [GROUPS-1:0] mismatch;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      check_macro   <= 1'b0;
      check_capture <= 1'b0;
    end else begin
      check_macro   <= read;
      check_capture <= check_macro;
    end
  end

  always_ff @(posedge clk) begin
    expect_macro   <= data_reg;
    expect_capture <= expect_macro;
  end

  // Read data goes straight into a register, loaded only for a BIST read.
  always_ff @(posedge clk) begin
    if (check_macro) begin
      rdata_reg <= rdata;
    end
  end

  // mismatch by 16-bit group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW   = 16 * g;
    localparam int WIDTH = (BITS - LOW < 16) ? BITS - LOW : 16;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        mismatch[g] <= 1'b0;
      end else begin
        mismatch[g] <= check_capture && (rdata_reg[LOW +: WIDTH] != {WIDTH{expect_capture}});
      end
    end
  end

  // sticky fail
  always_ff @(posedge clk) begin
    if (!srst_n || clear) begin
      fail <= 1'b0;
    end else if (mismatch != '0) begin
      fail <= 1'b1;
    end
  end

endmodule
