// ============================================================================
// sjc_fft_twiddle.sv : twiddle factor from a 1024-step angle
// ============================================================================
module sjc_fft_twiddle (
  input  logic               clk,
  input  logic [9:0]         angle,
  output logic signed [15:0] w_re,
  output logic signed [15:0] w_im
);

  // ==========================================================================
  // Octant fold and table
  // ==========================================================================
  logic [9:0]  angle_q;
  logic [2:0]  octant;
  logic [7:0]  entry;
  logic [14:0] cosine;
  logic [14:0] sine;

  always_ff @(posedge clk) begin
    angle_q <= angle;
  end

  assign octant = angle_q[9:7];
  assign entry  = octant[0] ? 8'd128 - {1'b0, angle_q[6:0]} : {1'b0, angle_q[6:0]};

  sjc_fft_twiddle_rom u_rom (
    .entry  (entry),
    .cosine (cosine),
    .sine   (sine)
  );

  logic signed [15:0] cosine_q;
  logic signed [15:0] sine_q;
  logic [2:0]         octant_q;

  always_ff @(posedge clk) begin
    cosine_q <= $signed({1'b0, cosine});
    sine_q   <= $signed({1'b0, sine});
    octant_q <= octant;
  end

  // ==========================================================================
  // Swap and sign, W = cos - j sin
  // ==========================================================================
  always_ff @(posedge clk) begin
    case (octant_q)
      3'd0 : begin
        w_re <= cosine_q;
        w_im <= -sine_q;
      end
      3'd1 : begin
        w_re <= sine_q;
        w_im <= -cosine_q;
      end
      3'd2 : begin
        w_re <= -sine_q;
        w_im <= -cosine_q;
      end
      3'd3 : begin
        w_re <= -cosine_q;
        w_im <= -sine_q;
      end
      3'd4 : begin
        w_re <= -cosine_q;
        w_im <= sine_q;
      end
      3'd5 : begin
        w_re <= -sine_q;
        w_im <= cosine_q;
      end
      3'd6 : begin
        w_re <= sine_q;
        w_im <= cosine_q;
      end
      default : begin
        w_re <= cosine_q;
        w_im <= sine_q;
      end
    endcase
  end

endmodule
