// ============================================================================
// sjc_capture.sv : input framing, windowing and sweep buffer writes
// ============================================================================
module sjc_capture
  import sjc_pkg::*;
(
  input  logic              clk,
  input  logic              srst_n,

  input  logic              s_axis_tvalid,
  input  logic [63:0]       s_axis_tdata,
  input  logic [1:0]        s_axis_tuser,

  input  logic              cfg_enable,
  input  logic [9:0]        cfg_window_start,
  input  logic [3:0]        cfg_update_shift,
  input  logic              cfg_update_en,
  input  logic              cfg_correct_en,
  input  logic [3:0]        cfg_fit_threshold,
  input  logic [1:0]        cfg_clear_pulse,
  input  logic              bist_active,

  input  logic              win_req,
  input  logic              win_write,
  input  logic [8:0]        win_addr,
  input  logic [63:0]       win_wdata,
  output logic              win_ack,
  output logic              win_error,
  output logic [63:0]       win_rdata,

  output logic [1:0]        win_ce,
  output logic [1:0]        win_we,
  output logic [1:0][7:0]   win_mem_addr,
  output logic [1:0][63:0]  win_mem_wdata,
  input  logic [1:0][63:0]  win_mem_rdata,

  output logic [3:0]        swb_ce,
  output logic [3:0]        swb_we,
  output logic [3:0][7:0]   swb_addr,
  output logic [3:0][63:0]  swb_wdata,

  output logic              sweep_ready,
  output logic              sweep_half,
  output sjc_desc_t         sweep_desc,
  input  logic              sweep_release,
  input  logic              release_half,

  output logic [31:0]       cnt_accepted,
  output logic [31:0]       cnt_dropped,
  output logic [31:0]       cnt_framing,
  output logic              ev_drop,
  output logic              ev_framing
);

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic        port_valid;
  logic [63:0] port_data;
  logic [1:0]  port_user;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_user <= s_axis_tuser;
  end

  // ==========================================================================
  // Framing
  // ==========================================================================
  logic       in_sweep;
  logic       sweep_direction;
  logic [8:0] beat_count;
  logic       start_beat;
  logic       beat_valid;
  logic       beat_dir;
  logic [8:0] beat_index;
  logic [8:0] beat_word;
  logic       framing_error;

  // With capture disabled a start flag is an ordinary beat.
  assign start_beat    = port_valid & port_user[0] & cfg_enable;
  assign beat_valid    = port_valid & (start_beat | in_sweep);
  assign beat_dir      = start_beat ? port_user[1] : sweep_direction;
  assign beat_index    = start_beat ? 9'd0 : beat_count;
  assign framing_error = start_beat & in_sweep;

  // word 511 - b of a backward sweep
  assign beat_word = beat_index ^ {9{beat_dir}};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_sweep        <= 1'b0;
      sweep_direction <= 1'b0;
      beat_count      <= '0;
    end else if (start_beat) begin
      in_sweep        <= 1'b1;
      sweep_direction <= port_user[1];
      beat_count      <= 9'd1;
    end else if (beat_valid) begin
      beat_count <= beat_count + 9'd1;
      if (beat_count == 9'd511) begin
        in_sweep <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Windowing
  // ==========================================================================
  logic        windowed_valid;
  logic        windowed_start;
  logic        windowed_dir;
  logic [63:0] windowed_data;

  sjc_capture_window u_window (
    .clk           (clk),
    .srst_n        (srst_n),
    .beat_valid    (beat_valid),
    .beat_start    (start_beat),
    .beat_dir      (beat_dir),
    .beat_word     (beat_word),
    .beat_data     (port_data),
    .win_req       (win_req),
    .win_write     (win_write),
    .win_addr      (win_addr),
    .win_wdata     (win_wdata),
    .win_ack       (win_ack),
    .win_error     (win_error),
    .win_rdata     (win_rdata),
    .win_ce        (win_ce),
    .win_we        (win_we),
    .win_mem_addr  (win_mem_addr),
    .win_mem_wdata (win_mem_wdata),
    .win_mem_rdata (win_mem_rdata),
    .out_valid     (windowed_valid),
    .out_start     (windowed_start),
    .out_dir       (windowed_dir),
    .out_data      (windowed_data)
  );

  // ==========================================================================
  // Skid buffer and sweep buffer
  // ==========================================================================
  sjc_capture_buffer u_buffer (
    .clk               (clk),
    .srst_n            (srst_n),
    .in_valid          (windowed_valid),
    .in_start          (windowed_start),
    .in_dir            (windowed_dir),
    .in_data           (windowed_data),
    .cfg_window_start  (cfg_window_start),
    .cfg_update_shift  (cfg_update_shift),
    .cfg_update_en     (cfg_update_en),
    .cfg_correct_en    (cfg_correct_en),
    .cfg_fit_threshold (cfg_fit_threshold),
    .cfg_clear_pulse   (cfg_clear_pulse),
    .bist_active       (bist_active),
    .swb_ce            (swb_ce),
    .swb_we            (swb_we),
    .swb_addr          (swb_addr),
    .swb_wdata         (swb_wdata),
    .sweep_ready       (sweep_ready),
    .sweep_half        (sweep_half),
    .sweep_desc        (sweep_desc),
    .sweep_release     (sweep_release),
    .release_half      (release_half),
    .cnt_accepted      (cnt_accepted),
    .cnt_dropped       (cnt_dropped),
    .ev_drop           (ev_drop)
  );

  // ==========================================================================
  // Framing errors
  // ==========================================================================
  logic framing_seen;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cnt_framing  <= '0;
      framing_seen <= 1'b0;
      ev_framing   <= 1'b0;
    end else begin
      if (framing_error) begin
        cnt_framing <= cnt_framing + 32'd1;
      end
      framing_seen <= framing_error;
      ev_framing   <= framing_error | framing_seen;
    end
  end

endmodule
