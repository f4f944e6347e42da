// ============================================================================
// sjc_corrector_split.sv : partner alignment and real-spectrum split
// ============================================================================
module sjc_corrector_split (
  input  logic                    clk,
  input  logic                    srst_n,

  input  logic                    beat_valid,
  input  logic                    beat_half,
  input  logic [8:0]              beat_index,
  input  logic [31:0]             own_even,
  input  logic [31:0]             own_odd,
  input  logic [31:0]             partner_even,
  input  logic [31:0]             partner_odd,
  input  logic [1:0][15:0][4:0]   half_shift,

  output logic                    sweep_start,
  output logic                    sweep_half,

  output logic                    split_valid,
  output logic [1:0][18:0]        split_re,
  output logic [1:0][18:0]        split_im
);

  // operand order: own bin of lane 0, its partner, own bin of lane 1, its partner
  localparam int OPERANDS = 4;

  // ==========================================================================
  // Group of each operand
  // ==========================================================================
  logic [OPERANDS-1:0][3:0]  low_bits;
  logic [OPERANDS-1:0][3:0]  group;
  logic [OPERANDS-1:0][4:0]  shift;
  logic [OPERANDS-1:0][31:0] operand;

  assign low_bits[0] = {beat_index[2:0], 1'b0};
  assign low_bits[1] = 4'd0 - {beat_index[2:0], 1'b0};
  assign low_bits[2] = {beat_index[2:0], 1'b1};
  assign low_bits[3] = {~beat_index[2:0], 1'b1};

  assign operand[0] = own_even;
  assign operand[1] = partner_even;
  assign operand[2] = own_odd;
  assign operand[3] = partner_odd;

  always_comb begin
    for (int n = 0; n < OPERANDS; n++) begin
      group[n] = {low_bits[n][1:0], low_bits[n][3:2]};
      shift[n] = half_shift[beat_half][group[n]];
    end
  end

  // ==========================================================================
  // Alignment
  // ==========================================================================
  // The shift keeps one bit below the result. Its rounding (half up) is
  // added into the sums below, so no register holds the rounded operand.
  logic signed [18:0] shifted_re [OPERANDS];
  logic signed [18:0] shifted_im [OPERANDS];

  always_ff @(posedge clk) begin
    for (int n = 0; n < OPERANDS; n++) begin
      shifted_re[n] <= $signed({operand[n][15:0], 3'b000}) >>> shift[n];
      shifted_im[n] <= $signed({operand[n][31:16], 3'b000}) >>> shift[n];
    end
  end

  // ==========================================================================
  // Sum, difference and their operand sum
  // ==========================================================================
  // An aligned value is floor(x / 2) + x[0] for the shifted x.
  logic signed [19:0] aligned_re [OPERANDS];
  logic signed [19:0] aligned_im [OPERANDS];
  logic signed [18:0] sum_re [2];
  logic signed [18:0] sum_im [2];
  logic signed [18:0] difference_re [2];
  logic signed [18:0] difference_im [2];
  logic signed [19:0] difference_sum [2];

  always_comb begin
    for (int n = 0; n < OPERANDS; n++) begin
      aligned_re[n] = 20'($signed(shifted_re[n][18:1])) + 20'(shifted_re[n][0]);
      aligned_im[n] = 20'($signed(shifted_im[n][18:1])) + 20'(shifted_im[n][0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      sum_re[l]         <= 19'(aligned_re[2*l] + aligned_re[2*l+1]);
      sum_im[l]         <= 19'(aligned_im[2*l] - aligned_im[2*l+1]);
      difference_re[l]  <= 19'(aligned_re[2*l] - aligned_re[2*l+1]);
      difference_im[l]  <= 19'(aligned_im[2*l] + aligned_im[2*l+1]);
      difference_sum[l] <= aligned_re[2*l] - aligned_re[2*l+1] + aligned_im[2*l] + aligned_im[2*l+1];
    end
  end

  // ==========================================================================
  // Twiddles
  // ==========================================================================
  logic [7:0]         even_entry;
  logic [6:0]         odd_entry;
  logic [1:0]         folded;
  logic [1:0]         folded_reg;
  logic               upper_reg;
  logic [1:0][15:0]   rom_cos;
  logic [1:0][15:0]   rom_sin;
  logic [1:0][15:0]   octant_cos;
  logic [1:0][15:0]   octant_sin;
  logic signed [16:0] twiddle_cos [2];
  logic signed [16:0] twiddle_sin [2];

  assign folded[0]  = beat_index[7:0] > 8'd128;
  assign folded[1]  = beat_index[7];
  assign even_entry = folded[0] ? 8'd0 - beat_index[7:0] : beat_index[7:0];
  assign odd_entry  = folded[1] ? ~beat_index[6:0] : beat_index[6:0];

  sjc_corrector_twiddle u_twiddle (
    .clk        (clk),
    .even_entry (even_entry),
    .odd_entry  (odd_entry),
    .even_cos   (rom_cos[0]),
    .even_sin   (rom_sin[0]),
    .odd_cos    (rom_cos[1]),
    .odd_sin    (rom_sin[1])
  );

  always_ff @(posedge clk) begin
    folded_reg <= folded;
    upper_reg  <= beat_index[8];
  end

  // exp(-j pi k / 1024) from the octant, with k >= 512 a quarter turn on
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      octant_cos[l]  = folded_reg[l] ? rom_sin[l] : rom_cos[l];
      octant_sin[l]  = folded_reg[l] ? rom_cos[l] : rom_sin[l];
      twiddle_cos[l] = upper_reg ? -$signed({1'b0, octant_sin[l]}) : $signed({1'b0, octant_cos[l]});
      twiddle_sin[l] = upper_reg ? $signed({1'b0, octant_cos[l]}) : $signed({1'b0, octant_sin[l]});
    end
  end

  // Wc + Ws and Wc - Ws lie within +-46341, so 17 bits hold them.
  logic signed [16:0] multiply_cos [2];
  logic signed [16:0] multiply_plus [2];
  logic signed [16:0] multiply_minus [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      multiply_cos[l]   <= twiddle_cos[l];
      multiply_plus[l]  <= twiddle_cos[l] + twiddle_sin[l];
      multiply_minus[l] <= twiddle_cos[l] - twiddle_sin[l];
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // With D = Dr + j Di, -jWD takes three real products:
  // Wc (Dr + Di) - Dr (Wc + Ws) = Wc Di - Ws Dr and
  // Wc (Dr + Di) - Di (Wc - Ws) = Wc Dr + Ws Di.
  // Each twiddle term splits into a signed high part and an unsigned low
  // byte.
  logic signed [28:0] first_high [2];
  logic signed [28:0] first_low [2];
  logic signed [27:0] second_high [2];
  logic signed [27:0] second_low [2];
  logic signed [27:0] third_high [2];
  logic signed [27:0] third_low [2];
  logic signed [18:0] product_sum_re [2];
  logic signed [18:0] product_sum_im [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      first_high[l]     <= difference_sum[l] * $signed(multiply_cos[l][16:8]);
      first_low[l]      <= difference_sum[l] * $signed({1'b0, multiply_cos[l][7:0]});
      second_high[l]    <= difference_re[l] * $signed(multiply_plus[l][16:8]);
      second_low[l]     <= difference_re[l] * $signed({1'b0, multiply_plus[l][7:0]});
      third_high[l]     <= difference_im[l] * $signed(multiply_minus[l][16:8]);
      third_low[l]      <= difference_im[l] * $signed({1'b0, multiply_minus[l][7:0]});
      product_sum_re[l] <= sum_re[l];
      product_sum_im[l] <= sum_im[l];
    end
  end

  // ==========================================================================
  // Split sums
  // ==========================================================================
  localparam logic signed [36:0] HALF = 37'sd65536;

  logic signed [36:0] first [2];
  logic signed [36:0] total_re [2];
  logic signed [36:0] total_im [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      first[l]    = (37'(first_high[l]) <<< 8) + 37'(first_low[l]);
      total_re[l] = (37'(product_sum_re[l]) <<< 15) + first[l]
                  - (37'(second_high[l]) <<< 8) - 37'(second_low[l]) + HALF;
      total_im[l] = (37'(product_sum_im[l]) <<< 15) - first[l]
                  + (37'(third_high[l]) <<< 8) + 37'(third_low[l]) + HALF;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      split_re[l] <= total_re[l][35:17];
      split_im[l] <= total_im[l][35:17];
    end
  end

  // ==========================================================================
  // Valid and sweep start
  // ==========================================================================
  logic shift_valid;
  logic sum_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      shift_valid   <= 1'b0;
      sum_valid     <= 1'b0;
      product_valid <= 1'b0;
      split_valid   <= 1'b0;
      sweep_start   <= 1'b0;
    end else begin
      shift_valid   <= beat_valid;
      sum_valid     <= shift_valid;
      product_valid <= sum_valid;
      split_valid   <= product_valid;
      sweep_start   <= beat_valid & (beat_index == 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    sweep_half <= beat_half;
  end

endmodule
