// ============================================================================
// sjc_reset.sv : reset synchronizer and distribution of one domain
// ============================================================================
module sjc_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic arst_n,
  output logic srst_n
);

  logic synchronized_n;
  logic distribution_reg;
  logic srst_n_reg;

  // Scan shift and capture hold the asynchronous clear inactive.
  assign arst_n = rst_n | test_mode;

  sjc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk    (clk),
    .arst_n (arst_n),
    .d      (1'b1),
    .q      (synchronized_n)
  );

  // distribution stages
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      distribution_reg <= 1'b0;
      srst_n_reg       <= 1'b0;
    end else begin
      distribution_reg <= synchronized_n;
      srst_n_reg       <= distribution_reg;
    end
  end

  assign srst_n = srst_n_reg;

endmodule
