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
  input  logic [3:0]                rotation16,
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

  // ==========================================================================
  // Twiddle W16^k
  // ==========================================================================
  // Here k = n t takes only the values 0, 1, 2, 3, 4, 6 and 9, so the multiply
  // is built from the table's constants 16384, 15137 (cos pi/8), 6270
  // (sin pi/8) and 11585 (sqrt 1/2). Each part of the result is P u + Q v,
  // with u and v signed sums of the input parts, as in the following table.
  //
  //   k   P      Q     re: u       v      im: u       v
  //   0   16384  0         xr      0          xi      0
  //   4   16384  0         xi      0          -xr     0
  //   1   15137  6270      xr      xi         xi      -xr
  //   9   15137  6270      -xr     -xi        -xi     xr
  //   3   15137  6270      xi      xr         -xr     xi
  //   2   11585  0         xr+xi   0          xi-xr   0
  //   6   11585  0         xi-xr   0          -xr-xi  0
  //
  // A negated part is taken inverted, and its +1, times P or Q, goes into
  // the row constant with the rounding half and the sign-bit corrections.
  localparam int ROTATE_WIDTH = 35;
  localparam int ROTATE_ROWS  = 11;

  typedef enum logic [1:0] {
    SCALE_ONE,
    SCALE_EIGHTH,
    SCALE_QUARTER
  } scale_t;

  function automatic logic [ROTATE_WIDTH-1:0] rotate_constant(input scale_t scale, input int u_ones, input int v_ones);
    longint value;
    longint p;
    value = 64'sd8192;
    if (scale != SCALE_ONE) begin
      value += -(64'sd1 << 31) + (64'sd1 << 10);
      value += -(64'sd1 << 21);
      value += -(64'sd1 << 29) + ((scale == SCALE_EIGHTH) ? (64'sd1 << 8) : 64'sd0);
      value += -(64'sd1 << ((scale == SCALE_EIGHTH) ? 26 : 27));
    end
    if (scale == SCALE_QUARTER) begin
      value += -(64'sd1 << 33) + (64'sd1 << 12);
    end
    value += -(64'sd1 << 34);
    value += -(64'sd1 << 32) + (64'sd1 << 11);
    value += -(64'sd1 << 28);
    value += -(64'sd1 << 22) + (64'sd1 << 1);
    p = (scale == SCALE_ONE) ? 64'sd16384 : ((scale == SCALE_EIGHTH) ? 64'sd15137 : 64'sd11585);
    value += p * u_ones + 64'sd6270 * v_ones;
    return ROTATE_WIDTH'(value);
  endfunction

  // selection of u and v, decoded a cycle ahead of the first
  logic [3:0] rotation_ahead;
  logic [3:0] u_select_re;
  logic [3:0] u_select_im;
  logic [2:0] v_select_re;
  logic [2:0] v_select_im;

  // {use xr, negate xr, use xi, negate xi} and {use, take xi, negate}
  always_ff @(posedge clk) begin
    rotation_ahead <= rotation16;
    case (rotation16)
      4'd0    : {u_select_re, v_select_re, u_select_im, v_select_im} <= {4'b1000, 3'b000, 4'b0010, 3'b000};
      4'd4    : {u_select_re, v_select_re, u_select_im, v_select_im} <= {4'b0010, 3'b000, 4'b1100, 3'b000};
      4'd1    : {u_select_re, v_select_re, u_select_im, v_select_im} <= {4'b1000, 3'b110, 4'b0010, 3'b101};
      4'd9    : {u_select_re, v_select_re, u_select_im, v_select_im} <= {4'b1100, 3'b111, 4'b0011, 3'b100};
      4'd3    : {u_select_re, v_select_re, u_select_im, v_select_im} <= {4'b0010, 3'b100, 4'b1100, 3'b110};
      4'd2    : {u_select_re, v_select_re, u_select_im, v_select_im} <= {4'b1010, 3'b000, 4'b1110, 3'b000};
      default : {u_select_re, v_select_re, u_select_im, v_select_im} <= {4'b1110, 3'b000, 4'b1111, 3'b000};
    endcase
  end

  function automatic logic signed [21:0] u_part(input logic signed [20:0] x_re, input logic signed [20:0] x_im, input logic [3:0] select);
    logic signed [21:0] term_re;
    logic signed [21:0] term_im;
    term_re = select[3] ? (22'(x_re) ^ {22{select[2]}}) : '0;
    term_im = select[1] ? (22'(x_im) ^ {22{select[0]}}) : '0;
    return term_re + term_im;
  endfunction

  function automatic logic signed [20:0] v_part(input logic signed [20:0] x_re, input logic signed [20:0] x_im, input logic [2:0] select);
    logic signed [20:0] term;
    term = select[1] ? x_im : x_re;
    return select[2] ? (term ^ {21{select[0]}}) : '0;
  endfunction

  logic signed [21:0] u_re;
  logic signed [21:0] u_im;
  logic signed [20:0] v_re;
  logic signed [20:0] v_im;
  logic [3:0]         rotation16_q;
  logic               eighth;
  logic               quarter;
  logic               scaled;

  assign eighth  = rotation_ahead == 4'd1 || rotation_ahead == 4'd3 || rotation_ahead == 4'd9;
  assign quarter = rotation_ahead == 4'd2 || rotation_ahead == 4'd6;
  assign scaled  = rotation_ahead != 4'd0 && rotation_ahead != 4'd4;

  // Each part has its own enables of the rows 1 to 5, the sign of row 3
  // and the shift of row 4, so that no flop drives more than one row.
  logic [1:0][5:1] row_enable;
  logic [1:0]      row3_negative;
  logic [1:0]      row4_eighth;

  always_ff @(posedge clk) begin
    u_re          <= u_part(span4_re, span4_im, u_select_re);
    u_im          <= u_part(span4_re, span4_im, u_select_im);
    v_re          <= v_part(span4_re, span4_im, v_select_re);
    v_im          <= v_part(span4_re, span4_im, v_select_im);
    rotation16_q  <= rotation_ahead;
    row_enable    <= {2{quarter, eighth || quarter, scaled, scaled, scaled}};
    row3_negative <= {2{eighth}};
    row4_eighth   <= {2{eighth}};
  end

  // rows and constants, second cycle
  logic [ROTATE_WIDTH-1:0] constant_re;
  logic [ROTATE_WIDTH-1:0] constant_im;

  always_comb begin
    case (rotation16_q)
      4'd0    : {constant_re, constant_im} = {rotate_constant(SCALE_ONE, 0, 0), rotate_constant(SCALE_ONE, 0, 0)};
      4'd4    : {constant_re, constant_im} = {rotate_constant(SCALE_ONE, 0, 0), rotate_constant(SCALE_ONE, 1, 0)};
      4'd1    : {constant_re, constant_im} = {rotate_constant(SCALE_EIGHTH, 0, 0), rotate_constant(SCALE_EIGHTH, 0, 1)};
      4'd9    : {constant_re, constant_im} = {rotate_constant(SCALE_EIGHTH, 1, 1), rotate_constant(SCALE_EIGHTH, 1, 0)};
      4'd3    : {constant_re, constant_im} = {rotate_constant(SCALE_EIGHTH, 0, 0), rotate_constant(SCALE_EIGHTH, 1, 0)};
      4'd2    : {constant_re, constant_im} = {rotate_constant(SCALE_QUARTER, 0, 0), rotate_constant(SCALE_QUARTER, 1, 0)};
      default : {constant_re, constant_im} = {rotate_constant(SCALE_QUARTER, 1, 0), rotate_constant(SCALE_QUARTER, 2, 0)};
    endcase
  end

  // Each row holds its part with the sign bit flipped, inverted when the
  // row is negative, so the constant carries the sign extension.
  function automatic logic [ROTATE_WIDTH-1:0] shifted_row(input logic [21:0] part, input logic negative, input int shift);
    logic [21:0] flipped;
    flipped = {!part[21], part[20:0]} ^ {22{negative}};
    return ROTATE_WIDTH'(flipped) << shift;
  endfunction

  logic [ROTATE_WIDTH-1:0] rows_re [ROTATE_ROWS];
  logic [ROTATE_WIDTH-1:0] rows_im [ROTATE_ROWS];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [21:0]      u;
      logic signed [21:0]      v;
      logic [ROTATE_WIDTH-1:0] rows [ROTATE_ROWS];
      u        = (part == 0) ? u_re : u_im;
      v        = (part == 0) ? 22'(v_re) : 22'(v_im);
      rows[0]  = shifted_row(u, 1'b0, 14);
      rows[1]  = row_enable[part][1] ? shifted_row(u, 1'b1, 10) : '0;
      rows[2]  = row_enable[part][2] ? shifted_row(u, 1'b0, 0) : '0;
      rows[3]  = row_enable[part][3] ? shifted_row(u, row3_negative[part], 8) : '0;
      rows[4]  = row_enable[part][4] ? shifted_row(u, 1'b0, row4_eighth[part] ? 5 : 6) : '0;
      rows[5]  = row_enable[part][5] ? shifted_row(u, 1'b1, 12) : '0;
      rows[6]  = shifted_row(v, 1'b0, 13);
      rows[7]  = shifted_row(v, 1'b1, 11);
      rows[8]  = shifted_row(v, 1'b0, 7);
      rows[9]  = shifted_row(v, 1'b1, 1);
      rows[10] = (part == 0) ? constant_re : constant_im;
      if (part == 0) begin
        rows_re = rows;
      end else begin
        rows_im = rows;
      end
    end
  end

  // carry-save trees
  logic [ROTATE_WIDTH-1:0] save_re [2];
  logic [ROTATE_WIDTH-1:0] save_im [2];

  always_comb begin
    logic [ROTATE_WIDTH-1:0] tree_re [ROTATE_ROWS];
    logic [ROTATE_WIDTH-1:0] tree_im [ROTATE_ROWS];
    logic [ROTATE_WIDTH-1:0] first;
    logic [ROTATE_WIDTH-1:0] second;
    logic [ROTATE_WIDTH-1:0] third;
    int                      count;
    int                      next;
    int                      i;
    tree_re = rows_re;
    tree_im = rows_im;
    count   = ROTATE_ROWS;
    for (int level = 0; level < ROTATE_ROWS; level++) begin
      if (count > 2) begin
        next = 0;
        for (i = 0; i + 2 < count; i += 3) begin
          {first, second, third} = {tree_re[i], tree_re[i+1], tree_re[i+2]};
          tree_re[next]          = first ^ second ^ third;
          tree_re[next+1]        = ((first & second) | (first & third) | (second & third)) << 1;
          {first, second, third} = {tree_im[i], tree_im[i+1], tree_im[i+2]};
          tree_im[next]          = first ^ second ^ third;
          tree_im[next+1]        = ((first & second) | (first & third) | (second & third)) << 1;
          next += 2;
        end
        for (; i < count; i++) begin
          tree_re[next] = tree_re[i];
          tree_im[next] = tree_im[i];
          next++;
        end
        count = next;
      end
    end
    save_re = '{tree_re[0], tree_re[1]};
    save_im = '{tree_im[0], tree_im[1]};
  end

  // Sum and carry words are kept whole, so that the third cycle, not the
  // tree, carries the low bits into the rounded result. The carry words
  // are zero below bit 2.
  logic [ROTATE_WIDTH-1:0] sum16_re;
  logic [ROTATE_WIDTH-1:2] carry16_re;
  logic [ROTATE_WIDTH-1:0] sum16_im;
  logic [ROTATE_WIDTH-1:2] carry16_im;
  logic [ROTATE_WIDTH-1:0] total16_re;
  logic [ROTATE_WIDTH-1:0] total16_im;

  always_ff @(posedge clk) begin
    sum16_re   <= save_re[0];
    carry16_re <= save_re[1][ROTATE_WIDTH-1:2];
    sum16_im   <= save_im[0];
    carry16_im <= save_im[1][ROTATE_WIDTH-1:2];
  end

  assign total16_re = sum16_re + {carry16_re, 2'b0};
  assign total16_im = sum16_im + {carry16_im, 2'b0};

  always_ff @(posedge clk) begin
    turned16_re <= total16_re[34:14];
    turned16_im <= total16_im[34:14];
  end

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
