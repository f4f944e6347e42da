// ============================================================================
// sjc_fft_lane.sv : 256-point radix-2^2 delay feedback lane
// ============================================================================
module sjc_fft_lane (
  input  logic                      clk,
  input  logic                      srst_n,
  input  logic                      run,
  input  logic                      in_mode,
  input  logic signed [18:0]        in_re,
  input  logic signed [18:0]        in_im,
  input  logic                      mode_64,
  input  logic                      rotate_64,
  input  logic                      detect_first,
  input  logic                      detect_last,
  input  logic                      shift_load,
  input  logic [1:0]                shift_slot,
  input  logic                      mode_32,
  input  logic                      mode_16,
  input  logic                      rotate_16,
  input  logic                      mode_8,
  input  logic                      mode_4,
  input  logic                      rotate_4,
  input  logic                      mode_2,
  input  logic                      mode_1,
  input  logic                      rotate_1,
  input  logic                      round_load,
  input  logic [1:0]                round_slot,
  input  logic [2:0][7:0][2:0]      w256,
  input  logic [2:0][7:0][2:0]      w64,
  input  logic [2:0][7:0][2:0]      w16,
  output logic                      d128_ren,
  output logic                      d128_wen,
  output logic [6:0]                d128_raddr,
  output logic [6:0]                d128_waddr,
  output logic [63:0]               d128_wdata,
  input  logic [63:0]               d128_rdata,
  output logic                      d64_ren,
  output logic                      d64_wen,
  output logic [5:0]                d64_raddr,
  output logic [5:0]                d64_waddr,
  output logic [63:0]               d64_wdata,
  input  logic [63:0]               d64_rdata,
  output logic                      dsb_ren,
  output logic                      dsb_wen,
  output logic [5:0]                dsb_raddr,
  output logic [5:0]                dsb_waddr,
  output logic [63:0]               dsb_wdata,
  input  logic [63:0]               dsb_rdata,
  output logic signed [15:0]        out_re,
  output logic signed [15:0]        out_im,
  output logic signed [4:0]         out_shift
);

  // ==========================================================================
  // Spans 128 and 64
  // ==========================================================================
  logic signed [19:0] span128_re;
  logic signed [19:0] span128_im;
  logic signed [20:0] span64_re;
  logic signed [20:0] span64_im;

  sjc_fft_macro_stage #(
    .WIDTH      (19),
    .ADDR_WIDTH (7)
  ) u_span_128 (
    .clk    (clk),
    .srst_n (srst_n),
    .run    (run),
    .mode   (in_mode),
    .rotate (1'b0),
    .in_re  (in_re),
    .in_im  (in_im),
    .out_re (span128_re),
    .out_im (span128_im),
    .ren    (d128_ren),
    .wen    (d128_wen),
    .raddr  (d128_raddr),
    .waddr  (d128_waddr),
    .wdata  (d128_wdata),
    .rdata  (d128_rdata)
  );

  sjc_fft_macro_stage #(
    .WIDTH      (20),
    .ADDR_WIDTH (6)
  ) u_span_64 (
    .clk    (clk),
    .srst_n (srst_n),
    .run    (run),
    .mode   (mode_64),
    .rotate (rotate_64),
    .in_re  (span128_re),
    .in_im  (span128_im),
    .out_re (span64_re),
    .out_im (span64_im),
    .ren    (d64_ren),
    .wen    (d64_wen),
    .raddr  (d64_raddr),
    .waddr  (d64_waddr),
    .wdata  (d64_wdata),
    .rdata  (d64_rdata)
  );

  // ==========================================================================
  // Twiddle W256^(n t)
  // ==========================================================================
  logic signed [20:0] turned256_re;
  logic signed [20:0] turned256_im;

  sjc_cmul #(
    .A_WIDTH   (21),
    .DIGITS    (8),
    .OUT_WIDTH (21),
    .SHIFT     (14)
  ) u_cmul_256 (
    .clk          (clk),
    .a_re         (span64_re),
    .a_im         (span64_im),
    .b_re         (w256[0]),
    .b_difference (w256[1]),
    .b_sum        (w256[2]),
    .p_re         (turned256_re),
    .p_im         (turned256_im)
  );

  // ==========================================================================
  // Sub-block exponent
  // ==========================================================================
  logic signed [16:0] normal_re;
  logic signed [16:0] normal_im;
  logic signed [4:0]  block_shift;

  sjc_fft_normalize u_normalize (
    .clk         (clk),
    .srst_n      (srst_n),
    .run         (run),
    .block_first (detect_first),
    .block_last  (detect_last),
    .in_re       (turned256_re),
    .in_im       (turned256_im),
    .out_re      (normal_re),
    .out_im      (normal_im),
    .block_shift (block_shift),
    .ren         (dsb_ren),
    .wen         (dsb_wen),
    .raddr       (dsb_raddr),
    .waddr       (dsb_waddr),
    .wdata       (dsb_wdata),
    .rdata       (dsb_rdata)
  );

  // The shift of a sub-block is needed again when it leaves the lane, by
  // which time the next sub-block has its own.
  logic signed [4:0] shift_table [4];

  always_ff @(posedge clk) begin
    if (shift_load) begin
      shift_table[shift_slot] <= block_shift;
    end
  end

  // ==========================================================================
  // Spans 32 and 16, twiddle W64^(n t)
  // ==========================================================================
  logic signed [17:0] span32_re;
  logic signed [17:0] span32_im;
  logic signed [18:0] span16_re;
  logic signed [18:0] span16_im;
  logic signed [18:0] turned64_re;
  logic signed [18:0] turned64_im;

  sjc_fft_stage #(.WIDTH(17), .DELAY(32)) u_span_32 (
    .clk    (clk),
    .mode   (mode_32),
    .rotate (1'b0),
    .in_re  (normal_re),
    .in_im  (normal_im),
    .out_re (span32_re),
    .out_im (span32_im)
  );

  sjc_fft_stage #(.WIDTH(18), .DELAY(16)) u_span_16 (
    .clk    (clk),
    .mode   (mode_16),
    .rotate (rotate_16),
    .in_re  (span32_re),
    .in_im  (span32_im),
    .out_re (span16_re),
    .out_im (span16_im)
  );

  sjc_cmul #(
    .A_WIDTH   (19),
    .DIGITS    (8),
    .OUT_WIDTH (19),
    .SHIFT     (14)
  ) u_cmul_64 (
    .clk          (clk),
    .a_re         (span16_re),
    .a_im         (span16_im),
    .b_re         (w64[0]),
    .b_difference (w64[1]),
    .b_sum        (w64[2]),
    .p_re         (turned64_re),
    .p_im         (turned64_im)
  );

  // ==========================================================================
  // Spans 8 and 4, twiddle W16^(n t)
  // ==========================================================================
  logic signed [19:0] span8_re;
  logic signed [19:0] span8_im;
  logic signed [20:0] span4_re;
  logic signed [20:0] span4_im;
  logic signed [20:0] turned16_re;
  logic signed [20:0] turned16_im;

  sjc_fft_stage #(.WIDTH(19), .DELAY(8)) u_span_8 (
    .clk    (clk),
    .mode   (mode_8),
    .rotate (1'b0),
    .in_re  (turned64_re),
    .in_im  (turned64_im),
    .out_re (span8_re),
    .out_im (span8_im)
  );

  sjc_fft_stage #(.WIDTH(20), .DELAY(4)) u_span_4 (
    .clk    (clk),
    .mode   (mode_4),
    .rotate (rotate_4),
    .in_re  (span8_re),
    .in_im  (span8_im),
    .out_re (span4_re),
    .out_im (span4_im)
  );

  sjc_cmul #(
    .A_WIDTH   (21),
    .DIGITS    (8),
    .OUT_WIDTH (21),
    .SHIFT     (14)
  ) u_cmul_16 (
    .clk          (clk),
    .a_re         (span4_re),
    .a_im         (span4_im),
    .b_re         (w16[0]),
    .b_difference (w16[1]),
    .b_sum        (w16[2]),
    .p_re         (turned16_re),
    .p_im         (turned16_im)
  );

  // ==========================================================================
  // Spans 2 and 1
  // ==========================================================================
  logic signed [21:0] span2_re;
  logic signed [21:0] span2_im;
  logic signed [22:0] span1_re;
  logic signed [22:0] span1_im;

  sjc_fft_stage #(.WIDTH(21), .DELAY(2)) u_span_2 (
    .clk    (clk),
    .mode   (mode_2),
    .rotate (1'b0),
    .in_re  (turned16_re),
    .in_im  (turned16_im),
    .out_re (span2_re),
    .out_im (span2_im)
  );

  sjc_fft_stage #(.WIDTH(22), .DELAY(1)) u_span_1 (
    .clk    (clk),
    .mode   (mode_1),
    .rotate (rotate_1),
    .in_re  (span2_re),
    .in_im  (span2_im),
    .out_re (span1_re),
    .out_im (span1_im)
  );

  // ==========================================================================
  // Output rounding
  // ==========================================================================
  always_ff @(posedge clk) begin
    out_re <= 16'((span1_re + 23'sd64) >>> 7);
    out_im <= 16'((span1_im + 23'sd64) >>> 7);
    if (round_load) begin
      out_shift <= shift_table[round_slot];
    end
  end

endmodule
