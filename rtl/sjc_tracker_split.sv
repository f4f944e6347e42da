// ============================================================================
// sjc_tracker_split.sv : window bin from its split pair
// ============================================================================
module sjc_tracker_split (
  input  logic               clk,
  input  logic               srst_n,

  input  logic               pair_valid,
  input  logic [4:0]         pair_index,
  input  logic [9:0]         pair_bin,
  input  logic [37:0]        pair_bin_data,
  input  logic [37:0]        pair_partner_data,

  output logic               bin_valid,
  output logic [4:0]         bin_index,
  output logic signed [17:0] bin_re,
  output logic signed [17:0] bin_im,

  output logic               aligned_valid,
  output logic [4:0]         aligned_index,
  output logic signed [21:0] aligned_re,
  output logic signed [21:0] aligned_im,
  output logic signed [21:0] peak_re,
  output logic signed [21:0] peak_im
);

  // --------------------------------------------------------------------------
  // Exponent alignment and twiddle address
  // --------------------------------------------------------------------------
  logic signed [15:0] in_bin_re;
  logic signed [15:0] in_bin_im;
  logic signed [5:0]  in_bin_exp;
  logic signed [15:0] in_partner_re;
  logic signed [15:0] in_partner_im;
  logic signed [5:0]  in_partner_exp;
  logic signed [6:0]  exp_diff;
  logic signed [6:0]  exp_diff_negated;
  logic [4:0]         shift_bin;
  logic [4:0]         shift_partner;

  assign in_bin_re      = pair_bin_data[15:0];
  assign in_bin_im      = pair_bin_data[31:16];
  assign in_bin_exp     = pair_bin_data[37:32];
  assign in_partner_re  = pair_partner_data[15:0];
  assign in_partner_im  = pair_partner_data[31:16];
  assign in_partner_exp = pair_partner_data[37:32];

  assign exp_diff         = 7'(in_bin_exp) - 7'(in_partner_exp);
  assign exp_diff_negated = 7'(in_partner_exp) - 7'(in_bin_exp);
  assign shift_partner    = exp_diff[6] ? 5'd0 : ((exp_diff > 7'sd17) ? 5'd17 : exp_diff[4:0]);
  assign shift_bin        = exp_diff_negated[6] ? 5'd0 : ((exp_diff_negated > 7'sd17) ? 5'd17 : exp_diff_negated[4:0]);

  logic               align_valid;
  logic [4:0]         align_index;
  logic signed [5:0]  align_exp;
  logic signed [15:0] align_bin_re;
  logic signed [15:0] align_bin_im;
  logic signed [15:0] align_partner_re;
  logic signed [15:0] align_partner_im;
  logic [8:0]         align_table_index;
  logic [1:0]         align_region;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    align_index       <= pair_index;
    align_exp         <= exp_diff[6] ? in_partner_exp : in_bin_exp;
    align_bin_re      <= in_bin_re >>> shift_bin;
    align_bin_im      <= in_bin_im >>> shift_bin;
    align_partner_re  <= in_partner_re >>> shift_partner;
    align_partner_im  <= in_partner_im >>> shift_partner;
    align_region      <= pair_bin[9:8];
    align_table_index <= pair_bin[8] ? (9'd256 - {1'b0, pair_bin[7:0]}) : {1'b0, pair_bin[7:0]};
  end

  // --------------------------------------------------------------------------
  // Sum, difference and twiddle
  // --------------------------------------------------------------------------
  logic [14:0]        table_cos;
  logic [14:0]        table_sin;

  sjc_tracker_twiddle u_twiddle (
    .index     (align_table_index),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  logic               sum_valid;
  logic [4:0]         sum_index;
  logic signed [5:0]  sum_exp;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [16:0] signed_diff_re;
  logic signed [16:0] signed_diff_im;
  logic [14:0]        twiddle_cos;
  logic [14:0]        twiddle_sin;

  // The cosine is negative in the upper half. Its products take the negated
  // difference instead, which fits 17 bits because both halves are 16 bits.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_index      <= align_index;
    sum_exp        <= align_exp;
    sum_re         <= 17'(align_bin_re) + 17'(align_partner_re);
    sum_im         <= 17'(align_bin_im) - 17'(align_partner_im);
    diff_re        <= 17'(align_bin_re) - 17'(align_partner_re);
    diff_im        <= 17'(align_bin_im) + 17'(align_partner_im);
    signed_diff_re <= align_region[1] ? (17'(align_partner_re) - 17'(align_bin_re)) : (17'(align_bin_re) - 17'(align_partner_re));
    signed_diff_im <= align_region[1] ? (-17'(align_bin_im) - 17'(align_partner_im)) : (17'(align_bin_im) + 17'(align_partner_im));
    twiddle_cos    <= (align_region[0] ^ align_region[1]) ? table_sin : table_cos;
    twiddle_sin    <= (align_region[0] ^ align_region[1]) ? table_cos : table_sin;
  end

  // --------------------------------------------------------------------------
  // Twiddle products
  // --------------------------------------------------------------------------
  logic signed [31:0] cos_diff_re;
  logic signed [31:0] sin_diff_im;
  logic signed [31:0] cos_diff_im;
  logic signed [31:0] sin_diff_re;

  sjc_tracker_mul #(.A_WIDTH(17), .B_WIDTH(15), .B_SIGNED(0), .SUM_OUTPUT(0)) u_mul_cos_re (
    .clk(clk), .a(signed_diff_re), .b(twiddle_cos), .product(cos_diff_re));
  sjc_tracker_mul #(.A_WIDTH(17), .B_WIDTH(15), .B_SIGNED(0), .SUM_OUTPUT(0)) u_mul_sin_im (
    .clk(clk), .a(diff_im), .b(twiddle_sin), .product(sin_diff_im));
  sjc_tracker_mul #(.A_WIDTH(17), .B_WIDTH(15), .B_SIGNED(0), .SUM_OUTPUT(0)) u_mul_cos_im (
    .clk(clk), .a(signed_diff_im), .b(twiddle_cos), .product(cos_diff_im));
  sjc_tracker_mul #(.A_WIDTH(17), .B_WIDTH(15), .B_SIGNED(0), .SUM_OUTPUT(0)) u_mul_sin_re (
    .clk(clk), .a(diff_re), .b(twiddle_sin), .product(sin_diff_re));

  logic               product_valid;
  logic [4:0]         product_index;
  logic [5:0]         product_exp;
  logic [16:0]        product_sum_re;
  logic [16:0]        product_sum_im;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index  <= sum_index;
    product_exp    <= sum_exp;
    product_sum_re <= sum_re;
    product_sum_im <= sum_im;
  end

  // --------------------------------------------------------------------------
  // Window bin
  // --------------------------------------------------------------------------
  // X = (A - j W B) / 2 with W = (+-cos) - j sin, the partial products summed
  // here with the rounding.
  logic signed [33:0] base_re;
  logic signed [33:0] base_im;
  logic signed [33:0] total_re;
  logic signed [33:0] total_im;
  logic signed [5:0]  bin_exp;

  assign base_re  = (34'(signed'(product_sum_re)) <<< 15) + 34'sd32768;
  assign base_im  = (34'(signed'(product_sum_im)) <<< 15) + 34'sd32768;
  assign total_re = base_re + 34'(cos_diff_im) - 34'(sin_diff_re);
  assign total_im = base_im - 34'(cos_diff_re) - 34'(sin_diff_im);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_index <= product_index;
    bin_exp   <= product_exp;
    bin_re    <= total_re[33:16];
    bin_im    <= total_im[33:16];
  end

  // --------------------------------------------------------------------------
  // Reference scale
  // --------------------------------------------------------------------------
  logic signed [6:0]  scale_shift;
  logic signed [21:0] scaled_re;
  logic signed [21:0] scaled_im;

  assign scale_shift = 7'(bin_exp) - 7'sd5;

  function automatic logic signed [21:0] scale(input logic signed [17:0] value, input logic signed [6:0] shift);
    logic signed [39:0] wide;
    logic [4:0]         amount;
    if (shift[6]) begin
      amount = (shift < -7'sd20) ? 5'd20 : 5'(-shift);
      wide   = 40'(value) >>> amount;
    end else begin
      amount = (shift > 7'sd22) ? 5'd22 : shift[4:0];
      wide   = 40'(value) <<< amount;
    end
    if (wide > 40'sd2097151) begin
      scale = 22'sd2097151;
    end else if (wide < -40'sd2097152) begin
      scale = -22'sd2097152;
    end else begin
      scale = wide[21:0];
    end
  endfunction

  assign scaled_re = scale(bin_re, scale_shift);
  assign scaled_im = scale(bin_im, scale_shift);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= bin_valid;
    end
  end

  // The peak takes its own copy, apart from the bin store's wide fan-out.
  always_ff @(posedge clk) begin
    aligned_index <= bin_index;
    aligned_re    <= scaled_re;
    aligned_im    <= scaled_im;
    peak_re       <= scaled_re;
    peak_im       <= scaled_im;
  end

endmodule
