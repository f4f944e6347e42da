// ============================================================================
// sjc_fft.sv : 1024-point FFT unit
// ============================================================================
module sjc_fft
  import sjc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         srst_n,
  input  logic                         test_mode,
  input  logic                         sweep_ready,
  input  logic                         sweep_half,
  input  sjc_desc_t                    sweep_desc,
  output logic                         sweep_release,
  output logic                         release_half,
  output logic [3:0]                   swb_ce,
  output logic [3:0][7:0]              swb_addr,
  input  logic [3:0][63:0]             swb_rdata,
  output logic [LANES-1:0]             d128_ren,
  output logic [LANES-1:0]             d128_wen,
  output logic [LANES-1:0][6:0]        d128_raddr,
  output logic [LANES-1:0][6:0]        d128_waddr,
  output logic [LANES-1:0][63:0]       d128_wdata,
  input  logic [LANES-1:0][63:0]       d128_rdata,
  output logic [LANES-1:0]             d64_ren,
  output logic [LANES-1:0]             d64_wen,
  output logic [LANES-1:0][5:0]        d64_raddr,
  output logic [LANES-1:0][5:0]        d64_waddr,
  output logic [LANES-1:0][63:0]       d64_wdata,
  input  logic [LANES-1:0][63:0]       d64_rdata,
  output logic [LANES-1:0]             dsb_ren,
  output logic [LANES-1:0]             dsb_wen,
  output logic [LANES-1:0][5:0]        dsb_raddr,
  output logic [LANES-1:0][5:0]        dsb_waddr,
  output logic [LANES-1:0][63:0]       dsb_wdata,
  input  logic [LANES-1:0][63:0]       dsb_rdata,
  output logic                         fft_gclk_enable,
  output logic                         spec_we,
  output logic                         spec_half,
  output logic [8:0]                   spec_word,
  output logic [63:0]                  spec_wdata,
  output logic [5:0]                   spec_exp_even,
  output logic [5:0]                   spec_exp_odd,
  output logic                         spec_first,
  output logic                         spec_last,
  output sjc_desc_t                    spec_desc,
  output logic [15:0][5:0]             spec_exps,
  input  logic                         spec_release,
  input  logic                         spec_release_half
);

  localparam int         SWEEP_CYCLES = 1024 / LANES;
  localparam logic [9:0] LAST_INDEX   = 10'(SWEEP_CYCLES - 1);
  localparam logic [9:0] FIRST_WRITE  = (LANES == 2) ? 10'd0 : 10'd1;

  // ==========================================================================
  // Hold and clock gate
  // ==========================================================================
  // Every register of the transform runs on the gated clock, so a hold
  // freezes the whole pipeline. Control that must see the release and the
  // next sweep while the pipeline stands runs on clk.
  logic       run;
  logic       run_next;
  logic       gclk;
  logic       pending;
  logic       pending_next;
  logic       half_next;
  logic [1:0] free;
  logic       load;
  logic       target_half;
  logic       allowed;
  logic       starting;
  logic       write_next;

  sjc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (run),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  assign fft_gclk_enable = 1'b1;

  // ==========================================================================
  // Sweep buffer reads
  // ==========================================================================
  logic      queued;
  logic      queued_half;
  sjc_desc_t queued_desc;
  logic      start_ready;
  logic      start_half;
  sjc_desc_t start_desc;
  logic      take;

  logic       read_active;
  logic [9:0] read_index;
  logic       read_half;
  sjc_desc_t  read_desc;
  logic       read_last;
  logic       read_active_next;
  logic [9:0] read_index_next;
  logic       read_half_next;
  sjc_desc_t  read_desc_next;

  assign start_ready = queued || sweep_ready;
  assign start_half  = queued ? queued_half : sweep_half;
  assign start_desc  = queued ? queued_desc : sweep_desc;
  assign read_last   = read_index == LAST_INDEX;
  assign take        = run && start_ready && (!read_active || read_last);

  always_comb begin
    read_active_next = read_active;
    read_index_next  = read_index;
    read_half_next   = read_half;
    read_desc_next   = read_desc;
    if (run) begin
      read_active_next = take || (read_active && !read_last);
      read_index_next  = take ? 10'd0 : read_index + 10'd1;
      read_half_next   = take ? start_half : read_half;
      read_desc_next   = take ? start_desc : read_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      queued        <= 1'b0;
      read_active   <= 1'b0;
      read_index    <= '0;
      read_half     <= 1'b0;
      read_desc     <= '0;
      swb_ce        <= '0;
      sweep_release <= 1'b0;
      release_half  <= 1'b0;
    end else begin
      if (sweep_ready && (queued || !take)) begin
        queued <= 1'b1;
      end else if (take) begin
        queued <= 1'b0;
      end
      read_active   <= read_active_next;
      read_index    <= read_index_next;
      read_half     <= read_half_next;
      read_desc     <= read_desc_next;
      swb_ce[0]     <= run_next && read_active_next && !read_half_next;
      swb_ce[1]     <= run_next && read_active_next && !read_half_next;
      swb_ce[2]     <= run_next && read_active_next && read_half_next;
      swb_ce[3]     <= run_next && read_active_next && read_half_next;
      sweep_release <= run_next && read_active_next && read_index_next == LAST_INDEX;
      release_half  <= read_half_next;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_ready && (queued || !take)) begin
      queued_half <= sweep_half;
      queued_desc <= sweep_desc;
    end
  end

  // word j of a pass: even j reads word j/2, odd j word 128 + j/2
  for (genvar m = 0; m < 4; m++) begin : g_address
    assign swb_addr[m] = {read_index[0], read_index[7:1]};
  end

  // Capture may write the half in the cycle after the release, and the read
  // data flops take the last words only at the next pipeline edge. That edge
  // is never held: a hold starts only after a first spectrum word, which
  // comes 352 pipeline cycles into a sweep, never 511.
  sweep_release_runs : assert property (@(posedge clk) disable iff (!srst_n) sweep_release |-> run_next);

  // ==========================================================================
  // First stage and lanes
  // ==========================================================================
  logic                     lane_in_valid;
  logic [9:0]               lane_in_index;
  logic                     lane_in_mode;
  logic [LANES-1:0][18:0]   lane_in_re;
  logic [LANES-1:0][18:0]   lane_in_im;
  logic [LANES-1:0][15:0]   lane_out_re;
  logic [LANES-1:0][15:0]   lane_out_im;
  logic [LANES-1:0][4:0]    lane_out_shift;

  sjc_fft_first_stage #(
    .LANES (LANES)
  ) u_first_stage (
    .clk        (gclk),
    .srst_n     (srst_n),
    .read_valid (read_active),
    .read_index (read_index),
    .read_half  (read_half),
    .read_norm  (read_desc.norm),
    .swb_rdata  (swb_rdata),
    .lane_valid (lane_in_valid),
    .lane_index (lane_in_index),
    .lane_mode  (lane_in_mode),
    .lane_re    (lane_in_re),
    .lane_im    (lane_in_im)
  );

  // ==========================================================================
  // Lane control
  // ==========================================================================
  // Every lane runs the same schedule, so the stage indices, butterfly
  // controls and twiddles are made once. Each stage counts the samples of
  // the sweep passing its input, starting a fixed number of cycles after the
  // first sample enters the lanes.
  logic       lane_first;
  logic [8:0] age_count;
  logic [8:0] age;

  assign lane_first = lane_in_valid && lane_in_index == 10'd0;
  assign age        = lane_first ? 9'd0 : age_count;

  always_ff @(posedge gclk) begin
    if (!srst_n) begin
      age_count <= '1;
    end else if (lane_first) begin
      age_count <= 9'd1;
    end else if (age_count != '1) begin
      age_count <= age_count + 9'd1;
    end
  end

  localparam int START_64     = 129;
  localparam int START_W256   = 192;
  localparam int START_DETECT = 197;
  localparam int START_SHIFT  = 262;
  localparam int START_32     = 264;
  localparam int START_16     = 297;
  localparam int START_W64    = 312;
  localparam int START_8      = 317;
  localparam int START_4      = 326;
  localparam int START_W16    = 329;
  localparam int START_2      = 334;
  localparam int START_1      = 337;
  localparam int START_ROUND  = 339;
  localparam int START_OUT    = 340;

  logic [LANES-1:0] mode_64;
  logic [LANES-1:0] rotate_64;
  logic [9:0] index_w256;
  logic       valid_detect;
  logic [9:0] index_detect;
  logic       valid_shift;
  logic [9:0] index_shift;
  logic [LANES-1:0] mode_32;
  logic [LANES-1:0] mode_16;
  logic [LANES-1:0] rotate_16;
  logic [9:0] index_w64;
  logic [LANES-1:0] mode_8;
  logic [LANES-1:0] mode_4;
  logic [LANES-1:0] rotate_4;
  logic [9:0] index_w16;
  logic [LANES-1:0] mode_2;
  logic [LANES-1:0] mode_1;
  logic [LANES-1:0] rotate_1;
  logic       valid_round;
  logic [9:0] index_round;
  logic       lane_out_valid;
  logic [9:0] lane_out_index;

  sjc_fft_index #(.COPIES(LANES), .START(START_64), .LAST(LAST_INDEX), .MODE_BIT(6), .ROTATE_BIT(7)) u_index_64 (.clk(gclk), .srst_n, .age, .valid(), .index(), .mode(mode_64), .rotate(rotate_64));
  sjc_fft_index #(.START(START_W256), .LAST(LAST_INDEX)) u_index_w256 (.clk(gclk), .srst_n, .age, .valid(), .index(index_w256), .mode(), .rotate());
  sjc_fft_index #(.START(START_DETECT), .LAST(LAST_INDEX)) u_index_detect (.clk(gclk), .srst_n, .age, .valid(valid_detect), .index(index_detect), .mode(), .rotate());
  sjc_fft_index #(.START(START_SHIFT), .LAST(LAST_INDEX)) u_index_shift (.clk(gclk), .srst_n, .age, .valid(valid_shift), .index(index_shift), .mode(), .rotate());
  sjc_fft_index #(.COPIES(LANES), .START(START_32), .LAST(LAST_INDEX), .MODE_BIT(5), .ROTATE_BIT(5)) u_index_32 (.clk(gclk), .srst_n, .age, .valid(), .index(), .mode(mode_32), .rotate());
  sjc_fft_index #(.COPIES(LANES), .START(START_16), .LAST(LAST_INDEX), .MODE_BIT(4), .ROTATE_BIT(5)) u_index_16 (.clk(gclk), .srst_n, .age, .valid(), .index(), .mode(mode_16), .rotate(rotate_16));
  sjc_fft_index #(.START(START_W64), .LAST(LAST_INDEX)) u_index_w64 (.clk(gclk), .srst_n, .age, .valid(), .index(index_w64), .mode(), .rotate());
  sjc_fft_index #(.COPIES(LANES), .START(START_8), .LAST(LAST_INDEX), .MODE_BIT(3), .ROTATE_BIT(3)) u_index_8 (.clk(gclk), .srst_n, .age, .valid(), .index(), .mode(mode_8), .rotate());
  sjc_fft_index #(.COPIES(LANES), .START(START_4), .LAST(LAST_INDEX), .MODE_BIT(2), .ROTATE_BIT(3)) u_index_4 (.clk(gclk), .srst_n, .age, .valid(), .index(), .mode(mode_4), .rotate(rotate_4));
  sjc_fft_index #(.START(START_W16), .LAST(LAST_INDEX)) u_index_w16 (.clk(gclk), .srst_n, .age, .valid(), .index(index_w16), .mode(), .rotate());
  sjc_fft_index #(.COPIES(LANES), .START(START_2), .LAST(LAST_INDEX), .MODE_BIT(1), .ROTATE_BIT(1)) u_index_2 (.clk(gclk), .srst_n, .age, .valid(), .index(), .mode(mode_2), .rotate());
  sjc_fft_index #(.COPIES(LANES), .START(START_1), .LAST(LAST_INDEX), .MODE_BIT(0), .ROTATE_BIT(1)) u_index_1 (.clk(gclk), .srst_n, .age, .valid(), .index(), .mode(mode_1), .rotate(rotate_1));
  sjc_fft_index #(.START(START_ROUND), .LAST(LAST_INDEX)) u_index_round (.clk(gclk), .srst_n, .age, .valid(valid_round), .index(index_round), .mode(), .rotate());
  sjc_fft_index #(.START(START_OUT), .LAST(LAST_INDEX)) u_index_out (.clk(gclk), .srst_n, .age, .valid(lane_out_valid), .index(lane_out_index), .mode(), .rotate());

  // twiddles W256^(n t), W64^(n t) and W16^(n t), t = bitrev2 of the split bits
  logic [9:0]           angle_256;
  logic [9:0]           angle_64;
  logic [2:0][7:0][2:0] w256;
  logic [2:0][7:0][2:0] w64;
  logic [3:0]           rotation16;

  assign angle_256 = (10'(index_w256[5:0]) * 10'({index_w256[6], index_w256[7]})) << 2;
  assign angle_64  = (10'(index_w64[3:0]) * 10'({index_w64[4], index_w64[5]})) << 4;

  sjc_fft_twiddle u_twiddle_256 (
    .clk          (gclk),
    .angle        (angle_256),
    .w_re         (w256[0]),
    .w_difference (w256[1]),
    .w_sum        (w256[2])
  );

  sjc_fft_twiddle u_twiddle_64 (
    .clk          (gclk),
    .angle        (angle_64),
    .w_re         (w64[0]),
    .w_difference (w64[1]),
    .w_sum        (w64[2])
  );

  // W16 takes only n t, which the lanes decode in the cycle ahead of the multiply
  always_ff @(posedge gclk) begin
    rotation16 <= 4'(index_w16[1:0]) * 4'({index_w16[2], index_w16[3]});
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sjc_fft_lane u_lane (
      .clk           (gclk),
      .srst_n        (srst_n),
      .run           (run),
      .in_mode       (lane_in_mode),
      .in_re         (lane_in_re[l]),
      .in_im         (lane_in_im[l]),
      .mode_64       (mode_64[l]),
      .rotate_64     (rotate_64[l]),
      .detect_first  (index_detect[5:0] == 6'd0),
      .detect_last   (valid_detect && index_detect[5:0] == 6'd63),
      .shift_load    (valid_shift && index_shift[5:0] == 6'd0),
      .shift_slot    (index_shift[7:6]),
      .mode_32       (mode_32[l]),
      .mode_16       (mode_16[l]),
      .rotate_16     (rotate_16[l]),
      .mode_8        (mode_8[l]),
      .mode_4        (mode_4[l]),
      .rotate_4      (rotate_4[l]),
      .mode_2        (mode_2[l]),
      .mode_1        (mode_1[l]),
      .rotate_1      (rotate_1[l]),
      .round_load    (valid_round && index_round[5:0] == 6'd0),
      .round_slot    (index_round[7:6]),
      .w256          (w256),
      .w64           (w64),
      .rotation16    (rotation16),
      .d128_ren      (d128_ren[l]),
      .d128_wen      (d128_wen[l]),
      .d128_raddr    (d128_raddr[l]),
      .d128_waddr    (d128_waddr[l]),
      .d128_wdata    (d128_wdata[l]),
      .d128_rdata    (d128_rdata[l]),
      .d64_ren       (d64_ren[l]),
      .d64_wen       (d64_wen[l]),
      .d64_raddr     (d64_raddr[l]),
      .d64_waddr     (d64_waddr[l]),
      .d64_wdata     (d64_wdata[l]),
      .d64_rdata     (d64_rdata[l]),
      .dsb_ren       (dsb_ren[l]),
      .dsb_wen       (dsb_wen[l]),
      .dsb_raddr     (dsb_raddr[l]),
      .dsb_waddr     (dsb_waddr[l]),
      .dsb_wdata     (dsb_wdata[l]),
      .dsb_rdata     (dsb_rdata[l]),
      .out_re        (lane_out_re[l]),
      .out_im        (lane_out_im[l]),
      .out_shift     (lane_out_shift[l])
    );
  end

  // ==========================================================================
  // Spectrum words
  // ==========================================================================
  logic       output_valid;
  logic [9:0] output_index;
  logic [7:0] column;
  logic [7:0] quotient;
  logic [1:0] sub_block;
  logic       write_element;
  logic       first_element;
  logic       last_element;
  logic [3:0] output_norm;
  logic [3:0] norm;

  assign output_valid  = lane_out_valid;
  assign output_index  = lane_out_index;
  assign column        = output_index[7:0];
  assign sub_block     = {column[6], column[7]};
  assign write_element = output_valid && (LANES == 2 || output_index[0]);
  assign first_element = output_index == FIRST_WRITE;
  assign last_element  = output_index == LAST_INDEX;
  assign norm          = (output_valid && output_index == 10'd0) ? read_desc.norm : output_norm;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      quotient[i] = column[7-i];
    end
  end

  // E = 7 + sub-block shift - input normalization
  logic [LANES-1:0][5:0] exponent;

  for (genvar l = 0; l < LANES; l++) begin : g_exponent
    assign exponent[l] = 6'sd7 + 6'(signed'(lane_out_shift[l])) - 6'(norm);
  end

  logic [8:0]  word;
  logic [63:0] data;
  logic [15:0] low_re;
  logic [15:0] low_im;

  if (LANES == 2) begin : g_pair
    assign word = {quotient, output_index[8]};
    assign data = {lane_out_im[1], lane_out_re[1], lane_out_im[0], lane_out_re[0]};
  end else begin : g_single
    // two consecutive outputs of the lane, Z[k] low and Z[k + 512] high
    assign word = {quotient[6:0], output_index[9:8]};
    assign data = {lane_out_im[0], lane_out_re[0], low_im, low_re};
  end

  always_ff @(posedge gclk) begin
    if (output_valid && !output_index[0]) begin
      low_re <= lane_out_re[0];
      low_im <= lane_out_im[0];
    end
    if (output_valid && output_index == 10'd0) begin
      output_norm <= read_desc.norm;
      spec_desc   <= read_desc;
    end
    if (write_element) begin
      spec_word     <= word;
      spec_wdata    <= data;
      spec_exp_even <= exponent[0];
      spec_exp_odd  <= exponent[LANES-1];
    end
    if (write_element && first_element) begin
      spec_half <= half_next;
    end
  end

  // exponent table, index 4r + t
  always_ff @(posedge gclk) begin
    if (write_element) begin
      if (LANES == 2) begin
        spec_exps[{output_index[8], 1'b0, sub_block}] <= exponent[0];
        spec_exps[{output_index[8], 1'b1, sub_block}] <= exponent[LANES-1];
      end else begin
        spec_exps[{output_index[9:8], sub_block}] <= exponent[0];
      end
    end
  end

  // ==========================================================================
  // Spectrum write and half ownership
  // ==========================================================================
  // A first word that finds its half still owned by the corrector waits in
  // the output register, and the pipeline stops from the next cycle on.
  assign load         = run && write_element;
  assign target_half  = pending ? spec_half : half_next;
  assign allowed      = free[target_half] || (spec_release && spec_release_half == target_half);
  assign starting     = (load && first_element && allowed) || (pending && allowed);
  assign write_next   = (load && (!first_element || allowed)) || (pending && allowed);
  assign pending_next = (load && first_element && !allowed) || (pending && !allowed);
  assign run_next     = !pending_next;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      run        <= 1'b1;
      pending    <= 1'b0;
      half_next  <= 1'b0;
      free       <= 2'b11;
      spec_we    <= 1'b0;
      spec_first <= 1'b0;
      spec_last  <= 1'b0;
    end else begin
      run        <= run_next;
      pending    <= pending_next;
      spec_we    <= write_next;
      spec_first <= starting;
      spec_last  <= load && last_element;
      if (load && first_element) begin
        half_next <= !half_next;
      end
      if (spec_release) begin
        free[spec_release_half] <= 1'b1;
      end
      if (starting) begin
        free[target_half] <= 1'b0;
      end
    end
  end

endmodule
