// ============================================================================
// sjc_cmul.sv : three-stage complex multiply with rounding
// ============================================================================
module sjc_cmul #(
  parameter int A_WIDTH   = 18,
  parameter int B_WIDTH   = 16,
  parameter int OUT_WIDTH = 19,
  parameter int SHIFT     = 14
) (
  input  logic                        clk,
  input  logic                        enable,
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH-1:0]   b_im,
  output logic signed [OUT_WIDTH-1:0] p_re,
  output logic signed [OUT_WIDTH-1:0] p_im
);

  // ==========================================================================
  // Widths
  // ==========================================================================
  localparam int LOW_WIDTH     = 8;
  localparam int PART_WIDTH    = A_WIDTH + LOW_WIDTH + 1;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 1;

  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1) <<< (SHIFT - 1);

  // ==========================================================================
  // Partial products
  // ==========================================================================
  logic signed [LOW_WIDTH:0]          b_re_low;
  logic signed [LOW_WIDTH:0]          b_im_low;
  logic signed [B_WIDTH-LOW_WIDTH-1:0] b_re_high;
  logic signed [B_WIDTH-LOW_WIDTH-1:0] b_im_high;

  assign b_re_low  = $signed({1'b0, b_re[LOW_WIDTH-1:0]});
  assign b_im_low  = $signed({1'b0, b_im[LOW_WIDTH-1:0]});
  assign b_re_high = b_re[B_WIDTH-1:LOW_WIDTH];
  assign b_im_high = b_im[B_WIDTH-1:LOW_WIDTH];

  logic signed [PART_WIDTH-1:0] rr_low;
  logic signed [PART_WIDTH-1:0] rr_high;
  logic signed [PART_WIDTH-1:0] ii_low;
  logic signed [PART_WIDTH-1:0] ii_high;
  logic signed [PART_WIDTH-1:0] ri_low;
  logic signed [PART_WIDTH-1:0] ri_high;
  logic signed [PART_WIDTH-1:0] ir_low;
  logic signed [PART_WIDTH-1:0] ir_high;

  always_ff @(posedge clk) begin
    if (enable) begin
      rr_low  <= a_re * b_re_low;
      rr_high <= a_re * b_re_high;
      ii_low  <= a_im * b_im_low;
      ii_high <= a_im * b_im_high;
      ri_low  <= a_re * b_im_low;
      ri_high <= a_re * b_im_high;
      ir_low  <= a_im * b_re_low;
      ir_high <= a_im * b_re_high;
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================
  logic signed [PRODUCT_WIDTH-1:0] rr;
  logic signed [PRODUCT_WIDTH-1:0] ii;
  logic signed [PRODUCT_WIDTH-1:0] ri;
  logic signed [PRODUCT_WIDTH-1:0] ir;

  always_ff @(posedge clk) begin
    if (enable) begin
      rr <= (PRODUCT_WIDTH'(rr_high) <<< LOW_WIDTH) + PRODUCT_WIDTH'(rr_low);
      ii <= (PRODUCT_WIDTH'(ii_high) <<< LOW_WIDTH) + PRODUCT_WIDTH'(ii_low);
      ri <= (PRODUCT_WIDTH'(ri_high) <<< LOW_WIDTH) + PRODUCT_WIDTH'(ri_low);
      ir <= (PRODUCT_WIDTH'(ir_high) <<< LOW_WIDTH) + PRODUCT_WIDTH'(ir_low);
    end
  end

  // ==========================================================================
  // Sums and rounding
  // ==========================================================================
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  assign sum_re = SUM_WIDTH'(rr) - SUM_WIDTH'(ii) + HALF;
  assign sum_im = SUM_WIDTH'(ri) + SUM_WIDTH'(ir) + HALF;

  always_ff @(posedge clk) begin
    if (enable) begin
      p_re <= OUT_WIDTH'(sum_re >>> SHIFT);
      p_im <= OUT_WIDTH'(sum_im >>> SHIFT);
    end
  end

endmodule
