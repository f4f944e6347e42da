// ============================================================================
// sjc_tracker_mul.sv : two-stage signed multiplier of the tracker
// ============================================================================
module sjc_tracker_mul #(
  parameter int A_WIDTH    = 18,
  parameter int B_WIDTH    = 18,
  parameter bit B_SIGNED   = 1,
  parameter bit SUM_OUTPUT = 1
) (
  input  logic                         clk,
  input  logic signed [A_WIDTH-1:0]    a,
  input  logic        [B_WIDTH-1:0]    b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH  = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [LOW_WIDTH:0]              b_low;
  logic signed [HIGH_WIDTH:0]             b_high;
  logic signed [A_WIDTH+LOW_WIDTH:0]      part_low;
  logic signed [A_WIDTH+HIGH_WIDTH:0]     part_high;
  logic signed [A_WIDTH+B_WIDTH:0]        high_extended;
  logic signed [A_WIDTH+B_WIDTH:0]        low_extended;
  logic signed [A_WIDTH+B_WIDTH:0]        sum;

  // split the second operand so that each stage sums half the rows
  assign b_low  = $signed({1'b0, b[LOW_WIDTH-1:0]});
  assign b_high = B_SIGNED ? $signed({b[B_WIDTH-1], b[B_WIDTH-1:LOW_WIDTH]})
                           : $signed({1'b0, b[B_WIDTH-1:LOW_WIDTH]});

  always_ff @(posedge clk) begin
    part_low  <= a * b_low;
    part_high <= a * b_high;
  end

  assign high_extended = part_high;
  assign low_extended  = part_low;
  assign sum           = (high_extended <<< LOW_WIDTH) + low_extended;

  // Without the output register the sum is left to the consumer's adder.
  if (SUM_OUTPUT) begin : g_register
    always_ff @(posedge clk) begin
      product <= sum[A_WIDTH+B_WIDTH-1:0];
    end
  end else begin : g_open
    assign product = sum[A_WIDTH+B_WIDTH-1:0];
  end

endmodule
