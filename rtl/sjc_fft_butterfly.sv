// ============================================================================
// sjc_fft_butterfly.sv : radix-2 single-path delay feedback butterfly
// ============================================================================
module sjc_fft_butterfly #(
  parameter int WIDTH = 19
) (
  input  logic                    mode,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic signed [WIDTH:0]   delayed_re,
  input  logic signed [WIDTH:0]   delayed_im,
  output logic signed [WIDTH:0]   sum_re,
  output logic signed [WIDTH:0]   sum_im,
  output logic signed [WIDTH:0]   feedback_re,
  output logic signed [WIDTH:0]   feedback_im
);

  // ==========================================================================
  // Second operand, times -j when rotating
  // ==========================================================================
  // The -j turn is folded into the adders (operand swap and carry in), so
  // every output sees one carry-propagate adder.
  logic signed [WIDTH:0] operand_re;
  logic signed [WIDTH:0] operand_im;
  logic signed [WIDTH:0] add_re;
  logic signed [WIDTH:0] add_im;
  logic signed [WIDTH:0] subtract_re;
  logic signed [WIDTH:0] subtract_im;

  assign operand_re = rotate ? (WIDTH+1)'(in_im) : (WIDTH+1)'(in_re);
  assign operand_im = rotate ? (WIDTH+1)'(in_re) : (WIDTH+1)'(in_im);

  assign add_re      = delayed_re + operand_re;
  assign subtract_re = delayed_re - operand_re;
  assign add_im      = rotate ? delayed_im - operand_im : delayed_im + operand_im;
  assign subtract_im = rotate ? delayed_im + operand_im : delayed_im - operand_im;

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign sum_re      = mode ? add_re : delayed_re;
  assign sum_im      = mode ? add_im : delayed_im;
  assign feedback_re = mode ? subtract_re : (WIDTH+1)'(in_re);
  assign feedback_im = mode ? subtract_im : (WIDTH+1)'(in_im);

endmodule
