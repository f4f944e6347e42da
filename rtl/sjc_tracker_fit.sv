// ============================================================================
// sjc_tracker_fit.sv : weighted phase fit on neighbour differences
// ============================================================================
module sjc_tracker_fit (
  input  logic               clk,
  input  logic               srst_n,

  input  logic               restart,
  input  logic               sweep_clear,
  input  logic               sweep_correct,

  input  logic [31:0][22:0]  slope_coeff,
  input  logic [31:0][23:0]  mean_coeff,
  input  logic [4:0]         base,
  input  logic [25:0]        center,

  input  logic               phase_valid,
  input  logic               phase_last,
  input  logic [4:0]         phase_index,
  input  logic [23:0]        phase_angle,

  output logic               fit_valid,
  output logic               fit_apply,
  output logic [23:0]        fit_phase0,
  output logic [23:0]        fit_slope
);

  localparam int SLOTS = 32;

  // --------------------------------------------------------------------------
  // Neighbour differences
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][17:0] phase;
  logic [SLOTS-1:0]       known;
  logic [17:0]            angle;
  logic [4:0]             left;
  logic [4:0]             right;

  assign angle = phase_angle[23:6];
  assign left  = phase_index - 5'd1;
  assign right = phase_index + 5'd1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      known <= '0;
    end else if (restart) begin
      known <= '0;
    end else if (phase_valid) begin
      known[phase_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      phase[phase_index] <= angle;
    end
  end

  logic               diff_valid;
  logic               diff_last;
  logic               left_valid;
  logic               right_valid;
  logic               base_valid;
  logic [17:0]        base_angle;
  logic signed [17:0] left_diff;
  logic signed [17:0] right_diff;
  logic [22:0]        left_slope_coeff;
  logic [23:0]        left_mean_coeff;
  logic [22:0]        right_slope_coeff;
  logic [23:0]        right_mean_coeff;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      diff_valid  <= 1'b0;
      left_valid  <= 1'b0;
      right_valid <= 1'b0;
      base_valid  <= 1'b0;
    end else begin
      diff_valid  <= phase_valid;
      left_valid  <= phase_valid & (phase_index != 5'd0) & known[left];
      right_valid <= phase_valid & (phase_index != 5'd31) & known[right];
      base_valid  <= phase_valid & (phase_index == base);
    end
  end

  // Neighbours i - 1 and i + 1 are both even or both odd, and coefficients
  // i - 1 and i are one of each, so every read is a 16-entry read of one bank.
  logic [3:0]  neighbour_row;
  logic [3:0]  right_row;
  logic [3:0]  even_row;
  logic [3:0]  odd_row;
  logic [17:0] left_phase;
  logic [17:0] right_phase;
  logic [46:0] even_coeff;
  logic [46:0] odd_coeff;

  assign neighbour_row = left[4:1];
  assign right_row     = right[4:1];
  assign even_row      = phase_index[4:1];
  assign odd_row       = phase_index[0] ? phase_index[4:1] : left[4:1];

  always_comb begin
    left_phase  = phase[{neighbour_row, ~phase_index[0]}];
    right_phase = phase[{right_row, ~phase_index[0]}];
    even_coeff  = {mean_coeff[{even_row, 1'b0}], slope_coeff[{even_row, 1'b0}]};
    odd_coeff   = {mean_coeff[{odd_row, 1'b1}], slope_coeff[{odd_row, 1'b1}]};
  end

  always_ff @(posedge clk) begin
    diff_last         <= phase_last;
    base_angle        <= angle;
    left_diff         <= angle - left_phase;
    right_diff        <= right_phase - angle;
    left_slope_coeff  <= phase_index[0] ? even_coeff[22:0] : odd_coeff[22:0];
    left_mean_coeff   <= phase_index[0] ? even_coeff[46:23] : odd_coeff[46:23];
    right_slope_coeff <= phase_index[0] ? odd_coeff[22:0] : even_coeff[22:0];
    right_mean_coeff  <= phase_index[0] ? odd_coeff[46:23] : even_coeff[46:23];
  end

  // --------------------------------------------------------------------------
  // Weighted terms
  // --------------------------------------------------------------------------
  logic signed [40:0] left_slope_term;
  logic signed [41:0] left_mean_term;
  logic signed [40:0] right_slope_term;
  logic signed [41:0] right_mean_term;

  sjc_tracker_mul #(.A_WIDTH(18), .B_WIDTH(23), .B_SIGNED(0)) u_mul_left_slope (
    .clk(clk), .a(left_diff), .b(left_slope_coeff), .product(left_slope_term));
  sjc_tracker_mul #(.A_WIDTH(18), .B_WIDTH(24), .B_SIGNED(1)) u_mul_left_mean (
    .clk(clk), .a(left_diff), .b(left_mean_coeff), .product(left_mean_term));
  sjc_tracker_mul #(.A_WIDTH(18), .B_WIDTH(23), .B_SIGNED(0)) u_mul_right_slope (
    .clk(clk), .a(right_diff), .b(right_slope_coeff), .product(right_slope_term));
  sjc_tracker_mul #(.A_WIDTH(18), .B_WIDTH(24), .B_SIGNED(1)) u_mul_right_mean (
    .clk(clk), .a(right_diff), .b(right_mean_coeff), .product(right_mean_term));

  logic [1:0]         term_valid;
  logic [1:0]         term_last;
  logic [1:0]         term_left;
  logic [1:0]         term_right;
  logic [1:0]         term_base;
  logic [1:0][17:0]   term_base_angle;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      term_valid <= 2'b00;
      term_left  <= 2'b00;
      term_right <= 2'b00;
      term_base  <= 2'b00;
    end else begin
      term_valid <= {term_valid[0], diff_valid};
      term_left  <= {term_left[0], left_valid};
      term_right <= {term_right[0], right_valid};
      term_base  <= {term_base[0], base_valid};
    end
  end

  always_ff @(posedge clk) begin
    term_last       <= {term_last[0], diff_last};
    term_base_angle <= {term_base_angle[0], base_angle};
  end

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------
  logic signed [33:0] slope_sum;
  logic [29:0]        mean_sum;
  logic signed [33:0] slope_left;
  logic signed [33:0] slope_right;
  logic [29:0]        mean_left;
  logic [29:0]        mean_right;
  logic [29:0]        mean_base;
  logic               sum_done;

  assign slope_left  = term_left[1] ? 34'(left_slope_term >>> 10) : 34'sd0;
  assign slope_right = term_right[1] ? 34'(right_slope_term >>> 10) : 34'sd0;
  assign mean_left   = term_left[1] ? 30'(left_mean_term >>> 10) : 30'd0;
  assign mean_right  = term_right[1] ? 30'(right_mean_term >>> 10) : 30'd0;
  assign mean_base   = term_base[1] ? {term_base_angle[1], 12'd0} : 30'd0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= term_valid[1] & term_last[1];
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      slope_sum <= 34'sd32;
      mean_sum  <= 30'd32;
    end else begin
      slope_sum <= slope_sum + slope_left + slope_right;
      mean_sum  <= mean_sum + mean_left + mean_right + mean_base;
    end
  end

  // --------------------------------------------------------------------------
  // Slope and phase at bin 0
  // --------------------------------------------------------------------------
  logic signed [27:0] slope_wide;
  logic signed [23:0] slope;
  logic signed [49:0] center_term;
  logic [1:0]         final_valid;
  logic [1:0][23:0]   final_slope;
  logic [1:0][29:0]   final_mean;

  assign slope_wide = 28'(slope_sum >>> 6);
  assign slope      = (slope_wide > 28'sd8388607) ? 24'sd8388607 : ((slope_wide < -28'sd8388608) ? -24'sd8388608 : slope_wide[23:0]);

  sjc_tracker_mul #(.A_WIDTH(24), .B_WIDTH(26), .B_SIGNED(0)) u_mul_center (
    .clk(clk), .a(slope), .b(center), .product(center_term));

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      final_valid <= 2'b00;
    end else begin
      final_valid <= {final_valid[0], sum_done};
    end
  end

  always_ff @(posedge clk) begin
    final_slope <= {final_slope[0], slope};
    final_mean  <= {final_mean[0], mean_sum};
  end

  logic [29:0] phase_sum;

  assign phase_sum = final_mean[1] - 30'(center_term >>> 10);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= final_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid[1]) begin
      fit_apply  <= sweep_correct & ~sweep_clear;
      fit_phase0 <= sweep_clear ? 24'd0 : phase_sum[29:6];
      fit_slope  <= sweep_clear ? 24'd0 : final_slope[1];
    end
  end

endmodule
