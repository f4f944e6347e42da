// ============================================================================
// sjc_fft_first_stage.sv : sweep buffer read, radix-4 butterfly, first twiddle
// ============================================================================
module sjc_fft_first_stage #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   srst_n,
  input  logic                   read_valid,
  input  logic [9:0]             read_index,
  input  logic                   read_half,
  input  logic [3:0]             read_norm,
  input  logic [3:0][63:0]       swb_rdata,
  output logic                   lane_valid,
  output logic [9:0]             lane_index,
  output logic                   lane_mode,
  output logic [LANES-1:0][18:0] lane_re,
  output logic [LANES-1:0][18:0] lane_im
);

  // ==========================================================================
  // Read tags
  // ==========================================================================
  // Stage k holds the words or samples read k cycles ago.
  localparam int DEPTH = 11;

  logic [DEPTH:1]       tag_valid;
  logic [DEPTH:1][9:0]  tag_index;
  logic [DEPTH:1]       tag_half;
  logic [DEPTH:1][3:0]  tag_norm;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-1:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_index <= {tag_index[DEPTH-1:1], read_index};
    tag_half  <= {tag_half[DEPTH-1:1], read_half};
    tag_norm  <= {tag_norm[DEPTH-1:1], read_norm};
  end

  // ==========================================================================
  // Word pairing
  // ==========================================================================
  logic [127:0] read_q;
  logic [127:0] pair_inverted;
  logic [127:0] pair_word;
  logic [127:0] even_word;

  // The middle register holds the complement, so the kit's flops, which
  // have only an inverted output, chain without inverters.
  assign pair_word = ~pair_inverted;

  always_ff @(posedge clk) begin
    if (tag_half[1]) begin
      read_q <= {swb_rdata[3], swb_rdata[2]};
    end else begin
      read_q <= {swb_rdata[1], swb_rdata[0]};
    end
    pair_inverted <= ~read_q;
    if (!tag_index[3][0]) begin
      even_word <= pair_word;
    end
  end

  // samples n and n+1, each {a, b, c, d} = z[n], z[n+256], z[n+512], z[n+768]
  logic [3:0][31:0] samples;
  logic [3:0][31:0] next_samples;

  always_ff @(posedge clk) begin
    if (tag_index[3][0]) begin
      samples      <= {pair_word[95:64], even_word[95:64], pair_word[31:0], even_word[31:0]};
      next_samples <= {pair_word[127:96], even_word[127:96], pair_word[63:32], even_word[63:32]};
    end else begin
      samples <= next_samples;
    end
  end

  // ==========================================================================
  // Input normalization
  // ==========================================================================
  logic signed [15:0] shifted_re [4];
  logic signed [15:0] shifted_im [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      shifted_re[i] <= samples[i][15:0] << tag_norm[5];
      shifted_im[i] <= samples[i][31:16] << tag_norm[5];
    end
  end

  // ==========================================================================
  // Radix-4 butterfly
  // ==========================================================================
  logic signed [16:0] sum_ac_re;
  logic signed [16:0] sum_ac_im;
  logic signed [16:0] difference_ac_re;
  logic signed [16:0] difference_ac_im;
  logic signed [16:0] sum_bd_re;
  logic signed [16:0] sum_bd_im;
  logic signed [16:0] difference_bd_re;
  logic signed [16:0] difference_bd_im;

  always_ff @(posedge clk) begin
    sum_ac_re        <= 17'(shifted_re[0]) + 17'(shifted_re[2]);
    sum_ac_im        <= 17'(shifted_im[0]) + 17'(shifted_im[2]);
    difference_ac_re <= 17'(shifted_re[0]) - 17'(shifted_re[2]);
    difference_ac_im <= 17'(shifted_im[0]) - 17'(shifted_im[2]);
    sum_bd_re        <= 17'(shifted_re[1]) + 17'(shifted_re[3]);
    sum_bd_im        <= 17'(shifted_im[1]) + 17'(shifted_im[3]);
    difference_bd_re <= 17'(shifted_re[1]) - 17'(shifted_re[3]);
    difference_bd_im <= 17'(shifted_im[1]) - 17'(shifted_im[3]);
  end

  // ==========================================================================
  // Residue per lane and twiddle W1024^(n r)
  // ==========================================================================
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0]         residue;
    logic [1:0]         residue_re;
    logic [1:0]         residue_im;
    logic [9:0]         angle;
    logic signed [17:0] butterfly_re;
    logic signed [17:0] butterfly_im;
    logic [2:0][7:0][2:0] w;
    logic signed [18:0] product_re;
    logic signed [18:0] product_im;

    // residue of the samples one stage ahead of the butterfly
    if (LANES == 2) begin : g_pair
      assign residue = {tag_index[6][8], 1'(l)};
    end else begin : g_single
      assign residue = tag_index[6][9:8];
    end

    // Each part selects its operands by a residue flop of its own, because
    // one select for both parts drove some 70 multiplexer inputs.
    always_ff @(posedge clk) begin
      residue_re <= residue;
      residue_im <= residue;
    end

    always_ff @(posedge clk) begin
      case (residue_re)
        2'd0    : butterfly_re <= 18'(sum_ac_re) + 18'(sum_bd_re);
        2'd1    : butterfly_re <= 18'(difference_ac_re) + 18'(difference_bd_im);
        2'd2    : butterfly_re <= 18'(sum_ac_re) - 18'(sum_bd_re);
        default : butterfly_re <= 18'(difference_ac_re) - 18'(difference_bd_im);
      endcase
      case (residue_im)
        2'd0    : butterfly_im <= 18'(sum_ac_im) + 18'(sum_bd_im);
        2'd1    : butterfly_im <= 18'(difference_ac_im) - 18'(difference_bd_re);
        2'd2    : butterfly_im <= 18'(sum_ac_im) - 18'(sum_bd_im);
        default : butterfly_im <= 18'(difference_ac_im) + 18'(difference_bd_re);
      endcase
    end

    assign angle = 10'(tag_index[6][7:0]) * 10'(residue);

    // the twiddle meets the butterfly output one cycle into the multiply
    sjc_fft_twiddle u_twiddle (
      .clk          (clk),
      .angle        (angle),
      .w_re         (w[0]),
      .w_difference (w[1]),
      .w_sum        (w[2])
    );

    sjc_cmul #(
      .A_WIDTH   (18),
      .DIGITS    (8),
      .OUT_WIDTH (19),
      .SHIFT     (14)
    ) u_cmul (
      .clk          (clk),
      .a_re         (butterfly_re),
      .a_im         (butterfly_im),
      .b_re         (w[0]),
      .b_difference (w[1]),
      .b_sum        (w[2]),
      .p_re         (product_re),
      .p_im         (product_im)
    );

    assign lane_re[l] = product_re;
    assign lane_im[l] = product_im;
  end

  assign lane_valid = tag_valid[DEPTH];
  assign lane_index = tag_index[DEPTH];

  // butterfly control of span 128, from a flop of its own
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      lane_mode <= 1'b0;
    end else begin
      lane_mode <= tag_valid[DEPTH-1] && tag_index[DEPTH-1][7];
    end
  end

endmodule
