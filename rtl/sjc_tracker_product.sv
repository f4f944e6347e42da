// ============================================================================
// sjc_tracker_product.sv : window bin times the conjugate reference
// ============================================================================
module sjc_tracker_product (
  input  logic               clk,
  input  logic               srst_n,

  input  logic [45:0]        ref_word,
  input  logic signed [5:0]  ref_shift,

  input  logic               bin_valid,
  input  logic [4:0]         bin_index,
  input  logic signed [17:0] bin_re,
  input  logic signed [17:0] bin_im,

  output logic               vector_valid,
  output logic [4:0]         vector_tag,
  output logic signed [23:0] vector_x,
  output logic signed [23:0] vector_y,
  output logic [23:0]        vector_angle
);

  // --------------------------------------------------------------------------
  // Reference normalization
  // --------------------------------------------------------------------------
  // The reference word is read two cycles ahead of its bin, so it is shifted
  // here and waits one cycle.
  function automatic logic signed [17:0] normalize(input logic signed [22:0] value, input logic signed [5:0] shift);
    logic signed [38:0] wide;
    if (shift[5]) begin
      wide = 39'(value) <<< 6'(-shift);
    end else begin
      wide = 39'(value) >>> shift;
    end
    normalize = wide[17:0];
  endfunction

  // The waiting copy is kept once for each multiplier, to split the fan-out
  // of the row selects.
  logic [2:0][17:0]   reference_re;
  logic [2:0][17:0]   reference_im;

  always_ff @(posedge clk) begin
    reference_re[0] <= normalize(ref_word[22:0], ref_shift);
    reference_im[0] <= normalize(ref_word[45:23], ref_shift);
    reference_re[1] <= reference_re[0];
    reference_im[1] <= reference_im[0];
    reference_re[2] <= reference_re[0];
    reference_im[2] <= reference_im[0];
  end

  // --------------------------------------------------------------------------
  // Conjugate product
  // --------------------------------------------------------------------------
  logic signed [35:0] re_re;
  logic signed [35:0] im_im;
  logic signed [35:0] im_re;
  logic signed [35:0] re_im;

  sjc_tracker_mul #(.A_WIDTH(18), .B_WIDTH(18), .B_SIGNED(1), .SUM_OUTPUT(0)) u_mul_re_re (
    .clk(clk), .a(bin_re), .b(reference_re[1]), .product(re_re));
  sjc_tracker_mul #(.A_WIDTH(18), .B_WIDTH(18), .B_SIGNED(1), .SUM_OUTPUT(0)) u_mul_im_im (
    .clk(clk), .a(bin_im), .b(reference_im[1]), .product(im_im));
  sjc_tracker_mul #(.A_WIDTH(18), .B_WIDTH(18), .B_SIGNED(1), .SUM_OUTPUT(0)) u_mul_im_re (
    .clk(clk), .a(bin_im), .b(reference_re[2]), .product(im_re));
  sjc_tracker_mul #(.A_WIDTH(18), .B_WIDTH(18), .B_SIGNED(1), .SUM_OUTPUT(0)) u_mul_re_im (
    .clk(clk), .a(bin_re), .b(reference_im[2]), .product(re_im));

  // The partial products are summed in the stage after the multiplier's own.
  logic               multiply_valid;
  logic [4:0]         multiply_tag;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_tag <= bin_index;
  end

  logic               sum_valid;
  logic [4:0]         sum_tag;
  logic signed [36:0] sum_re;
  logic signed [36:0] sum_im;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_tag <= multiply_tag;
    sum_re  <= 37'(re_re) + 37'(im_im);
    sum_im  <= 37'(im_re) - 37'(re_im);
  end

  // --------------------------------------------------------------------------
  // Normalization for the CORDIC
  // --------------------------------------------------------------------------
  logic [36:0]        merged;
  logic [5:0]         top;

  always_comb begin
    merged = (sum_re[36] ? ~sum_re : sum_re) | (sum_im[36] ? ~sum_im : sum_im);
    top    = 6'd0;
    for (int b = 0; b < 37; b++) begin
      if (merged[b]) begin
        top = b[5:0];
      end
    end
  end

  logic               scale_valid;
  logic [4:0]         scale_tag;
  logic signed [36:0] scale_re;
  logic signed [36:0] scale_im;
  logic signed [6:0]  scale_shift;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_tag   <= sum_tag;
    scale_re    <= sum_re;
    scale_im    <= sum_im;
    scale_shift <= 7'(top) - 7'sd20;
  end

  logic signed [21:0] shifted_re;
  logic signed [21:0] shifted_im;

  always_comb begin
    if (scale_shift[6]) begin
      shifted_re = 22'(scale_re <<< 5'(-scale_shift));
      shifted_im = 22'(scale_im <<< 5'(-scale_shift));
    end else begin
      shifted_re = 22'(scale_re >>> scale_shift);
      shifted_im = 22'(scale_im >>> scale_shift);
    end
  end

  // half-plane rotation, with the rounding of the phase to 18 bits folded into the angle
  assign vector_valid = scale_valid;
  assign vector_tag   = scale_tag;
  assign vector_x     = shifted_re[21] ? -24'(shifted_re) : 24'(shifted_re);
  assign vector_y     = shifted_re[21] ? -24'(shifted_im) : 24'(shifted_im);
  assign vector_angle = shifted_re[21] ? 24'h800020 : 24'h000020;

endmodule
