// ============================================================================
// sjc_corrector_factor.sv : interpolated rotation factor of one lane
// ============================================================================
module sjc_corrector_factor (
  input  logic        clk,
  input  logic [1:0]  quadrant,
  input  logic [13:0] offset,
  input  logic [31:0] sin_mem_rdata,
  output logic [31:0] table_data,
  output logic [18:0] factor_re,
  output logic [18:0] factor_im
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
  logic [1:0]         quadrant_offset;
  logic [1:0]         quadrant_table;

  assign centred        = {~offset[13], offset[12:0]};
  assign offset_product = centred * OFFSET_GAIN;

  always_ff @(posedge clk) begin
    radians         <= offset_product[28:11];
    quadrant_offset <= quadrant;
  end

  // ==========================================================================
  // Table entry
  // ==========================================================================
  always_ff @(posedge clk) begin
    table_data     <= sin_mem_rdata;
    radians_table  <= radians;
    quadrant_table <= quadrant_offset;
  end

  // ==========================================================================
  // Interpolation products
  // ==========================================================================
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  sine_low;
  logic signed [25:0] sine_high_product;
  logic signed [26:0] sine_low_product;
  logic signed [25:0] cosine_high_product;
  logic signed [26:0] cosine_low_product;
  logic signed [18:0] cosine_base;
  logic signed [18:0] sine_base;
  logic [1:0]         quadrant_product;

  assign cosine      = table_data[15:0];
  assign sine        = table_data[31:16];
  assign cosine_high = cosine[15:8];
  assign cosine_low  = {1'b0, cosine[7:0]};
  assign sine_high   = sine[15:8];
  assign sine_low    = {1'b0, sine[7:0]};

  // The C / 2^13 term brings the 32767 scale of the table to 2^17.
  always_ff @(posedge clk) begin
    sine_high_product   <= radians_table * sine_high;
    sine_low_product    <= radians_table * sine_low;
    cosine_high_product <= radians_table * cosine_high;
    cosine_low_product  <= radians_table * cosine_low;
    cosine_base         <= (19'(cosine) <<< 2) + 19'(cosine >>> 13);
    sine_base           <= (19'(sine) <<< 2) + 19'(sine >>> 13);
    quadrant_product    <= quadrant_table;
  end

  // ==========================================================================
  // Interpolation sums
  // ==========================================================================
  localparam logic signed [34:0] HALF = 35'sd4194304;

  logic signed [34:0] sine_term_sum;
  logic signed [34:0] cosine_term_sum;
  logic signed [11:0] sine_term;
  logic signed [11:0] cosine_term;
  logic signed [18:0] cosine_sum_base;
  logic signed [18:0] sine_sum_base;
  logic [1:0]         quadrant_sum;

  assign sine_term_sum   = (35'(sine_high_product) <<< 8) + 35'(sine_low_product) + HALF;
  assign cosine_term_sum = (35'(cosine_high_product) <<< 8) + 35'(cosine_low_product) + HALF;

  always_ff @(posedge clk) begin
    sine_term       <= sine_term_sum[34:23];
    cosine_term     <= cosine_term_sum[34:23];
    cosine_sum_base <= cosine_base;
    sine_sum_base   <= sine_base;
    quadrant_sum    <= quadrant_product;
  end

  // ==========================================================================
  // Cosine and sine
  // ==========================================================================
  logic signed [18:0] cosine_value;
  logic signed [18:0] sine_value;
  logic [1:0]         quadrant_value;

  always_ff @(posedge clk) begin
    cosine_value   <= cosine_sum_base - 19'(sine_term);
    sine_value     <= sine_sum_base + 19'(cosine_term);
    quadrant_value <= quadrant_sum;
  end

  // ==========================================================================
  // Quadrant
  // ==========================================================================
  always_ff @(posedge clk) begin
    case (quadrant_value)
      2'd0: begin
        factor_re <= cosine_value;
        factor_im <= sine_value;
      end
      2'd1: begin
        factor_re <= -sine_value;
        factor_im <= cosine_value;
      end
      2'd2: begin
        factor_re <= -cosine_value;
        factor_im <= -sine_value;
      end
      default: begin
        factor_re <= sine_value;
        factor_im <= -cosine_value;
      end
    endcase
  end

endmodule
