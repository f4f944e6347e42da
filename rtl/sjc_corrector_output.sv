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
  // Occupancy and advance
  // ==========================================================================
  // The ready input has a long way from outside the block, so it reaches only
  // the stream register, its valid and the load flag, each through one gate.
  // Every beat that leaves the pipeline is written into the skid buffer, and
  // the stream register takes the oldest beat not yet presented, or the
  // incoming one. The load flag tells one cycle late which beat was taken, so
  // the advance comes from registers alone and keeps room for two beats.
  localparam int ENTRIES = 2;

  logic                   loaded;
  logic [1:0]             stored;
  logic [1:0]             pending;
  logic [1:0]             stored_next;
  logic                   head;
  logic                   read_index;
  logic                   write_index;
  logic                   has_beat;
  logic                   take;
  logic                   load;
  logic [WIDTH-1:0]       next_word;
  logic [WIDTH-1:0]       skid_word [ENTRIES];

  assign pending      = stored - 2'(loaded);
  assign head         = read_index ^ loaded;
  assign has_beat     = (pending != 2'd0) | incoming;
  assign stored_next  = pending + 2'(incoming);
  assign advance_next = (stored_next < 2'(ENTRIES));
  assign next_word    = (pending != 2'd0) ? skid_word[head] : beat_word;

  // ready path, one gate deep
  assign take = !m_axis_tvalid | m_axis_tready;
  assign load = take & has_beat;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      advance     <= 1'b1;
      loaded      <= 1'b0;
      stored      <= 2'd0;
      read_index  <= 1'b0;
      write_index <= 1'b0;
    end else begin
      advance     <= advance_next;
      loaded      <= load;
      stored      <= stored_next;
      read_index  <= head;
      write_index <= write_index ^ incoming;
    end
  end

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (!srst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= has_beat | (m_axis_tvalid & !m_axis_tready);
    end
  end

  // ==========================================================================
  // Skid buffer and stream register
  // ==========================================================================
  for (genvar i = 0; i < ENTRIES; i++) begin : g_skid
    logic             skid_clock;
    logic [WIDTH-1:0] data;

    sjc_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (incoming & (write_index == 1'(i))),
      .test_mode (test_mode),
      .gclk      (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      data <= beat_word;
    end

    assign skid_word[i] = data;
  end

  // The stream register has no clock gate. Its enable comes from
  // m_axis_tready at the port, and a gate clocked ahead of the tree's leaves
  // would take that time from the port's budget.
  logic stream_enable;

  // loaded in reset too, so that the sideband starts known
  assign stream_enable = load | ~srst_n;

  always_ff @(posedge clk) begin
    if (stream_enable) begin
      m_axis_tdata <= next_word[63:0];
      if (!srst_n) begin
        m_axis_tlast <= 1'b0;
        m_axis_tuser <= '0;
      end else begin
        m_axis_tlast <= next_word[64];
        m_axis_tuser <= next_word[72:65];
      end
    end
  end

  // ==========================================================================
  // Sweep counter and event
  // ==========================================================================
  // The last beat is registered as accepted first, which keeps the counter
  // off the ready path.
  logic last_accepted;
  logic done_delay;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      last_accepted <= 1'b0;
      cnt_output    <= 32'd0;
      done_delay    <= 1'b0;
      ev_sweep_done <= 1'b0;
    end else begin
      last_accepted <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      if (last_accepted) begin
        cnt_output <= cnt_output + 32'd1;
      end
      done_delay    <= last_accepted;
      ev_sweep_done <= last_accepted | done_delay;
    end
  end

endmodule
