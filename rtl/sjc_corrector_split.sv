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
  // An aligned value is floor(x / 2) + x[0] for the shifted x. The rounding
  // bits enter each sum as single-bit terms, so that every sum is one
  // multi-operand addition instead of rounding adders ahead of it.
  logic signed [19:0] shifted_high_re [OPERANDS];
  logic signed [19:0] shifted_high_im [OPERANDS];
  logic signed [19:0] round_re [OPERANDS];
  logic signed [19:0] round_im [OPERANDS];
  logic signed [18:0] sum_re [2];
  logic signed [18:0] sum_im [2];
  logic signed [18:0] difference_re [2];
  logic signed [18:0] difference_im [2];
  logic signed [19:0] difference_sum [2];

  always_comb begin
    for (int n = 0; n < OPERANDS; n++) begin
      shifted_high_re[n] = 20'($signed(shifted_re[n][18:1]));
      shifted_high_im[n] = 20'($signed(shifted_im[n][18:1]));
      round_re[n]        = 20'(shifted_re[n][0]);
      round_im[n]        = 20'(shifted_im[n][0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      sum_re[l]         <= 19'(shifted_high_re[2*l] + shifted_high_re[2*l+1] + round_re[2*l] + round_re[2*l+1]);
      sum_im[l]         <= 19'(shifted_high_im[2*l] - shifted_high_im[2*l+1] + round_im[2*l] - round_im[2*l+1]);
      difference_re[l]  <= 19'(shifted_high_re[2*l] - shifted_high_re[2*l+1] + round_re[2*l] - round_re[2*l+1]);
      difference_im[l]  <= 19'(shifted_high_im[2*l] + shifted_high_im[2*l+1] + round_im[2*l] + round_im[2*l+1]);
      difference_sum[l] <= shifted_high_re[2*l] - shifted_high_re[2*l+1] + shifted_high_im[2*l] + shifted_high_im[2*l+1]
                         + round_re[2*l] - round_re[2*l+1] + round_im[2*l] + round_im[2*l+1];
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
  // Each twiddle term splits into a signed high part of five bits and two
  // unsigned parts of six, to keep the products short.
  logic signed [25:0] first_part [2][3];
  logic signed [24:0] second_part [2][3];
  logic signed [24:0] third_part [2][3];
  logic signed [18:0] product_sum_re [2];
  logic signed [18:0] product_sum_im [2];

  function automatic logic signed [6:0] part(input logic [16:0] value, input int index);
    if (index == 2) begin
      return 7'($signed(value[16:12]));
    end
    return {1'b0, value[6*index +: 6]};
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 3; p++) begin
        first_part[l][p]  <= difference_sum[l] * part(multiply_cos[l], p);
        second_part[l][p] <= difference_re[l] * part(multiply_plus[l], p);
        third_part[l][p]  <= difference_im[l] * part(multiply_minus[l], p);
      end
      product_sum_re[l] <= sum_re[l];
      product_sum_im[l] <= sum_im[l];
    end
  end

  // ==========================================================================
  // Product sums
  // ==========================================================================
  // The sums are kept modulo 2^36, which holds every bit of the result.
  localparam logic signed [35:0] HALF = 36'sd65536;

  logic signed [35:0] first_product [2];
  logic signed [35:0] second_total [2];
  logic signed [35:0] third_total [2];

  function automatic logic signed [35:0] parts(input logic signed [25:0] high, input logic signed [25:0] middle,
                                               input logic signed [25:0] low);
    return (36'(high) <<< 12) + (36'(middle) <<< 6) + 36'(low);
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      first_product[l] <= parts(first_part[l][2], first_part[l][1], first_part[l][0]);
      second_total[l]  <= (36'(product_sum_re[l]) <<< 15) + HALF
                        - parts(26'(second_part[l][2]), 26'(second_part[l][1]), 26'(second_part[l][0]));
      third_total[l]   <= (36'(product_sum_im[l]) <<< 15) + HALF
                        + parts(26'(third_part[l][2]), 26'(third_part[l][1]), 26'(third_part[l][0]));
    end
  end

  // ==========================================================================
  // Split sums
  // ==========================================================================
  logic signed [35:0] total_re [2];
  logic signed [35:0] total_im [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      total_re[l] = second_total[l] + first_product[l];
      total_im[l] = third_total[l] - first_product[l];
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
  logic total_valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      shift_valid   <= 1'b0;
      sum_valid     <= 1'b0;
      product_valid <= 1'b0;
      total_valid   <= 1'b0;
      split_valid   <= 1'b0;
      sweep_start   <= 1'b0;
    end else begin
      shift_valid   <= beat_valid;
      sum_valid     <= shift_valid;
      product_valid <= sum_valid;
      total_valid   <= product_valid;
      split_valid   <= total_valid;
      sweep_start   <= beat_valid & (beat_index == 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    sweep_half <= beat_half;
  end

endmodule
