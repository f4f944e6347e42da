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
  logic               shift_valid;
  logic               align_valid;
  logic signed [18:0] shifted_re [OPERANDS];
  logic signed [18:0] shifted_im [OPERANDS];
  logic signed [17:0] aligned_re [OPERANDS];
  logic signed [17:0] aligned_im [OPERANDS];
  logic signed [18:0] rounded_re [OPERANDS];
  logic signed [18:0] rounded_im [OPERANDS];

  always_ff @(posedge clk) begin
    for (int n = 0; n < OPERANDS; n++) begin
      shifted_re[n] <= $signed({operand[n][15:0], 3'b000}) >>> shift[n];
      shifted_im[n] <= $signed({operand[n][31:16], 3'b000}) >>> shift[n];
    end
  end

  // One extra bit below the result, then half up.
  always_comb begin
    for (int n = 0; n < OPERANDS; n++) begin
      rounded_re[n] = shifted_re[n] + 19'sd1;
      rounded_im[n] = shifted_im[n] + 19'sd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < OPERANDS; n++) begin
      aligned_re[n] <= rounded_re[n][18:1];
      aligned_im[n] <= rounded_im[n][18:1];
    end
  end

  // ==========================================================================
  // Sum and difference
  // ==========================================================================
  logic signed [18:0] sum_re [2];
  logic signed [18:0] sum_im [2];
  logic signed [18:0] difference_re [2];
  logic signed [18:0] difference_im [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      sum_re[l]        <= 19'(aligned_re[2*l]) + 19'(aligned_re[2*l+1]);
      sum_im[l]        <= 19'(aligned_im[2*l]) - 19'(aligned_im[2*l+1]);
      difference_re[l] <= 19'(aligned_re[2*l]) - 19'(aligned_re[2*l+1]);
      difference_im[l] <= 19'(aligned_im[2*l]) + 19'(aligned_im[2*l+1]);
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
  logic        [15:0] twiddle_sin [2];
  logic signed [16:0] multiply_cos [2];
  logic        [15:0] multiply_sin [2];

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
      octant_cos[l] = folded_reg[l] ? rom_sin[l] : rom_cos[l];
      octant_sin[l] = folded_reg[l] ? rom_cos[l] : rom_sin[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      twiddle_cos[l]  <= upper_reg ? -$signed({1'b0, octant_sin[l]}) : $signed({1'b0, octant_cos[l]});
      twiddle_sin[l]  <= upper_reg ? octant_cos[l] : octant_sin[l];
      multiply_cos[l] <= twiddle_cos[l];
      multiply_sin[l] <= twiddle_sin[l];
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // Each twiddle splits into a high part and an unsigned low byte. The sine
  // is never negative for k below 1024, so it is kept as a magnitude.
  logic signed [8:0]  cos_high [2];
  logic signed [8:0]  cos_low [2];
  logic signed [8:0]  sin_high [2];
  logic signed [8:0]  sin_low [2];
  logic signed [27:0] cos_dim_high [2];
  logic signed [27:0] cos_dim_low [2];
  logic signed [27:0] sin_dre_high [2];
  logic signed [27:0] sin_dre_low [2];
  logic signed [27:0] cos_dre_high [2];
  logic signed [27:0] cos_dre_low [2];
  logic signed [27:0] sin_dim_high [2];
  logic signed [27:0] sin_dim_low [2];
  logic signed [18:0] product_sum_re [2];
  logic signed [18:0] product_sum_im [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      cos_high[l] = multiply_cos[l][16:8];
      cos_low[l]  = {1'b0, multiply_cos[l][7:0]};
      sin_high[l] = {1'b0, multiply_sin[l][15:8]};
      sin_low[l]  = {1'b0, multiply_sin[l][7:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      cos_dim_high[l]   <= difference_im[l] * cos_high[l];
      cos_dim_low[l]    <= difference_im[l] * cos_low[l];
      sin_dre_high[l]   <= difference_re[l] * sin_high[l];
      sin_dre_low[l]    <= difference_re[l] * sin_low[l];
      cos_dre_high[l]   <= difference_re[l] * cos_high[l];
      cos_dre_low[l]    <= difference_re[l] * cos_low[l];
      sin_dim_high[l]   <= difference_im[l] * sin_high[l];
      sin_dim_low[l]    <= difference_im[l] * sin_low[l];
      product_sum_re[l] <= sum_re[l];
      product_sum_im[l] <= sum_im[l];
    end
  end

  // ==========================================================================
  // Split sums
  // ==========================================================================
  localparam logic signed [36:0] HALF = 37'sd65536;

  logic signed [36:0] total_re [2];
  logic signed [36:0] total_im [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      total_re[l] = (37'(product_sum_re[l]) <<< 15)
                  + (37'(cos_dim_high[l]) <<< 8) + 37'(cos_dim_low[l])
                  - (37'(sin_dre_high[l]) <<< 8) - 37'(sin_dre_low[l])
                  + HALF;
      total_im[l] = (37'(product_sum_im[l]) <<< 15)
                  - (37'(cos_dre_high[l]) <<< 8) - 37'(cos_dre_low[l])
                  - (37'(sin_dim_high[l]) <<< 8) - 37'(sin_dim_low[l])
                  + HALF;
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
  logic  sum_valid;
  logic  product_valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      shift_valid   <= 1'b0;
      align_valid   <= 1'b0;
      sum_valid     <= 1'b0;
      product_valid <= 1'b0;
      split_valid   <= 1'b0;
      sweep_start   <= 1'b0;
    end else begin
      shift_valid   <= beat_valid;
      align_valid   <= shift_valid;
      sum_valid     <= align_valid;
      product_valid <= sum_valid;
      split_valid   <= product_valid;
      sweep_start   <= beat_valid & (beat_index == 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    sweep_half <= beat_half;
  end

endmodule
