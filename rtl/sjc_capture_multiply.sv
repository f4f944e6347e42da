// ============================================================================
// sjc_capture_multiply.sv : rounded window multiply, two stages
// ============================================================================
module sjc_capture_multiply (
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic        [15:0] coefficient,
  output logic signed [15:0] product
);

  // ==========================================================================
  // Partial products
  // ==========================================================================
  logic signed [23:0] high_product;
  logic signed [23:0] low_product;
  logic signed [23:0] high_reg;
  logic signed [15:0] low_reg;

  assign high_product = sample * $signed({1'b0, coefficient[15:8]});
  assign low_product  = sample * $signed({1'b0, coefficient[7:0]});

  // The low product's bits 7:0 can never carry into bit 16, so only its upper
  // 16 bits are kept.
  always_ff @(posedge clk) begin
    high_reg <= high_product;
    low_reg  <= low_product[23:8];
  end

  // ==========================================================================
  // Sum and rounding
  // ==========================================================================
  logic signed [24:0] sum;

  assign sum = {high_reg[23], high_reg} + {{9{low_reg[15]}}, low_reg} + 25'd128;

  always_ff @(posedge clk) begin
    product <= sum[23:8];
  end

endmodule
