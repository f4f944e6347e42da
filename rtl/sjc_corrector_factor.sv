// ============================================================================
// sjc_corrector_factor.sv : interpolated rotation factor of one lane
// ============================================================================
module sjc_corrector_factor (
  input  logic        pipe_clock,
  input  logic [13:0] offset,
  input  logic [31:0] sin_mem_rdata,
  output logic [18:0] cosine_value,
  output logic [18:0] sine_value,
  output logic [19:0] factor_sum
);

  // ==========================================================================
  // Offset in radians
  // ==========================================================================
  // 25736 is 8 pi 2^10, so g / 2^23 is four times the offset in radians.
  localparam logic signed [15:0] OFFSET_GAIN = 16'sd25736;

  logic signed [13:0] centred;
  logic signed [29:0] offset_product;
  logic signed [17:0] radians;
  logic signed [17:0] radians_table;

  assign centred        = {~offset[13], offset[12:0]};
  assign offset_product = centred * OFFSET_GAIN;

  always_ff @(posedge pipe_clock) begin
    radians <= offset_product[28:11];
  end

  // ==========================================================================
  // Table entry
  // ==========================================================================
  logic [31:0] table_data;

  always_ff @(posedge pipe_clock) begin
    table_data    <= sin_mem_rdata;
    radians_table <= radians;
  end

  // ==========================================================================
  // Interpolation products
  // ==========================================================================
  // Each low product is the only term below bit 8 of its sum, so its eight
  // low bits never reach the rounded result and are not kept.
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  sine_low;
  logic signed [26:0] sine_low_full;
  logic signed [26:0] cosine_low_full;
  logic signed [25:0] sine_high_product;
  logic signed [18:0] sine_low_product;
  logic signed [25:0] cosine_high_product;
  logic signed [18:0] cosine_low_product;
  logic signed [18:0] cosine_base;
  logic signed [18:0] sine_base;

  assign cosine          = table_data[15:0];
  assign sine            = table_data[31:16];
  assign cosine_high     = cosine[15:8];
  assign cosine_low      = {1'b0, cosine[7:0]};
  assign sine_high       = sine[15:8];
  assign sine_low        = {1'b0, sine[7:0]};
  assign sine_low_full   = radians_table * sine_low;
  assign cosine_low_full = radians_table * cosine_low;

  // The C / 2^13 term brings the 32767 scale of the table to 2^17.
  always_ff @(posedge pipe_clock) begin
    sine_high_product   <= radians_table * sine_high;
    sine_low_product    <= sine_low_full[26:8];
    cosine_high_product <= radians_table * cosine_high;
    cosine_low_product  <= cosine_low_full[26:8];
    cosine_base         <= (19'(cosine) <<< 2) + 19'(cosine >>> 13);
    sine_base           <= (19'(sine) <<< 2) + 19'(sine >>> 13);
  end

  // ==========================================================================
  // Interpolation sums
  // ==========================================================================
  localparam logic signed [26:0] HALF = 27'sd16384;

  logic signed [26:0] sine_term_sum;
  logic signed [26:0] cosine_term_sum;
  logic signed [11:0] sine_term;
  logic signed [11:0] cosine_term;
  logic signed [18:0] cosine_sum_base;
  logic signed [18:0] sine_sum_base;
  logic signed [19:0] base_sum;

  assign sine_term_sum   = 27'(sine_high_product) + 27'(sine_low_product) + HALF;
  assign cosine_term_sum = 27'(cosine_high_product) + 27'(cosine_low_product) + HALF;

  always_ff @(posedge pipe_clock) begin
    sine_term       <= sine_term_sum[26:15];
    cosine_term     <= cosine_term_sum[26:15];
    cosine_sum_base <= cosine_base;
    sine_sum_base   <= sine_base;
    base_sum        <= 20'(cosine_base) + 20'(sine_base);
  end

  // ==========================================================================
  // Cosine, sine and their sum
  // ==========================================================================
  // The sum is 20 bits wide, because a loaded table may hold any values.
  always_ff @(posedge pipe_clock) begin
    cosine_value <= cosine_sum_base - 19'(sine_term);
    sine_value   <= sine_sum_base + 19'(cosine_term);
    factor_sum   <= base_sum - 20'(sine_term) + 20'(cosine_term);
  end

endmodule
