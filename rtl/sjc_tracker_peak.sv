// ============================================================================
// sjc_tracker_peak.sv : strongest window bin of the sweep
// ============================================================================
module sjc_tracker_peak (
  input  logic               clk,
  input  logic               srst_n,

  input  logic               restart,
  input  logic               aligned_valid,
  input  logic [4:0]         aligned_index,
  input  logic signed [21:0] aligned_re,
  input  logic signed [21:0] aligned_im,

  output logic [4:0]         peak_index,
  output logic [31:0]        peak_power
);

  // --------------------------------------------------------------------------
  // Squares in halves
  // --------------------------------------------------------------------------
  // With v = H 2^11 + L (H signed, L unsigned), v^2 = H^2 2^22 + H L 2^12 + L^2,
  // and the six products of both parts are summed in one stage.
  logic signed [10:0] high [2];
  logic        [10:0] low [2];
  logic signed [21:0] high_square [2];
  logic signed [22:0] middle [2];
  logic        [21:0] low_square [2];

  assign high[0] = aligned_re[21:11];
  assign high[1] = aligned_im[21:11];
  assign low[0]  = aligned_re[10:0];
  assign low[1]  = aligned_im[10:0];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      high_square[e] <= high[e] * high[e];
      middle[e]      <= high[e] * $signed({1'b0, low[e]});
      low_square[e]  <= low[e] * low[e];
    end
  end

  logic       square_valid;
  logic [4:0] square_index;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_index <= aligned_index;
  end

  logic        power_valid;
  logic [4:0]  power_index;
  logic [31:0] power;
  logic [44:0] power_sum;

  assign power_sum = (45'(high_square[0]) <<< 22) + (45'(middle[0]) <<< 12) + 45'(low_square[0])
                   + (45'(high_square[1]) <<< 22) + (45'(middle[1]) <<< 12) + 45'(low_square[1]);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    power_index <= square_index;
    power       <= power_sum[43:12];
  end

  // ties go to the lower bin, whatever the arrival order
  always_ff @(posedge clk) begin
    if (restart) begin
      peak_index <= 5'd0;
      peak_power <= 32'd0;
    end else if (power_valid && ((power > peak_power) || ((power == peak_power) && (power_index < peak_index)))) begin
      peak_index <= power_index;
      peak_power <= power;
    end
  end

endmodule
