// ============================================================================
// sjc_corrector_output.sv : pipeline advance, stream register and counters
// ============================================================================
module sjc_corrector_output (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             arst_n,
  input  logic             test_mode,

  input  logic             beat_valid,
  input  logic [1:0][19:0] beat_re,
  input  logic [1:0][19:0] beat_im,
  input  logic             beat_first,
  input  logic             beat_last,
  input  logic             sweep_dir,
  input  logic [5:0]       sweep_eout,

  output logic             advance,
  output logic             advance_next,

  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tlast,
  output logic [7:0]       m_axis_tuser,

  output logic [31:0]      cnt_output,
  output logic             ev_sweep_done
);

  localparam int WIDTH = 73;

  // ==========================================================================
  // Saturation and beat word
  // ==========================================================================
  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // The exponent and direction of a sweep are taken with its first beat.
  logic [6:0]       held_user;
  logic [6:0]       beat_user;
  logic [WIDTH-1:0] beat_word;
  logic             incoming;

  assign incoming  = advance & beat_valid;
  assign beat_user = beat_first ? {sweep_eout, sweep_dir} : held_user;
  assign beat_word = {beat_user, beat_first, beat_last,
                      saturate(beat_im[1]), saturate(beat_re[1]), saturate(beat_im[0]), saturate(beat_re[0])};

  always_ff @(posedge clk) begin
    if (incoming & beat_first) begin
      held_user <= {sweep_eout, sweep_dir};
    end
  end

  // ==========================================================================
  // Advance
  // ==========================================================================
  // The pipeline steps on a registered advance, so a beat can leave it one
  // cycle after the stream stops. One skid entry takes that beat, and the
  // pipeline stands while the stream register and the skid entry are full.
  logic             skid_valid;
  logic             skid_valid_next;
  logic             valid_next;
  logic             take;
  logic [WIDTH-1:0] skid_word;
  logic             skid_clock;
  logic             stream_clock;

  assign take            = !m_axis_tvalid | m_axis_tready;
  assign valid_next      = take ? (skid_valid | incoming) : 1'b1;
  assign skid_valid_next = take ? (skid_valid & incoming) : (skid_valid | incoming);
  assign advance_next    = !(valid_next & skid_valid_next);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      advance    <= 1'b1;
      skid_valid <= 1'b0;
    end else begin
      advance    <= advance_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (!srst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= valid_next;
    end
  end

  // ==========================================================================
  // Skid entry and stream register
  // ==========================================================================
  sjc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (incoming & (skid_valid | !take)),
    .test_mode (test_mode),
    .gclk      (skid_clock)
  );

  sjc_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (take & (skid_valid | incoming)),
    .test_mode (test_mode),
    .gclk      (stream_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_word <= beat_word;
  end

  always_ff @(posedge stream_clock) begin
    {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= skid_valid ? skid_word : beat_word;
  end

  // ==========================================================================
  // Sweep counter and event
  // ==========================================================================
  logic sweep_done;
  logic done_delay;

  assign sweep_done = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cnt_output    <= 32'd0;
      done_delay    <= 1'b0;
      ev_sweep_done <= 1'b0;
    end else begin
      if (sweep_done) begin
        cnt_output <= cnt_output + 32'd1;
      end
      done_delay    <= sweep_done;
      ev_sweep_done <= sweep_done | done_delay;
    end
  end

endmodule
