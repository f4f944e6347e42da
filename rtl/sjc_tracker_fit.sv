// ============================================================================
// sjc_tracker_fit.sv : weighted phase fit on weighted-bin differences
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
  input  logic [30:0][4:0]   next_bin,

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
  // Difference j runs from bin j to bin next_bin[j], and is 0 where that is j
  // itself. Difference 30 waits for bin 31 in any case, so that the last pick
  // comes after every phase is known. One difference a cycle, the lowest
  // whose two phases are known, the phase arriving this cycle included.
  logic [SLOTS-1:0]      present;
  logic [SLOTS-2:0][4:0] partner;
  logic [SLOTS-2:0]      partner_arriving;
  logic [SLOTS-2:0]      partner_known;
  logic [SLOTS-2:0]      ready;
  logic [SLOTS-2:0]      lower;
  logic [SLOTS-2:0]      chosen;
  logic [SLOTS-2:0]      pick;
  logic                  pick_valid;
  logic                  pick_last;

  assign present = known | arriving;

  always_comb begin
    for (int j = 0; j < SLOTS - 1; j++) begin
      partner[j]          = (j == SLOTS - 2) ? 5'd31 : next_bin[j];
      partner_arriving[j] = phase_valid & (phase_index == partner[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      partner_known <= '0;
    end else if (restart) begin
      partner_known <= '0;
    end else begin
      partner_known <= partner_known | partner_arriving;
    end
  end

  always_comb begin
    lower = '0;
    for (int j = 0; j < SLOTS - 1; j++) begin
      ready[j] = present[j] & (partner_known[j] | partner_arriving[j]) & ~done[j];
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

  // --------------------------------------------------------------------------
  // Difference read
  // --------------------------------------------------------------------------
  // The higher bin of the pick is looked up and decoded in the cycle after
  // the pick, so that the phase read in the cycle after that is a one-hot
  // select like the others and no longer.
  logic [4:0]       pick_high;
  logic [SLOTS-2:0] low_select;
  logic [SLOTS-2:0] coefficient_select;
  logic [SLOTS-1:0] high_select;
  logic             select_valid;
  logic             select_last;

  always_comb begin
    pick_high = '0;
    for (int j = 0; j < SLOTS - 1; j++) begin
      pick_high = pick_high | (next_bin[j] & {5{pick[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      select_valid <= 1'b0;
      select_last  <= 1'b0;
    end else begin
      select_valid <= pick_valid;
      select_last  <= pick_valid & pick_last;
    end
  end

  // two copies of the pick, for the phase and the coefficient reads
  always_ff @(posedge clk) begin
    low_select         <= pick;
    coefficient_select <= pick;
    for (int i = 0; i < SLOTS; i++) begin
      high_select[i] <= pick_valid & (pick_high == i[4:0]);
    end
  end

  logic [17:0] low_phase;
  logic [17:0] high_phase;
  logic [46:0] coefficient;

  always_comb begin
    low_phase   = '0;
    high_phase  = '0;
    coefficient = '0;
    for (int j = 0; j < SLOTS - 1; j++) begin
      low_phase   = low_phase | (phase[j] & {18{low_select[j]}});
      coefficient = coefficient | ({mean_coeff[j], slope_coeff[j]} & {47{coefficient_select[j]}});
    end
    for (int i = 0; i < SLOTS; i++) begin
      high_phase = high_phase | (phase[i] & {18{high_select[i]}});
    end
  end

  logic               diff_valid;
  logic               diff_last;
  logic [1:0]         base_valid;
  logic [1:0][17:0]   base_angle;
  logic signed [17:0] diff;
  logic [23:0]        diff_mean_coeff;
  logic signed [17:0] phase_step;
  logic signed [23:0] slope_operand;
  logic [25:0]        slope_factor;
  logic               sum_done;
  logic signed [23:0] slope;

  assign phase_step = high_phase - low_phase;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      diff_valid <= 1'b0;
      diff_last  <= 1'b0;
      base_valid <= 2'b00;
    end else begin
      diff_valid <= select_valid;
      diff_last  <= select_last;
      base_valid <= {base_valid[0], phase_valid & (phase_index == base) & ~restart};
    end
  end

  always_ff @(posedge clk) begin
    base_angle       <= {base_angle[0], angle};
    diff             <= phase_step;
    diff_mean_coeff  <= coefficient[46:23];
  end

  // Once the last term is summed, the slope operands take the slope and the
  // centre. The choice is made here, ahead of the multiplier's own stage.
  always_ff @(posedge clk) begin
    slope_operand <= sum_done ? slope : 24'(phase_step);
    slope_factor  <= sum_done ? center : 26'(coefficient[22:0]);
  end

  // --------------------------------------------------------------------------
  // Weighted terms
  // --------------------------------------------------------------------------
  // Both multipliers sum three row groups, so that each stage stays short.
  logic signed [23:0] slope_held;
  logic signed [49:0] slope_product;
  logic signed [40:0] slope_term;
  logic signed [41:0] mean_term;

  assign slope_term = slope_product[40:0];

  sjc_tracker_mul #(.A_WIDTH(24), .B_WIDTH(26), .B_SIGNED(0), .PARTS(3)) u_mul_slope (
    .clk(clk), .a(slope_operand), .b(slope_factor), .product(slope_product));
  sjc_tracker_mul #(.A_WIDTH(18), .B_WIDTH(24), .B_SIGNED(1), .PARTS(3)) u_mul_mean (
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
