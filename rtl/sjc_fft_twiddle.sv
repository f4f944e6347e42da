// ============================================================================
// sjc_fft_twiddle.sv : twiddle factor from a 1024-step angle
// ============================================================================
module sjc_fft_twiddle (
  input  logic            clk,
  input  logic [9:0]      angle,
  output logic [7:0][2:0] w_re,
  output logic [7:0][2:0] w_difference,
  output logic [7:0][2:0] w_sum
);

  // ==========================================================================
  // Octant fold and table
  // ==========================================================================
  logic [9:0]  angle_q;
  logic [2:0]  octant;
  logic [7:0]  entry;
  logic [14:0] cosine;
  logic [14:0] sine;

  always_ff @(posedge clk) begin
    angle_q <= angle;
  end

  assign octant = angle_q[9:7];
  assign entry  = octant[0] ? 8'd128 - {1'b0, angle_q[6:0]} : {1'b0, angle_q[6:0]};

  sjc_fft_twiddle_rom u_rom (
    .entry  (entry),
    .cosine (cosine),
    .sine   (sine)
  );

  logic [14:0] cosine_q;
  logic [14:0] sine_q;
  logic [2:0]  octant_q;

  always_ff @(posedge clk) begin
    cosine_q <= cosine;
    sine_q   <= sine;
    octant_q <= octant;
  end

  // ==========================================================================
  // Magnitudes and signs of wr, wi - wr and wr + wi
  // ==========================================================================
  // W = cos - j sin folds to c and s of the first octant, where c >= s, so
  // c + s and c - s are both magnitudes.
  logic [14:0] both;
  logic [14:0] apart;
  logic [14:0] re;
  logic        re_negative;
  logic [14:0] difference;
  logic        difference_negative;
  logic [14:0] sum;
  logic        sum_negative;

  assign both  = cosine_q + sine_q;
  assign apart = cosine_q - sine_q;

  always_comb begin
    case (octant_q)
      3'd0 : begin
        {re, re_negative}                 = {cosine_q, 1'b0};
        {difference, difference_negative} = {both, 1'b1};
        {sum, sum_negative}               = {apart, 1'b0};
      end
      3'd1 : begin
        {re, re_negative}                 = {sine_q, 1'b0};
        {difference, difference_negative} = {both, 1'b1};
        {sum, sum_negative}               = {apart, 1'b1};
      end
      3'd2 : begin
        {re, re_negative}                 = {sine_q, 1'b1};
        {difference, difference_negative} = {apart, 1'b1};
        {sum, sum_negative}               = {both, 1'b1};
      end
      3'd3 : begin
        {re, re_negative}                 = {cosine_q, 1'b1};
        {difference, difference_negative} = {apart, 1'b0};
        {sum, sum_negative}               = {both, 1'b1};
      end
      3'd4 : begin
        {re, re_negative}                 = {cosine_q, 1'b1};
        {difference, difference_negative} = {both, 1'b0};
        {sum, sum_negative}               = {apart, 1'b1};
      end
      3'd5 : begin
        {re, re_negative}                 = {sine_q, 1'b1};
        {difference, difference_negative} = {both, 1'b0};
        {sum, sum_negative}               = {apart, 1'b0};
      end
      3'd6 : begin
        {re, re_negative}                 = {sine_q, 1'b0};
        {difference, difference_negative} = {apart, 1'b0};
        {sum, sum_negative}               = {both, 1'b0};
      end
      default : begin
        {re, re_negative}                 = {cosine_q, 1'b0};
        {difference, difference_negative} = {apart, 1'b1};
        {sum, sum_negative}               = {both, 1'b0};
      end
    endcase
  end

  // ==========================================================================
  // Radix-4 Booth digits
  // ==========================================================================
  // Each digit is {negative, two, one}, with the sign of the value folded in,
  // so no twiddle is ever negated by an adder.
  function automatic logic [7:0][2:0] booth_digits(input logic [14:0] magnitude, input logic negate);
    logic [16:0]      code;
    logic [7:0][2:0]  digits;
    code = {1'b0, magnitude, 1'b0};
    for (int k = 0; k < 8; k++) begin
      digits[k][0] = code[2*k+1] ^ code[2*k];
      digits[k][1] = (code[2*k+2] & !code[2*k+1] & !code[2*k]) | (!code[2*k+2] & code[2*k+1] & code[2*k]);
      digits[k][2] = code[2*k+2] ^ negate;
    end
    return digits;
  endfunction

  always_ff @(posedge clk) begin
    w_re         <= booth_digits(re, re_negative);
    w_difference <= booth_digits(difference, difference_negative);
    w_sum        <= booth_digits(sum, sum_negative);
  end

endmodule
