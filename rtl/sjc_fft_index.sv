// ============================================================================
// sjc_fft_index.sv : sample index of a sweep at one pipeline point
// ============================================================================
module sjc_fft_index #(
  parameter int START = 1,
  parameter int LAST  = 511
) (
  input  logic       clk,
  input  logic       srst_n,
  input  logic [8:0] age,
  output logic       valid,
  output logic [9:0] index
);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid <= 1'b0;
      index <= '0;
    end else if (age == 9'(START - 1)) begin
      valid <= 1'b1;
      index <= '0;
    end else if (valid) begin
      valid <= index != 10'(LAST);
      index <= index + 10'd1;
    end
  end

endmodule
