// ============================================================================
// sjc_fft_index.sv : sample index of a sweep at one pipeline point
// ============================================================================
module sjc_fft_index #(
  parameter int COPIES     = 1,
  parameter int START      = 1,
  parameter int LAST       = 511,
  parameter int MODE_BIT   = 0,
  parameter int ROTATE_BIT = 0
) (
  input  logic              clk,
  input  logic              srst_n,
  input  logic [8:0]        age,
  output logic              valid,
  output logic [9:0]        index,
  output logic [COPIES-1:0] mode,
  output logic [COPIES-1:0] rotate
);

  logic       valid_next;
  logic [9:0] index_next;

  always_comb begin
    valid_next = valid;
    index_next = index;
    if (age == 9'(START - 1)) begin
      valid_next = 1'b1;
      index_next = '0;
    end else if (valid) begin
      valid_next = index != 10'(LAST);
      index_next = index + 10'd1;
    end
  end

  // Butterfly controls come straight from flops, one copy for each lane,
  // because each drives every operand mux of its stage.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid  <= 1'b0;
      index  <= '0;
      mode   <= '0;
      rotate <= '0;
    end else begin
      valid  <= valid_next;
      index  <= index_next;
      mode   <= {COPIES{valid_next && index_next[MODE_BIT]}};
      rotate <= {COPIES{index_next[ROTATE_BIT]}};
    end
  end

endmodule
