// ============================================================================
// sjc_corrector_rotate.sv : rotation and rounding of one bin
// ============================================================================
module sjc_corrector_rotate (
  input  logic        pipe_clock,
  input  logic [18:0] bin_re,
  input  logic [18:0] bin_im,
  input  logic        dir,
  input  logic [1:0]  quadrant,
  input  logic [18:0] cosine_value,
  input  logic [18:0] sine_value,
  input  logic [19:0] factor_sum,
  output logic [19:0] rounded_re,
  output logic [19:0] rounded_im
);

  // ==========================================================================
  // Conjugate and quadrant
  // ==========================================================================
  // The quadrant turns the bin instead of the factor. Both are exact, and
  // |X| stays below 2^18, so no negation overflows.
  logic signed [18:0] x_re;
  logic signed [18:0] x_im;
  logic signed [18:0] turned_re;
  logic signed [18:0] turned_im;

  assign x_re = bin_re;
  assign x_im = dir ? -$signed(bin_im) : $signed(bin_im);

  always_ff @(posedge pipe_clock) begin
    case (quadrant)
      2'd0: begin
        turned_re <= x_re;
        turned_im <= x_im;
      end
      2'd1: begin
        turned_re <= -x_im;
        turned_im <= x_re;
      end
      2'd2: begin
        turned_re <= -x_re;
        turned_im <= -x_im;
      end
      default: begin
        turned_re <= x_im;
        turned_im <= -x_re;
      end
    endcase
  end

  // ==========================================================================
  // Operand sums
  // ==========================================================================
  // Three real products give the complex one exactly: with the bin a + jb
  // and the factor c + js, a(c + s) - s(a + b) = ac - bs and
  // a(c + s) + c(b - a) = as + bc.
  logic signed [18:0] operand_a;
  logic signed [19:0] operand_sum;
  logic signed [19:0] operand_difference;

  always_ff @(posedge pipe_clock) begin
    operand_a          <= turned_re;
    operand_sum        <= 20'(turned_re) + 20'(turned_im);
    operand_difference <= 20'(turned_im) - 20'(turned_re);
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // Each factor term splits into a signed high part and an unsigned 9-bit
  // low part.
  logic signed [10:0] sum_high;
  logic signed [9:0]  sum_low;
  logic signed [9:0]  sine_high;
  logic signed [9:0]  sine_low;
  logic signed [9:0]  cosine_high;
  logic signed [9:0]  cosine_low;
  logic signed [29:0] first_high;
  logic signed [28:0] first_low;
  logic signed [29:0] second_high;
  logic signed [29:0] second_low;
  logic signed [29:0] third_high;
  logic signed [29:0] third_low;

  assign sum_high    = factor_sum[19:9];
  assign sum_low     = {1'b0, factor_sum[8:0]};
  assign sine_high   = sine_value[18:9];
  assign sine_low    = {1'b0, sine_value[8:0]};
  assign cosine_high = cosine_value[18:9];
  assign cosine_low  = {1'b0, cosine_value[8:0]};

  always_ff @(posedge pipe_clock) begin
    first_high  <= operand_a * sum_high;
    first_low   <= operand_a * sum_low;
    second_high <= operand_sum * sine_high;
    second_low  <= operand_sum * sine_low;
    third_high  <= operand_difference * cosine_high;
    third_low   <= operand_difference * cosine_low;
  end

  // ==========================================================================
  // Sums and rounding
  // ==========================================================================
  localparam logic signed [38:0] HALF = 39'sd262144;

  logic signed [38:0] first;
  logic signed [38:0] sum_re;
  logic signed [38:0] sum_im;

  assign first  = (39'(first_high) <<< 9) + 39'(first_low);
  assign sum_re = first - (39'(second_high) <<< 9) - 39'(second_low) + HALF;
  assign sum_im = first + (39'(third_high) <<< 9) + 39'(third_low) + HALF;

  always_ff @(posedge pipe_clock) begin
    rounded_re <= sum_re[38:19];
    rounded_im <= sum_im[38:19];
  end

endmodule
