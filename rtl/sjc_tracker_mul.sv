// ============================================================================
// sjc_tracker_mul.sv : two-stage signed multiplier of the tracker
// ============================================================================
module sjc_tracker_mul #(
  parameter int A_WIDTH    = 18,
  parameter int B_WIDTH    = 18,
  parameter bit B_SIGNED   = 1,
  parameter bit SUM_OUTPUT = 1,
  parameter int PARTS      = 2
) (
  input  logic                         clk,
  input  logic signed [A_WIDTH-1:0]    a,
  input  logic        [B_WIDTH-1:0]    b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PART_WIDTH = (B_WIDTH + PARTS - 1) / PARTS;
  localparam int LAST_WIDTH = B_WIDTH - (PARTS - 1) * PART_WIDTH;

  logic signed [PARTS-1:0][A_WIDTH+B_WIDTH:0] extended;
  logic signed [A_WIDTH+B_WIDTH:0]            sum;

  // slices of the second operand, one row group each
  for (genvar k = 0; k < PARTS; k++) begin : g_part
    localparam int WIDTH = (k == PARTS - 1) ? LAST_WIDTH : PART_WIDTH;

    logic signed [WIDTH:0]         slice;
    logic signed [A_WIDTH+WIDTH:0] part;

    if ((k == PARTS - 1) && B_SIGNED) begin : g_signed
      assign slice = $signed({b[B_WIDTH-1], b[k*PART_WIDTH +: WIDTH]});
    end else begin : g_unsigned
      assign slice = $signed({1'b0, b[k*PART_WIDTH +: WIDTH]});
    end

    always_ff @(posedge clk) begin
      part <= a * slice;
    end

    assign extended[k] = (A_WIDTH+B_WIDTH+1)'(part) <<< (k * PART_WIDTH);
  end

  always_comb begin
    sum = '0;
    for (int k = 0; k < PARTS; k++) begin
      sum = sum + extended[k];
    end
  end

  // Without the output register the sum is left to the consumer's adder.
  if (SUM_OUTPUT) begin : g_register
    always_ff @(posedge clk) begin
      product <= sum[A_WIDTH+B_WIDTH-1:0];
    end
  end else begin : g_open
    assign product = sum[A_WIDTH+B_WIDTH-1:0];
  end

endmodule
