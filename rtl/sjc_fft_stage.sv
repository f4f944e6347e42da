// ============================================================================
// sjc_fft_stage.sv : butterfly stage with a flip-flop delay line
// ============================================================================
module sjc_fft_stage #(
  parameter int WIDTH = 17,
  parameter int DELAY = 32
) (
  input  logic                    clk,
  input  logic                    mode,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  logic signed [WIDTH:0] line_re [DELAY];
  logic signed [WIDTH:0] line_im [DELAY];
  logic signed [WIDTH:0] delayed_re;
  logic signed [WIDTH:0] delayed_im;
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] feedback_re;
  logic signed [WIDTH:0] feedback_im;

  sjc_fft_butterfly #(
    .WIDTH (WIDTH)
  ) u_butterfly (
    .mode        (mode),
    .rotate      (rotate),
    .in_re       (in_re),
    .in_im       (in_im),
    .delayed_re  (delayed_re),
    .delayed_im  (delayed_im),
    .sum_re      (sum_re),
    .sum_im      (sum_im),
    .feedback_re (feedback_re),
    .feedback_im (feedback_im)
  );

  // Odd flops of the line hold the complement, so the kit's flops, which
  // have only an inverted output, chain without an inverter between them.
  localparam logic INVERTED_END = (DELAY % 2) == 0;

  assign delayed_re = INVERTED_END ? ~line_re[DELAY-1] : line_re[DELAY-1];
  assign delayed_im = INVERTED_END ? ~line_im[DELAY-1] : line_im[DELAY-1];

  always_ff @(posedge clk) begin
    line_re[0] <= feedback_re;
    line_im[0] <= feedback_im;
    for (int i = 1; i < DELAY; i++) begin
      line_re[i] <= ~line_re[i-1];
      line_im[i] <= ~line_im[i-1];
    end
    out_re <= sum_re;
    out_im <= sum_im;
  end

endmodule
