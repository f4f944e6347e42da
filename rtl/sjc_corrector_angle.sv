// ============================================================================
// sjc_corrector_angle.sv : fits, beat issue, angles and table port
// ============================================================================
module sjc_corrector_angle (
  input  logic                  clk,
  input  logic                  pipe_clock,
  input  logic                  srst_n,
  input  logic                  test_mode,

  input  logic                  fit_valid,
  input  logic [2:0]            fit_tag,
  input  logic                  fit_apply,
  input  logic [23:0]           fit_phase0,
  input  logic [23:0]           fit_slope,

  input  logic                  sweep_start,
  input  logic                  sweep_half,
  input  logic [1:0][5:0]       half_eout,
  input  logic [1:0][2:0]       half_tag,
  input  logic [1:0]            half_dir,
  input  logic [1:0]            half_correct,

  input  logic                  beat_available,
  input  logic                  advance,
  input  logic                  advance_next,
  input  logic                  stage1_valid,
  input  logic                  stage2_valid,
  output logic                  beat_issue,

  output logic                  token_first,
  output logic                  token_last,
  output logic                  token_dir,
  output logic [1:0][1:0]       token_quadrant,
  output logic [1:0][13:0]      token_offset,
  output logic                  sweep_dir,
  output logic [5:0]            sweep_eout,

  output logic [1:0]            sin_ce,
  output logic [1:0]            sin_we,
  output logic [1:0][7:0]       sin_mem_addr,
  output logic [1:0][31:0]      sin_mem_wdata,
  input  logic [31:0]           table_rdata,

  input  logic                  sin_req,
  input  logic                  sin_write,
  input  logic [7:0]            sin_addr,
  input  logic [31:0]           sin_wdata,
  output logic                  sin_ack,
  output logic                  sin_error,
  output logic [31:0]           sin_rdata
);

  // ==========================================================================
  // Fits by tag
  // ==========================================================================
  logic [7:0]        fit_stored;
  logic [7:0]        stored_apply;
  logic [7:0][23:0]  stored_phase0;
  logic [7:0][23:0]  stored_slope;

  for (genvar t = 0; t < 8; t++) begin : g_fit
    logic        fit_clock;
    logic        apply;
    logic [23:0] phase0;
    logic [23:0] slope;

    sjc_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (fit_valid & (fit_tag == 3'(t))),
      .test_mode (test_mode),
      .gclk      (fit_clock)
    );

    always_ff @(posedge fit_clock) begin
      apply  <= fit_apply;
      phase0 <= fit_phase0;
      slope  <= fit_slope;
    end

    assign stored_apply[t]  = apply;
    assign stored_phase0[t] = phase0;
    assign stored_slope[t]  = slope;
  end

  // ==========================================================================
  // Sweeps waiting for their fit
  // ==========================================================================
  // A fit that arrives for the sweep at the head of the queue is taken as
  // it arrives, which saves the cycle of the store.
  logic [1:0]       queue_count;
  logic [1:0][2:0]  queue_tag;
  logic [1:0]       queue_dir;
  logic [1:0]       queue_correct;
  logic [1:0][5:0]  queue_eout;
  logic [1:0]       queue_free;
  logic             head_match;
  logic             prepare;
  logic             prepared;

  assign head_match = fit_valid & (fit_tag == queue_tag[0]);
  assign prepare    = !prepared & (queue_count != 2'd0) & (fit_stored[queue_tag[0]] | head_match);
  assign queue_free = queue_count - 2'(prepare);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fit_stored  <= 8'd0;
      queue_count <= 2'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (prepare & (queue_tag[0] == 3'(t))) begin
          fit_stored[t] <= 1'b0;
        end else if (fit_valid & (fit_tag == 3'(t))) begin
          fit_stored[t] <= 1'b1;
        end
      end
      queue_count <= queue_count + 2'(sweep_start) - 2'(prepare);
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      queue_tag[0]     <= queue_tag[1];
      queue_dir[0]     <= queue_dir[1];
      queue_correct[0] <= queue_correct[1];
      queue_eout[0]    <= queue_eout[1];
    end
    if (sweep_start) begin
      queue_tag[queue_free[0]]     <= half_tag[sweep_half];
      queue_dir[queue_free[0]]     <= half_dir[sweep_half];
      queue_correct[queue_free[0]] <= half_correct[sweep_half];
      queue_eout[queue_free[0]]    <= half_eout[sweep_half];
    end
  end

  // ==========================================================================
  // Start angle and bin step
  // ==========================================================================
  // Forward turns by -theta, backward by theta plus pi k / 1024 (8192 a bin).
  // Half a table step (8192) is added once so that the table index rounds.
  logic [23:0] prepared_base;
  logic [23:0] prepared_delta;
  logic        prepared_dir;
  logic [5:0]  prepared_eout;
  logic        apply;
  logic [23:0] phase0;
  logic [23:0] slope;

  assign apply  = (head_match ? fit_apply : stored_apply[queue_tag[0]]) & queue_correct[0];
  assign phase0 = !apply ? 24'd0 : head_match ? fit_phase0 : stored_phase0[queue_tag[0]];
  assign slope  = !apply ? 24'd0 : head_match ? fit_slope : stored_slope[queue_tag[0]];

  always_ff @(posedge clk) begin
    if (prepare) begin
      prepared_base  <= (queue_dir[0] ? phase0 : ~phase0) + (queue_dir[0] ? 24'd8192 : 24'd8193);
      prepared_delta <= (queue_dir[0] ? slope : ~slope) + (queue_dir[0] ? 24'd8192 : 24'd1);
      prepared_dir   <= queue_dir[0];
      prepared_eout  <= queue_eout[0];
    end
  end

  // ==========================================================================
  // Beat issue
  // ==========================================================================
  logic [8:0]       beat;
  logic             first;
  logic [23:1]      step;
  logic [1:0][23:0] angle;
  logic [1:0][23:0] angle_next;

  assign first         = (beat == 9'd0);
  assign beat_issue    = beat_available & advance & (!first | prepared);
  assign angle_next[0] = first ? prepared_base : angle[0] + {step, 1'b0};
  assign angle_next[1] = (first ? prepared_base : angle[1]) + (first ? prepared_delta : {step, 1'b0});

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat     <= 9'd0;
      prepared <= 1'b0;
    end else begin
      if (beat_issue) begin
        beat <= beat + 9'd1;
      end
      if (prepare) begin
        prepared <= 1'b1;
      end else if (beat_issue & first) begin
        prepared <= 1'b0;
      end
    end
  end

  // The sweep's direction and exponent stay here until its next sweep
  // starts, more than a pipeline length after its first beat.
  always_ff @(posedge clk) begin
    if (beat_issue) begin
      angle <= angle_next;
      if (first) begin
        step       <= prepared_delta[22:0];
        sweep_dir  <= prepared_dir;
        sweep_eout <= prepared_eout;
      end
    end
  end

  // token of the issued beat, first pipeline stage
  always_ff @(posedge pipe_clock) begin
    token_first <= first;
    token_last  <= (beat == 9'd511);
    token_dir   <= first ? prepared_dir : sweep_dir;
    for (int l = 0; l < 2; l++) begin
      token_quadrant[l] <= angle_next[l][23:22];
      token_offset[l]   <= angle_next[l][13:0];
    end
  end

  // ==========================================================================
  // Table port
  // ==========================================================================
  // A beat reads the tables in the cycle in which it leaves the first stage,
  // so a stall holds the table outputs. A load takes the port only while no
  // beat waits in the first stage and no stalled beat waits on the table
  // output, and the rotation has priority.
  logic stage1_next;
  logic stage2_next;
  logic beat_read;
  logic load_pending;
  logic load_go;

  assign stage1_next = advance ? beat_issue : stage1_valid;
  assign stage2_next = advance ? stage1_valid : stage2_valid;
  assign beat_read   = stage1_next & advance_next;
  assign load_go     = load_pending & !stage1_next & (!stage2_next | advance_next);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sin_ce <= 2'b00;
      sin_we <= 2'b00;
    end else begin
      sin_ce <= beat_read ? 2'b11 : (load_go ? {sin_write, 1'b1} : 2'b00);
      sin_we <= (load_go & sin_write) ? 2'b11 : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (beat_issue) begin
        sin_mem_addr[l] <= angle_next[l][21:14];
      end else if (load_go) begin
        sin_mem_addr[l] <= sin_addr;
      end
      if (load_go) begin
        sin_mem_wdata[l] <= sin_wdata;
      end
    end
  end

  // ==========================================================================
  // Load handshake
  // ==========================================================================
  // Back-to-back sweeps with the output always ready free the port only at a
  // boundary where a sweep's latency grows, so a request that has waited 64
  // cycles gets sin_ack with sin_error and no access, bounding the bus wait.
  logic       load_busy;
  logic [2:0] load_stage;
  logic [5:0] load_wait;
  logic       load_abandon;

  assign load_pending = sin_req & !sin_ack & !load_busy;
  assign load_abandon = load_pending & !load_go & (load_wait == 6'd63);

  always_ff @(posedge clk) begin
    if (!srst_n | !load_pending) begin
      load_wait <= 6'd0;
    end else begin
      load_wait <= load_wait + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      load_busy  <= 1'b0;
      load_stage <= 3'd0;
      sin_ack    <= 1'b0;
      sin_error  <= 1'b0;
    end else begin
      load_stage <= {load_stage[1:0], load_go};
      if (load_go) begin
        load_busy <= 1'b1;
      end else if (load_stage[2]) begin
        load_busy <= 1'b0;
      end
      if (load_stage[2] | load_abandon) begin
        sin_ack   <= 1'b1;
        sin_error <= load_abandon;
      end else if (!sin_req) begin
        sin_ack   <= 1'b0;
        sin_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_stage[1]) begin
      sin_rdata <= table_rdata;
    end
  end

endmodule
