// ============================================================================
// sjc_sync.sv : two-stage synchronizer with asynchronous clear
// ============================================================================
module sjc_sync #(
  parameter int          WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             arst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1_reg;
  logic [WIDTH-1:0] sync_stage2_reg;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_stage1_reg <= RESET_VALUE;
      sync_stage2_reg <= RESET_VALUE;
    end else begin
      sync_stage1_reg <= d;
      sync_stage2_reg <= sync_stage1_reg;
    end
  end

  assign q = sync_stage2_reg;

endmodule
