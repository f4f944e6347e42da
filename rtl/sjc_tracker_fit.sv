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
  input  logic [4:0]         phase_index,
  input  logic [23:0]        phase_angle,

  output logic               fit_valid,
  output logic               fit_apply,
  output logic [23:0]        fit_phase0,
  output logic [23:0]        fit_slope
);

  localparam int SLOTS = 32;

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][17:0] phase;
  logic [SLOTS-1:0]       known;
  logic [SLOTS-2:0]       done;
  logic [17:0]            angle;
  logic [SLOTS-1:0]       arriving;

  assign angle = phase_angle[23:6];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      arriving[i] = phase_valid & (phase_index == i[4:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      known <= '0;
    end else if (restart) begin
      known <= '0;
    end else begin
      known <= known | arriving;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (arriving[i]) begin
        phase[i] <= angle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Difference pick
  // --------------------------------------------------------------------------
  // One difference a cycle, the lowest whose two phases are known, the phase
  // arriving this cycle included. The pick is registered and its phases and
  // coefficients are read from the stores in the next cycle.
  logic [SLOTS-1:0] present;
  logic [SLOTS-2:0] ready;
  logic [SLOTS-2:0] lower;
  logic [SLOTS-2:0] chosen;
  logic [SLOTS-2:0] pick;
  logic             pick_valid;
  logic             pick_last;

  assign present = known | arriving;

  always_comb begin
    lower = '0;
    for (int j = 0; j < SLOTS - 1; j++) begin
      ready[j] = present[j] & present[j+1] & ~done[j];
    end
    for (int j = 1; j < SLOTS - 1; j++) begin
      lower[j] = lower[j-1] | ready[j-1];
    end
    chosen = ready & ~lower;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      done       <= '0;
      pick_valid <= 1'b0;
      pick_last  <= 1'b0;
    end else if (restart) begin
      done       <= '0;
      pick_valid <= 1'b0;
      pick_last  <= 1'b0;
    end else begin
      done       <= done | chosen;
      pick_valid <= |ready;
      pick_last  <= (|ready) & (&(done | chosen));
    end
  end

  always_ff @(posedge clk) begin
    pick <= chosen;
  end

  logic [17:0] low_phase;
  logic [17:0] high_phase;
  logic [46:0] coefficient;

  always_comb begin
    low_phase   = '0;
    high_phase  = '0;
    coefficient = '0;
    for (int j = 0; j < SLOTS - 1; j++) begin
      low_phase   = low_phase | (phase[j] & {18{pick[j]}});
      high_phase  = high_phase | (phase[j+1] & {18{pick[j]}});
      coefficient = coefficient | ({mean_coeff[j], slope_coeff[j]} & {47{pick[j]}});
    end
  end

  logic               diff_valid;
  logic               diff_last;
  logic [1:0]         base_valid;
  logic [1:0][17:0]   base_angle;
  logic signed [17:0] diff;
  logic [22:0]        diff_slope_coeff;
  logic [23:0]        diff_mean_coeff;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      diff_valid <= 1'b0;
      diff_last  <= 1'b0;
      base_valid <= 2'b00;
    end else begin
      diff_valid <= pick_valid;
      diff_last  <= pick_valid & pick_last;
      base_valid <= {base_valid[0], phase_valid & (phase_index == base) & ~restart};
    end
  end

  always_ff @(posedge clk) begin
    base_angle       <= {base_angle[0], angle};
    diff             <= high_phase - low_phase;
    diff_slope_coeff <= coefficient[22:0];
    diff_mean_coeff  <= coefficient[46:23];
  end

  // --------------------------------------------------------------------------
  // Weighted terms
  // --------------------------------------------------------------------------
  // The slope multiplier also forms the slope times the centre, once the last
  // term is summed.
  logic               center_step;
  logic signed [23:0] slope_held;
  logic signed [23:0] slope_operand;
  logic [25:0]        slope_factor;
  logic signed [49:0] slope_product;
  logic signed [40:0] slope_term;
  logic signed [41:0] mean_term;

  assign slope_operand = center_step ? slope_held : 24'(diff);
  assign slope_factor  = center_step ? center : 26'(diff_slope_coeff);
  assign slope_term    = slope_product[40:0];

  sjc_tracker_mul #(.A_WIDTH(24), .B_WIDTH(26), .B_SIGNED(0)) u_mul_slope (
    .clk(clk), .a(slope_operand), .b(slope_factor), .product(slope_product));
  sjc_tracker_mul #(.A_WIDTH(18), .B_WIDTH(24), .B_SIGNED(1)) u_mul_mean (
    .clk(clk), .a(diff), .b(diff_mean_coeff), .product(mean_term));

  logic [1:0]         term_valid;
  logic [1:0]         term_last;
  logic [1:0]         term_base;
  logic [1:0][17:0]   term_base_angle;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      term_valid <= 2'b00;
      term_last  <= 2'b00;
      term_base  <= 2'b00;
    end else begin
      term_valid <= {term_valid[0], diff_valid};
      term_last  <= {term_last[0], diff_last};
      term_base  <= {term_base[0], base_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    term_base_angle <= {term_base_angle[0], base_angle[1]};
  end

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------
  logic signed [33:0] slope_sum;
  logic [29:0]        mean_sum;
  logic signed [33:0] slope_add;
  logic [29:0]        mean_add;
  logic [29:0]        mean_base;
  logic               sum_done;

  assign slope_add = term_valid[1] ? 34'(slope_term >>> 10) : 34'sd0;
  assign mean_add  = term_valid[1] ? 30'(mean_term >>> 10) : 30'd0;
  assign mean_base = term_base[1] ? {term_base_angle[1], 12'd0} : 30'd0;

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
      slope_sum <= slope_sum + slope_add;
      mean_sum  <= mean_sum + mean_add + mean_base;
    end
  end

  // --------------------------------------------------------------------------
  // Slope and phase at bin 0
  // --------------------------------------------------------------------------
  // The sums hold still until the next sweep restarts them.
  logic signed [27:0] slope_wide;
  logic signed [23:0] slope;
  logic [2:0]         final_valid;
  logic [29:0]        phase_sum;

  assign slope_wide = 28'(slope_sum >>> 6);
  assign slope      = (slope_wide > 28'sd8388607) ? 24'sd8388607 : ((slope_wide < -28'sd8388608) ? -24'sd8388608 : slope_wide[23:0]);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      final_valid <= 3'b000;
    end else begin
      final_valid <= {final_valid[1:0], sum_done};
    end
  end

  assign center_step = final_valid[0];

  always_ff @(posedge clk) begin
    if (sum_done) begin
      slope_held <= slope;
    end
  end

  assign phase_sum = mean_sum - 30'(slope_product >>> 10);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= final_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid[2]) begin
      fit_apply  <= sweep_correct & ~sweep_clear;
      fit_phase0 <= sweep_clear ? 24'd0 : phase_sum[29:6];
      fit_slope  <= sweep_clear ? 24'd0 : slope_held;
    end
  end

endmodule
