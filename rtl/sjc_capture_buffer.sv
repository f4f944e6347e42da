// ============================================================================
// sjc_capture_buffer.sv : skid buffer, sweep-buffer halves and hand-off
// ============================================================================
module sjc_capture_buffer
  import sjc_pkg::*;
(
  input  logic              clk,
  input  logic              srst_n,

  // windowed beats
  input  logic              in_valid,
  input  logic              in_start,
  input  logic              in_dir,
  input  logic [63:0]       in_data,

  // per-sweep configuration
  input  logic [9:0]        cfg_window_start,
  input  logic [3:0]        cfg_update_shift,
  input  logic              cfg_update_en,
  input  logic              cfg_correct_en,
  input  logic [3:0]        cfg_fit_threshold,
  input  logic [1:0]        cfg_clear_pulse,
  input  logic              bist_active,

  // sweep buffer write side
  output logic [3:0]        swb_ce,
  output logic [3:0]        swb_we,
  output logic [3:0][7:0]   swb_addr,
  output logic [3:0][63:0]  swb_wdata,

  // hand-off
  output logic              sweep_ready,
  output logic              sweep_half,
  output sjc_desc_t         sweep_desc,
  input  logic              sweep_release,
  input  logic              release_half,

  // status
  output logic [31:0]       cnt_accepted,
  output logic [31:0]       cnt_dropped,
  output logic              ev_drop
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [3:0] SKID_DEPTH   = 4'd8;
  localparam logic [9:0] WINDOW_LIMIT = 10'd992;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  logic [SKID_DEPTH-1:0][63:0] skid_data;
  logic [SKID_DEPTH-1:0]       skid_start;
  logic [SKID_DEPTH-1:0]       skid_dir;
  logic [SKID_DEPTH-1:0]       skid_drop;
  logic [2:0]                  read_pointer;
  logic [2:0]                  write_pointer;
  logic [3:0]                  skid_count;
  logic                        discard_sweep;

  logic                        head_valid;
  logic                        head_start;
  logic                        head_dir;
  logic                        head_drop;
  logic [63:0]                 head_data;

  logic                        arriving;
  logic                        overflow;
  logic                        bist_drop;
  logic                        drop;
  logic                        push;
  logic                        pop;

  assign head_valid = skid_count != 4'd0;
  assign head_start = skid_start[read_pointer];
  assign head_dir   = skid_dir[read_pointer];
  assign head_drop  = skid_drop[read_pointer];
  assign head_data  = skid_data[read_pointer];

  // Beats of a dropped sweep are discarded until the next start beat.
  assign arriving  = in_valid & (in_start | ~discard_sweep);
  assign overflow  = arriving & (skid_count == SKID_DEPTH) & ~pop;
  assign bist_drop = arriving & in_start & bist_active & ~overflow;
  assign drop      = overflow | bist_drop;
  assign push      = arriving & ~overflow;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      skid_count    <= '0;
      discard_sweep <= 1'b0;
    end else begin
      if (overflow) begin
        read_pointer  <= '0;
        write_pointer <= '0;
        skid_count    <= '0;
      end else begin
        if (pop) begin
          read_pointer <= read_pointer + 3'd1;
        end
        if (push) begin
          write_pointer <= write_pointer + 3'd1;
        end
        skid_count <= skid_count + {3'd0, push} - {3'd0, pop};
      end

      if (drop) begin
        discard_sweep <= 1'b1;
      end else if (arriving & in_start) begin
        discard_sweep <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[write_pointer]  <= in_data;
      skid_start[write_pointer] <= in_start;
      skid_dir[write_pointer]   <= in_dir;
      skid_drop[write_pointer]  <= bist_drop;
    end
  end

  // ==========================================================================
  // Half ownership
  // ==========================================================================
  logic       writing;
  logic       write_half;
  logic [8:0] write_count;
  logic [1:0] half_free;
  logic       last_half;
  logic       abort;
  logic [1:0] available;
  logic       accept;
  logic       accept_half;
  logic       write_beat;
  logic       last_beat;
  logic [8:0] beat_index;
  logic [1:0] release_mask;
  logic [1:0] abort_mask;
  logic [1:0] accept_mask;

  logic       sweep_dir;
  logic       sweep_clear;
  logic       sweep_correct_en;
  logic       sweep_update_en;
  logic [3:0] sweep_update_shift;
  logic [9:0] sweep_window_start;
  logic [3:0] sweep_fit_threshold;
  logic [2:0] tag;

  // A start beat at the head while a sweep is being written ends that sweep
  // as a framing error and frees its half at once.
  assign abort        = head_valid & head_start & writing;
  assign release_mask = {sweep_release & release_half, sweep_release & ~release_half};
  assign abort_mask   = {abort & write_half, abort & ~write_half};
  assign available    = half_free | release_mask | abort_mask;

  always_comb begin
    if (available[~last_half]) begin
      accept_half = ~last_half;
    end else begin
      accept_half = last_half;
    end
  end

  assign accept      = head_valid & head_start & ~head_drop & (|available);
  assign accept_mask = {accept & accept_half, accept & ~accept_half};
  assign pop         = head_valid & (~head_start | head_drop | accept);
  assign write_beat  = head_valid & (head_start ? accept : writing);
  assign beat_index  = head_start ? 9'd0 : write_count;
  assign last_beat   = write_beat & ~head_start & (write_count == 9'd511);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      writing     <= 1'b0;
      write_half  <= 1'b0;
      write_count <= '0;
      half_free   <= 2'b11;
      last_half   <= 1'b1;
    end else begin
      half_free <= (half_free | release_mask | abort_mask) & ~accept_mask;
      if (accept) begin
        writing     <= 1'b1;
        write_half  <= accept_half;
        write_count <= 9'd1;
        last_half   <= accept_half;
      end else if (abort | last_beat) begin
        writing <= 1'b0;
      end else if (write_beat) begin
        write_count <= write_count + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Sweep buffer writes
  // ==========================================================================
  logic       target_half;
  logic [1:0] target_macro;

  assign target_half  = head_start ? accept_half : write_half;
  assign target_macro = {target_half, beat_index[8]};

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (!srst_n) begin
        swb_ce[m] <= 1'b0;
        swb_we[m] <= 1'b0;
      end else begin
        swb_ce[m] <= write_beat & (target_macro == m[1:0]);
        swb_we[m] <= write_beat & (target_macro == m[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      swb_addr[m]  <= beat_index[7:0];
      swb_wdata[m] <= head_data;
    end
  end

  // ==========================================================================
  // Input normalization
  // ==========================================================================
  logic [14:0] beat_magnitude;
  logic [14:0] magnitude;
  logic [14:0] magnitude_next;
  logic [3:0]  norm;

  always_comb begin
    beat_magnitude = '0;
    for (int i = 0; i < 4; i++) begin
      beat_magnitude = beat_magnitude | (head_data[16*i +: 15] ^ {15{head_data[16*i+15]}});
    end
  end

  assign magnitude_next = head_start ? beat_magnitude : (magnitude | beat_magnitude);

  always_ff @(posedge clk) begin
    if (write_beat) begin
      magnitude <= magnitude_next;
    end
  end

  // leading zeros of the 15-bit magnitude
  always_comb begin
    norm = 4'd15;
    for (int k = 0; k < 15; k++) begin
      if (magnitude_next[k]) begin
        norm = 4'(14 - k);
      end
    end
  end

  // ==========================================================================
  // Pending reference clears
  // ==========================================================================
  logic [1:0] clear_seen;
  logic [1:0] clear_event;
  logic [1:0] clear_pending;
  logic [1:0] clear_restore;
  logic [1:0] clear_consume;
  logic [1:0] clear_available;

  assign clear_event     = cfg_clear_pulse & ~clear_seen;
  assign clear_restore   = {abort & sweep_clear & sweep_dir, abort & sweep_clear & ~sweep_dir};
  assign clear_available = clear_pending | clear_restore;
  assign clear_consume   = {accept & head_dir, accept & ~head_dir};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      clear_seen    <= 2'b00;
      clear_pending <= 2'b11;
    end else begin
      clear_seen    <= cfg_clear_pulse;
      clear_pending <= (clear_available & ~clear_consume) | clear_event;
    end
  end

  // ==========================================================================
  // Descriptor
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (accept) begin
      sweep_dir           <= head_dir;
      sweep_clear         <= clear_available[head_dir];
      sweep_correct_en    <= cfg_correct_en;
      sweep_update_en     <= cfg_update_en;
      sweep_update_shift  <= cfg_update_shift;
      sweep_fit_threshold <= cfg_fit_threshold;
      if (cfg_window_start > WINDOW_LIMIT) begin
        sweep_window_start <= WINDOW_LIMIT;
      end else begin
        sweep_window_start <= cfg_window_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sweep_ready <= 1'b0;
      sweep_half  <= 1'b0;
      sweep_desc  <= '0;
      tag         <= '0;
    end else begin
      sweep_ready <= last_beat;
      if (last_beat) begin
        sweep_half               <= write_half;
        sweep_desc.tag           <= tag;
        sweep_desc.dir           <= sweep_dir;
        sweep_desc.clear         <= sweep_clear;
        sweep_desc.correct_en    <= sweep_correct_en;
        sweep_desc.update_en     <= sweep_update_en;
        sweep_desc.update_shift  <= sweep_update_shift;
        sweep_desc.window_start  <= sweep_window_start;
        sweep_desc.fit_threshold <= sweep_fit_threshold;
        sweep_desc.norm          <= norm;
        tag                      <= tag + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Counters and events
  // ==========================================================================
  logic drop_seen;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cnt_accepted <= '0;
      cnt_dropped  <= '0;
      drop_seen    <= 1'b0;
      ev_drop      <= 1'b0;
    end else begin
      if (accept) begin
        cnt_accepted <= cnt_accepted + 32'd1;
      end
      if (drop) begin
        cnt_dropped <= cnt_dropped + 32'd1;
      end
      drop_seen <= drop;
      ev_drop   <= drop | drop_seen;
    end
  end

endmodule
