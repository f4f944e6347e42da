// ============================================================================
// sjc_corrector.sv : split, phase correction and output stream
// ============================================================================
module sjc_corrector
  import sjc_pkg::*;
#(
  parameter int LANES = 2
) (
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
  output logic              sin_error,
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
  localparam int FIFO_DEPTH = 48;
  localparam int BIN_WIDTH  = 19;
  localparam int BEAT_WIDTH = 4 * BIN_WIDTH;
  localparam int STAGES     = 8;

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

  sjc_corrector_read #(
    .LANES (LANES)
  ) u_read (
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
  // Rotation pipeline clock
  // ==========================================================================
  // Every register from the beat issue to the rounding steps on one gated
  // clock, so a stall of the stream holds the whole rotation pipeline.
  logic advance;
  logic advance_next;
  logic pipe_clock;

  sjc_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (advance | !srst_n),
    .test_mode (test_mode),
    .gclk      (pipe_clock)
  );

  // ==========================================================================
  // Rate-matching FIFO
  // ==========================================================================
  logic                  beat_available;
  logic                  beat_issue;
  logic [STAGES:1]       stage_valid;
  logic [BEAT_WIDTH-1:0] head_data;

  sjc_corrector_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (BEAT_WIDTH)
  ) u_fifo (
    .clk         (clk),
    .pipe_clock  (pipe_clock),
    .srst_n      (srst_n),
    .test_mode   (test_mode),
    .read_issue  (read_issue),
    .read_credit (read_credit),
    .write       (split_valid),
    .write_data  ({split_im[1], split_re[1], split_im[0], split_re[0]}),
    .issue       (beat_issue),
    .available   (beat_available),
    .pop         (stage_valid[3] & advance),
    .head_data   (head_data)
  );

  // ==========================================================================
  // Angles and table port
  // ==========================================================================
  logic             token_first;
  logic             token_last;
  logic             token_dir;
  logic [1:0][1:0]  token_quadrant;
  logic [1:0][13:0] token_offset;
  logic             sweep_dir;
  logic [5:0]       sweep_eout;

  sjc_corrector_angle u_angle (
    .clk            (clk),
    .pipe_clock     (pipe_clock),
    .srst_n         (srst_n),
    .test_mode      (test_mode),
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
    .advance        (advance),
    .advance_next   (advance_next),
    .stage1_valid   (stage_valid[1]),
    .stage2_valid   (stage_valid[2]),
    .beat_issue     (beat_issue),
    .token_first    (token_first),
    .token_last     (token_last),
    .token_dir      (token_dir),
    .token_quadrant (token_quadrant),
    .token_offset   (token_offset),
    .sweep_dir      (sweep_dir),
    .sweep_eout     (sweep_eout),
    .sin_ce         (sin_ce),
    .sin_we         (sin_we),
    .sin_mem_addr   (sin_mem_addr),
    .sin_mem_wdata  (sin_mem_wdata),
    .table_rdata    (sin_mem_rdata[0]),
    .sin_req        (sin_req),
    .sin_write      (sin_write),
    .sin_addr       (sin_addr),
    .sin_wdata      (sin_wdata),
    .sin_ack        (sin_ack),
    .sin_error      (sin_error),
    .sin_rdata      (sin_rdata)
  );

  // ==========================================================================
  // Beat attributes
  // ==========================================================================
  // Stage 1 is the token itself.
  logic [STAGES:2]      stage_first;
  logic [STAGES:2]      stage_last;
  logic [4:2]           stage_dir;
  logic [4:2][1:0][1:0] stage_quadrant;

  always_ff @(posedge pipe_clock) begin
    if (!srst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], beat_issue};
    end
  end

  always_ff @(posedge pipe_clock) begin
    stage_first    <= {stage_first[STAGES-1:2], token_first};
    stage_last     <= {stage_last[STAGES-1:2], token_last};
    stage_dir      <= {stage_dir[3:2], token_dir};
    stage_quadrant <= {stage_quadrant[3:2], token_quadrant};
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [1:0][18:0] cosine_value;
  logic [1:0][18:0] sine_value;
  logic [1:0][19:0] factor_sum;
  logic [1:0][19:0] rounded_re;
  logic [1:0][19:0] rounded_im;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    sjc_corrector_factor u_factor (
      .pipe_clock    (pipe_clock),
      .offset        (token_offset[lane]),
      .sin_mem_rdata (sin_mem_rdata[lane]),
      .cosine_value  (cosine_value[lane]),
      .sine_value    (sine_value[lane]),
      .factor_sum    (factor_sum[lane])
    );

    sjc_corrector_rotate u_rotate (
      .pipe_clock   (pipe_clock),
      .bin_re       (head_data[2*lane*BIN_WIDTH +: BIN_WIDTH]),
      .bin_im       (head_data[(2*lane+1)*BIN_WIDTH +: BIN_WIDTH]),
      .dir          (stage_dir[4]),
      .quadrant     (stage_quadrant[4][lane]),
      .cosine_value (cosine_value[lane]),
      .sine_value   (sine_value[lane]),
      .factor_sum   (factor_sum[lane]),
      .rounded_re   (rounded_re[lane]),
      .rounded_im   (rounded_im[lane])
    );
  end

  // ==========================================================================
  // Output
  // ==========================================================================
  sjc_corrector_output u_output (
    .clk           (clk),
    .srst_n        (srst_n),
    .arst_n        (arst_n),
    .test_mode     (test_mode),
    .beat_valid    (stage_valid[STAGES]),
    .beat_re       (rounded_re),
    .beat_im       (rounded_im),
    .beat_first    (stage_first[STAGES]),
    .beat_last     (stage_last[STAGES]),
    .sweep_dir     (sweep_dir),
    .sweep_eout    (sweep_eout),
    .advance       (advance),
    .advance_next  (advance_next),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .cnt_output    (cnt_output),
    .ev_sweep_done (ev_sweep_done)
  );

endmodule
