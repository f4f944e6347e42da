// ============================================================================
// sjc_fft_lane.sv : 256-point radix-2^2 delay feedback lane
// ============================================================================
module sjc_fft_lane #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               srst_n,
  input  logic               run,
  input  logic               in_valid,
  input  logic [9:0]         in_index,
  input  logic               in_mode,
  input  logic signed [18:0] in_re,
  input  logic signed [18:0] in_im,
  output logic               d128_ren,
  output logic               d128_wen,
  output logic [6:0]         d128_raddr,
  output logic [6:0]         d128_waddr,
  output logic [63:0]        d128_wdata,
  input  logic [63:0]        d128_rdata,
  output logic               d64_ren,
  output logic               d64_wen,
  output logic [5:0]         d64_raddr,
  output logic [5:0]         d64_waddr,
  output logic [63:0]        d64_wdata,
  input  logic [63:0]        d64_rdata,
  output logic               dsb_ren,
  output logic               dsb_wen,
  output logic [5:0]         dsb_raddr,
  output logic [5:0]         dsb_waddr,
  output logic [63:0]        dsb_wdata,
  input  logic [63:0]        dsb_rdata,
  output logic               out_valid,
  output logic [9:0]         out_index,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic signed [4:0]  out_shift
);

  localparam int LAST = 1024 / LANES - 1;

  // ==========================================================================
  // Sweep age and stage indices
  // ==========================================================================
  // Each stage counts the samples of the sweep passing its input, starting a
  // fixed number of cycles after the first sample enters the lane.
  logic       first;
  logic [8:0] age_count;
  logic [8:0] age;

  assign first = in_valid && in_index == 10'd0;
  assign age   = first ? 9'd0 : age_count;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      age_count <= '1;
    end else if (first) begin
      age_count <= 9'd1;
    end else if (age_count != '1) begin
      age_count <= age_count + 9'd1;
    end
  end

  localparam int START_64      = 129;
  localparam int START_W256    = 191;
  localparam int START_DETECT  = 197;
  localparam int START_SHIFT   = 262;
  localparam int START_32      = 264;
  localparam int START_16      = 297;
  localparam int START_W64     = 311;
  localparam int START_8       = 317;
  localparam int START_4       = 326;
  localparam int START_W16     = 328;
  localparam int START_2       = 334;
  localparam int START_1       = 337;
  localparam int START_ROUND   = 339;
  localparam int START_OUT     = 340;

  logic       valid_64;
  logic [9:0] index_64;
  logic       mode_64;
  logic       rotate_64;
  logic       valid_w256;
  logic [9:0] index_w256;
  logic       valid_detect;
  logic [9:0] index_detect;
  logic       valid_shift;
  logic [9:0] index_shift;
  logic       valid_32;
  logic [9:0] index_32;
  logic       mode_32;
  logic       valid_16;
  logic [9:0] index_16;
  logic       mode_16;
  logic       rotate_16;
  logic       valid_w64;
  logic [9:0] index_w64;
  logic       valid_8;
  logic [9:0] index_8;
  logic       mode_8;
  logic       valid_4;
  logic [9:0] index_4;
  logic       mode_4;
  logic       rotate_4;
  logic       valid_w16;
  logic [9:0] index_w16;
  logic       valid_2;
  logic [9:0] index_2;
  logic       mode_2;
  logic       valid_1;
  logic [9:0] index_1;
  logic       mode_1;
  logic       rotate_1;
  logic       valid_round;
  logic [9:0] index_round;

  sjc_fft_index #(.START(START_64), .LAST(LAST), .MODE_BIT(6), .ROTATE_BIT(7)) u_index_64 (.clk, .srst_n, .age, .valid(valid_64), .index(index_64), .mode(mode_64), .rotate(rotate_64));
  sjc_fft_index #(.START(START_W256), .LAST(LAST)) u_index_w256 (.clk, .srst_n, .age, .valid(valid_w256), .index(index_w256), .mode(), .rotate());
  sjc_fft_index #(.START(START_DETECT), .LAST(LAST)) u_index_detect (.clk, .srst_n, .age, .valid(valid_detect), .index(index_detect), .mode(), .rotate());
  sjc_fft_index #(.START(START_SHIFT), .LAST(LAST)) u_index_shift (.clk, .srst_n, .age, .valid(valid_shift), .index(index_shift), .mode(), .rotate());
  sjc_fft_index #(.START(START_32), .LAST(LAST), .MODE_BIT(5), .ROTATE_BIT(5)) u_index_32 (.clk, .srst_n, .age, .valid(valid_32), .index(index_32), .mode(mode_32), .rotate());
  sjc_fft_index #(.START(START_16), .LAST(LAST), .MODE_BIT(4), .ROTATE_BIT(5)) u_index_16 (.clk, .srst_n, .age, .valid(valid_16), .index(index_16), .mode(mode_16), .rotate(rotate_16));
  sjc_fft_index #(.START(START_W64), .LAST(LAST)) u_index_w64 (.clk, .srst_n, .age, .valid(valid_w64), .index(index_w64), .mode(), .rotate());
  sjc_fft_index #(.START(START_8), .LAST(LAST), .MODE_BIT(3), .ROTATE_BIT(3)) u_index_8 (.clk, .srst_n, .age, .valid(valid_8), .index(index_8), .mode(mode_8), .rotate());
  sjc_fft_index #(.START(START_4), .LAST(LAST), .MODE_BIT(2), .ROTATE_BIT(3)) u_index_4 (.clk, .srst_n, .age, .valid(valid_4), .index(index_4), .mode(mode_4), .rotate(rotate_4));
  sjc_fft_index #(.START(START_W16), .LAST(LAST)) u_index_w16 (.clk, .srst_n, .age, .valid(valid_w16), .index(index_w16), .mode(), .rotate());
  sjc_fft_index #(.START(START_2), .LAST(LAST), .MODE_BIT(1), .ROTATE_BIT(1)) u_index_2 (.clk, .srst_n, .age, .valid(valid_2), .index(index_2), .mode(mode_2), .rotate());
  sjc_fft_index #(.START(START_1), .LAST(LAST), .MODE_BIT(0), .ROTATE_BIT(1)) u_index_1 (.clk, .srst_n, .age, .valid(valid_1), .index(index_1), .mode(mode_1), .rotate(rotate_1));
  sjc_fft_index #(.START(START_ROUND), .LAST(LAST)) u_index_round (.clk, .srst_n, .age, .valid(valid_round), .index(index_round), .mode(), .rotate());
  sjc_fft_index #(.START(START_OUT), .LAST(LAST)) u_index_out (.clk, .srst_n, .age, .valid(out_valid), .index(out_index), .mode(), .rotate());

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
  logic [9:0]         angle_256;
  logic signed [15:0] w256_re;
  logic signed [15:0] w256_im;
  logic signed [20:0] turned256_re;
  logic signed [20:0] turned256_im;

  assign angle_256 = (10'(index_w256[5:0]) * 10'({index_w256[6], index_w256[7]})) << 2;

  sjc_fft_twiddle u_twiddle_256 (
    .clk   (clk),
    .angle (angle_256),
    .w_re  (w256_re),
    .w_im  (w256_im)
  );

  sjc_cmul #(
    .A_WIDTH   (21),
    .B_WIDTH   (16),
    .OUT_WIDTH (21),
    .SHIFT     (14)
  ) u_cmul_256 (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (span64_re),
    .a_im   (span64_im),
    .b_re   (w256_re),
    .b_im   (w256_im),
    .p_re   (turned256_re),
    .p_im   (turned256_im)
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
    .block_first (index_detect[5:0] == 6'd0),
    .block_last  (valid_detect && index_detect[5:0] == 6'd63),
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
    if (valid_shift && index_shift[5:0] == 6'd0) begin
      shift_table[index_shift[7:6]] <= block_shift;
    end
  end

  // ==========================================================================
  // Spans 32 and 16, twiddle W64^(n t)
  // ==========================================================================
  logic signed [17:0] span32_re;
  logic signed [17:0] span32_im;
  logic signed [18:0] span16_re;
  logic signed [18:0] span16_im;
  logic [9:0]         angle_64;
  logic signed [15:0] w64_re;
  logic signed [15:0] w64_im;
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

  assign angle_64 = (10'(index_w64[3:0]) * 10'({index_w64[4], index_w64[5]})) << 4;

  sjc_fft_twiddle u_twiddle_64 (
    .clk   (clk),
    .angle (angle_64),
    .w_re  (w64_re),
    .w_im  (w64_im)
  );

  sjc_cmul #(
    .A_WIDTH   (19),
    .B_WIDTH   (16),
    .OUT_WIDTH (19),
    .SHIFT     (14)
  ) u_cmul_64 (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (span16_re),
    .a_im   (span16_im),
    .b_re   (w64_re),
    .b_im   (w64_im),
    .p_re   (turned64_re),
    .p_im   (turned64_im)
  );

  // ==========================================================================
  // Spans 8 and 4, twiddle W16^(n t)
  // ==========================================================================
  logic signed [19:0] span8_re;
  logic signed [19:0] span8_im;
  logic signed [20:0] span4_re;
  logic signed [20:0] span4_im;
  logic [9:0]         angle_16;
  logic signed [15:0] w16_re;
  logic signed [15:0] w16_im;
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

  assign angle_16 = (10'(index_w16[1:0]) * 10'({index_w16[2], index_w16[3]})) << 6;

  sjc_fft_twiddle u_twiddle_16 (
    .clk   (clk),
    .angle (angle_16),
    .w_re  (w16_re),
    .w_im  (w16_im)
  );

  sjc_cmul #(
    .A_WIDTH   (21),
    .B_WIDTH   (16),
    .OUT_WIDTH (21),
    .SHIFT     (14)
  ) u_cmul_16 (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (span4_re),
    .a_im   (span4_im),
    .b_re   (w16_re),
    .b_im   (w16_im),
    .p_re   (turned16_re),
    .p_im   (turned16_im)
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
    if (valid_round && index_round[5:0] == 6'd0) begin
      out_shift <= shift_table[index_round[7:6]];
    end
  end

endmodule
