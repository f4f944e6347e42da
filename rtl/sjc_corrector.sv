// ============================================================================
// sjc_corrector.sv : split, phase correction and output stream
// ============================================================================
module sjc_corrector
  import sjc_pkg::*;
(
  input  logic              clk,
  input  logic              srst_n,
  input  logic              arst_n,
  // Defaults to functional mode, so an instance without the port runs.
  input  logic              test_mode = 1'b0,

  input  logic              spec_last,
  input  logic              spec_half,
  input  sjc_desc_t         spec_desc,
  input  logic [15:0][5:0]  spec_exps,
  output logic              spec_release,
  output logic              spec_release_half,

  output logic [3:0]        spb_ce,
  output logic [3:0][7:0]   spb_addr,
  input  logic [3:0][63:0]  spb_rdata,

  input  logic              fit_valid,
  input  logic [2:0]        fit_tag,
  input  logic              fit_apply,
  input  logic [23:0]       fit_phase0,
  input  logic [23:0]       fit_slope,

  output logic [1:0]        sin_ce,
  output logic [1:0]        sin_we,
  output logic [1:0][7:0]   sin_mem_addr,
  output logic [1:0][31:0]  sin_mem_wdata,
  input  logic [1:0][31:0]  sin_mem_rdata,

  input  logic              sin_req,
  input  logic              sin_write,
  input  logic [7:0]        sin_addr,
  input  logic [31:0]       sin_wdata,
  output logic              sin_ack,
  output logic [31:0]       sin_rdata,

  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic [63:0]       m_axis_tdata,
  output logic              m_axis_tlast,
  output logic [7:0]        m_axis_tuser,

  output logic [31:0]       cnt_output,
  output logic              ev_sweep_done
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int FIFO_DEPTH   = 48;
  localparam int OUTPUT_DEPTH = 12;
  localparam int BIN_WIDTH    = 19;
  localparam int BEAT_WIDTH   = 4 * BIN_WIDTH;
  localparam int BIN_DELAY    = 5;
  localparam int TOKEN_DELAY  = 9;

  // ==========================================================================
  // Read
  // ==========================================================================
  logic                  read_credit;
  logic                  read_issue;
  logic                  beat_valid;
  logic                  beat_half;
  logic [8:0]            beat_index;
  logic [31:0]           own_even;
  logic [31:0]           own_odd;
  logic [31:0]           partner_even;
  logic [31:0]           partner_odd;
  logic [1:0][15:0][4:0] half_shift;
  logic [1:0][5:0]       half_eout;
  logic [1:0][2:0]       half_tag;
  logic [1:0]            half_dir;
  logic [1:0]            half_correct;

  sjc_corrector_read u_read (
    .clk               (clk),
    .srst_n            (srst_n),
    .spec_last         (spec_last),
    .spec_half         (spec_half),
    .spec_desc         (spec_desc),
    .spec_exps         (spec_exps),
    .spec_release      (spec_release),
    .spec_release_half (spec_release_half),
    .spb_ce            (spb_ce),
    .spb_addr          (spb_addr),
    .spb_rdata         (spb_rdata),
    .read_credit       (read_credit),
    .read_issue        (read_issue),
    .beat_valid        (beat_valid),
    .beat_half         (beat_half),
    .beat_index        (beat_index),
    .own_even          (own_even),
    .own_odd           (own_odd),
    .partner_even      (partner_even),
    .partner_odd       (partner_odd),
    .half_shift        (half_shift),
    .half_eout         (half_eout),
    .half_tag          (half_tag),
    .half_dir          (half_dir),
    .half_correct      (half_correct)
  );

  // ==========================================================================
  // Split
  // ==========================================================================
  logic             sweep_start;
  logic             sweep_half;
  logic             split_valid;
  logic [1:0][18:0] split_re;
  logic [1:0][18:0] split_im;

  sjc_corrector_split u_split (
    .clk          (clk),
    .srst_n       (srst_n),
    .beat_valid   (beat_valid),
    .beat_half    (beat_half),
    .beat_index   (beat_index),
    .own_even     (own_even),
    .own_odd      (own_odd),
    .partner_even (partner_even),
    .partner_odd  (partner_odd),
    .half_shift   (half_shift),
    .sweep_start  (sweep_start),
    .sweep_half   (sweep_half),
    .split_valid  (split_valid),
    .split_re     (split_re),
    .split_im     (split_im)
  );

  // ==========================================================================
  // Rate-matching FIFO
  // ==========================================================================
  logic                  beat_available;
  logic                  beat_issue;
  logic [BEAT_WIDTH-1:0] head_data;

  sjc_corrector_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (BEAT_WIDTH)
  ) u_fifo (
    .clk         (clk),
    .srst_n      (srst_n),
    .test_mode   (test_mode),
    .read_issue  (read_issue),
    .read_credit (read_credit),
    .write       (split_valid),
    .write_data  ({split_im[1], split_re[1], split_im[0], split_re[0]}),
    .pop         (beat_issue),
    .available   (beat_available),
    .head_data   (head_data)
  );

  // ==========================================================================
  // Angles and table port
  // ==========================================================================
  logic             output_credit;
  logic             token_valid;
  logic             token_first;
  logic             token_last;
  logic             token_dir;
  logic [5:0]       token_eout;
  logic [1:0][1:0]  token_quadrant;
  logic [1:0][13:0] token_offset;
  logic [1:0][31:0] table_data;

  sjc_corrector_angle u_angle (
    .clk            (clk),
    .srst_n         (srst_n),
    .fit_valid      (fit_valid),
    .fit_tag        (fit_tag),
    .fit_apply      (fit_apply),
    .fit_phase0     (fit_phase0),
    .fit_slope      (fit_slope),
    .sweep_start    (sweep_start),
    .sweep_half     (sweep_half),
    .half_eout      (half_eout),
    .half_tag       (half_tag),
    .half_dir       (half_dir),
    .half_correct   (half_correct),
    .beat_available (beat_available),
    .output_credit  (output_credit),
    .beat_issue     (beat_issue),
    .token_valid    (token_valid),
    .token_first    (token_first),
    .token_last     (token_last),
    .token_dir      (token_dir),
    .token_eout     (token_eout),
    .token_quadrant (token_quadrant),
    .token_offset   (token_offset),
    .sin_ce         (sin_ce),
    .sin_we         (sin_we),
    .sin_mem_addr   (sin_mem_addr),
    .sin_mem_wdata  (sin_mem_wdata),
    .table_data     (table_data[0]),
    .sin_req        (sin_req),
    .sin_write      (sin_write),
    .sin_addr       (sin_addr),
    .sin_wdata      (sin_wdata),
    .sin_ack        (sin_ack),
    .sin_rdata      (sin_rdata)
  );

  // ==========================================================================
  // Bins on their way to the rotation
  // ==========================================================================
  // A backward sweep rotates the conjugate bin.
  logic [1:0][18:0] conjugate_re;
  logic [1:0][18:0] conjugate_im;
  logic [1:0][18:0] bin_re [BIN_DELAY];
  logic [1:0][18:0] bin_im [BIN_DELAY];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      conjugate_re[l] <= head_data[2*l*BIN_WIDTH +: BIN_WIDTH];
      conjugate_im[l] <= token_dir ? 19'd0 - head_data[(2*l+1)*BIN_WIDTH +: BIN_WIDTH] : head_data[(2*l+1)*BIN_WIDTH +: BIN_WIDTH];
    end
    bin_re[0] <= conjugate_re;
    bin_im[0] <= conjugate_im;
    for (int d = 1; d < BIN_DELAY; d++) begin
      bin_re[d] <= bin_re[d-1];
      bin_im[d] <= bin_im[d-1];
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [1:0][18:0] factor_re;
  logic [1:0][18:0] factor_im;
  logic [1:0][15:0] output_re;
  logic [1:0][15:0] output_im;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    sjc_corrector_factor u_factor (
      .clk           (clk),
      .quadrant      (token_quadrant[lane]),
      .offset        (token_offset[lane]),
      .sin_mem_rdata (sin_mem_rdata[lane]),
      .table_data    (table_data[lane]),
      .factor_re     (factor_re[lane]),
      .factor_im     (factor_im[lane])
    );

    sjc_corrector_rotate u_rotate (
      .clk       (clk),
      .bin_re    (bin_re[BIN_DELAY-1][lane]),
      .bin_im    (bin_im[BIN_DELAY-1][lane]),
      .factor_re (factor_re[lane]),
      .factor_im (factor_im[lane]),
      .output_re (output_re[lane]),
      .output_im (output_im[lane])
    );
  end

  // ==========================================================================
  // Beat attributes
  // ==========================================================================
  logic [TOKEN_DELAY-1:0] delay_valid;
  logic [TOKEN_DELAY-1:0] delay_first;
  logic [TOKEN_DELAY-1:0] delay_last;
  logic [TOKEN_DELAY-1:0] delay_dir;
  logic [5:0]             delay_eout [TOKEN_DELAY];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[TOKEN_DELAY-2:0], token_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_first   <= {delay_first[TOKEN_DELAY-2:0], token_first};
    delay_last    <= {delay_last[TOKEN_DELAY-2:0], token_last};
    delay_dir     <= {delay_dir[TOKEN_DELAY-2:0], token_dir};
    delay_eout[0] <= token_eout;
    for (int d = 1; d < TOKEN_DELAY; d++) begin
      delay_eout[d] <= delay_eout[d-1];
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================
  sjc_corrector_output #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk           (clk),
    .srst_n        (srst_n),
    .arst_n        (arst_n),
    .beat_issue    (beat_issue),
    .output_credit (output_credit),
    .write         (delay_valid[TOKEN_DELAY-1]),
    .write_data    ({output_im[1], output_re[1], output_im[0], output_re[0]}),
    .write_first   (delay_first[TOKEN_DELAY-1]),
    .write_last    (delay_last[TOKEN_DELAY-1]),
    .write_dir     (delay_dir[TOKEN_DELAY-1]),
    .write_eout    (delay_eout[TOKEN_DELAY-1]),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .cnt_output    (cnt_output),
    .ev_sweep_done (ev_sweep_done)
  );

endmodule
