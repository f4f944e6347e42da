// ============================================================================
// sjc_tracker_reciprocal.sv : sequential normalized reciprocal
// ============================================================================
module sjc_tracker_reciprocal (
  input  logic              clk,
  input  logic              srst_n,

  input  logic              start,
  input  logic [39:0]       value,

  output logic              done,
  output logic signed [6:0] shift,
  output logic [24:0]       result
);

  // --------------------------------------------------------------------------
  // Normalization to 24 bits
  // --------------------------------------------------------------------------
  logic [5:0]  length;
  logic [23:0] normal;

  always_comb begin
    length = 6'd0;
    for (int b = 0; b < 40; b++) begin
      if (value[b]) begin
        length = 6'(b + 1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Restoring division of 2^47 by the normalized value
  // --------------------------------------------------------------------------
  logic        busy;
  logic [4:0]  count;
  logic [24:0] remainder;
  logic [24:0] doubled;

  assign doubled = {remainder[23:0], 1'b0};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy & (count == 5'd0);
      if (start) begin
        busy <= 1'b1;
      end else if (count == 5'd0) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shift     <= 7'(length) - 7'sd24;
      normal    <= (length > 6'd24) ? 24'(value >> (length - 6'd24)) : 24'(value << (6'd24 - length));
      remainder <= 25'h400000;
      result    <= 25'd0;
      count     <= 5'd24;
    end else if (busy) begin
      count <= count - 5'd1;
      if (normal == 24'd0) begin
        remainder <= 25'd0;
        result    <= 25'd0;
      end else if (doubled >= {1'b0, normal}) begin
        remainder <= doubled - {1'b0, normal};
        result    <= {result[23:0], 1'b1};
      end else begin
        remainder <= doubled;
        result    <= {result[23:0], 1'b0};
      end
    end
  end

endmodule
