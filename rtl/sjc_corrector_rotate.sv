// ============================================================================
// sjc_corrector_rotate.sv : rotation, rounding and saturation of one bin
// ============================================================================
module sjc_corrector_rotate (
  input  logic        clk,
  input  logic [18:0] bin_re,
  input  logic [18:0] bin_im,
  input  logic [18:0] factor_re,
  input  logic [18:0] factor_im,
  output logic [15:0] output_re,
  output logic [15:0] output_im
);

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // Each factor splits into a signed high part and an unsigned 9-bit low part.
  logic signed [18:0] x_re;
  logic signed [18:0] x_im;
  logic signed [9:0]  re_high;
  logic signed [9:0]  re_low;
  logic signed [9:0]  im_high;
  logic signed [9:0]  im_low;
  logic signed [28:0] rr_high;
  logic signed [28:0] rr_low;
  logic signed [28:0] ii_high;
  logic signed [28:0] ii_low;
  logic signed [28:0] ri_high;
  logic signed [28:0] ri_low;
  logic signed [28:0] ir_high;
  logic signed [28:0] ir_low;

  assign x_re    = bin_re;
  assign x_im    = bin_im;
  assign re_high = factor_re[18:9];
  assign re_low  = {1'b0, factor_re[8:0]};
  assign im_high = factor_im[18:9];
  assign im_low  = {1'b0, factor_im[8:0]};

  always_ff @(posedge clk) begin
    rr_high <= x_re * re_high;
    rr_low  <= x_re * re_low;
    ii_high <= x_im * im_high;
    ii_low  <= x_im * im_low;
    ri_high <= x_re * im_high;
    ri_low  <= x_re * im_low;
    ir_high <= x_im * re_high;
    ir_low  <= x_im * re_low;
  end

  // ==========================================================================
  // Sums and rounding
  // ==========================================================================
  localparam logic signed [38:0] HALF = 39'sd262144;

  logic signed [38:0] sum_re;
  logic signed [38:0] sum_im;
  logic signed [19:0] rounded_re;
  logic signed [19:0] rounded_im;

  assign sum_re = (39'(rr_high) <<< 9) + 39'(rr_low) - (39'(ii_high) <<< 9) - 39'(ii_low) + HALF;
  assign sum_im = (39'(ri_high) <<< 9) + 39'(ri_low) + (39'(ir_high) <<< 9) + 39'(ir_low) + HALF;

  always_ff @(posedge clk) begin
    rounded_re <= sum_re[38:19];
    rounded_im <= sum_im[38:19];
  end

  // ==========================================================================
  // Saturation
  // ==========================================================================
  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    output_re <= saturate(rounded_re);
    output_im <= saturate(rounded_im);
  end

endmodule
