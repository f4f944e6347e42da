// ============================================================================
// sjc_tracker.sv : mirror tracker, phase and slope of the window
// ============================================================================
module sjc_tracker #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               srst_n,

  input  logic               spec_we,
  input  logic               spec_half,
  input  logic [8:0]         spec_word,
  input  logic [63:0]        spec_wdata,
  input  logic [5:0]         spec_exp_even,
  input  logic [5:0]         spec_exp_odd,
  input  logic               spec_first,
  input  logic               spec_last,
  input  sjc_pkg::sjc_desc_t spec_desc,

  output logic [1:0]         ref_ren,
  output logic [1:0]         ref_wen,
  output logic [1:0][4:0]    ref_raddr,
  output logic [1:0][4:0]    ref_waddr,
  output logic [1:0][45:0]   ref_wdata,
  input  logic [1:0][45:0]   ref_rdata,

  output logic               fit_valid,
  output logic [2:0]         fit_tag,
  output logic               fit_apply,
  output logic [23:0]        fit_phase0,
  output logic [23:0]        fit_slope,

  output logic [9:0]         res_peak_bin,
  output logic [23:0]        res_phase,
  output logic [23:0]        res_slope,
  output logic [31:0]        res_peak_power,
  output logic               res_dir,
  output logic               ev_fit
);

  // ==========================================================================
  // Window pairs
  // ==========================================================================
  logic               first_seen;
  logic               first_parity;
  sjc_pkg::sjc_desc_t first_desc;
  logic               issue_enable;
  logic               restart;
  logic               proc_parity;
  logic [9:0]         proc_start;
  sjc_pkg::sjc_desc_t proc_desc;
  logic               pick_valid;
  logic [4:0]         pick_index;
  logic               pair_valid;
  logic [4:0]         pair_index;
  logic [9:0]         pair_bin;
  logic [37:0]        pair_bin_data;
  logic [37:0]        pair_partner_data;

  sjc_tracker_capture #(
    .LANES (LANES)
  ) u_capture (
    .clk               (clk),
    .srst_n            (srst_n),
    .spec_we           (spec_we),
    .spec_word         (spec_word),
    .spec_wdata        (spec_wdata),
    .spec_exp_even     (spec_exp_even),
    .spec_exp_odd      (spec_exp_odd),
    .spec_first        (spec_first),
    .spec_desc         (spec_desc),
    .first_seen        (first_seen),
    .first_parity      (first_parity),
    .first_desc        (first_desc),
    .issue_enable      (issue_enable),
    .issue_parity      (proc_parity),
    .issue_start       (proc_start),
    .pick_valid        (pick_valid),
    .pick_index        (pick_index),
    .pair_valid        (pair_valid),
    .pair_index        (pair_index),
    .pair_bin          (pair_bin),
    .pair_bin_data     (pair_bin_data),
    .pair_partner_data (pair_partner_data)
  );

  // ==========================================================================
  // Sweep sequence
  // ==========================================================================
  // One sweep at a time is prepared, fitted and written back. The next sweep's
  // pairs keep arriving in the pair store meanwhile and wait there.
  typedef enum logic [1:0] {
    IDLE,
    PREP,
    RUN,
    UPDATE
  } state_t;

  state_t             state;
  logic               pending_valid;
  logic               pending_parity;
  sjc_pkg::sjc_desc_t pending_desc;
  logic               prep_start;
  logic               prep_done;
  logic               update_start;
  logic               update_done;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state         <= IDLE;
      pending_valid <= 1'b0;
      restart       <= 1'b0;
      prep_start    <= 1'b0;
      update_start  <= 1'b0;
    end else begin
      restart      <= 1'b0;
      prep_start   <= 1'b0;
      update_start <= 1'b0;
      case (state)
        IDLE: begin
          if (pending_valid) begin
            pending_valid <= 1'b0;
            if (pending_desc.clear) begin
              state   <= RUN;
              restart <= 1'b1;
            end else begin
              state      <= PREP;
              prep_start <= 1'b1;
            end
          end
        end
        PREP: begin
          if (prep_done) begin
            state   <= RUN;
            restart <= 1'b1;
          end
        end
        RUN: begin
          if (fit_valid) begin
            if (proc_desc.clear || proc_desc.update_en) begin
              state        <= UPDATE;
              update_start <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (update_done) begin
            state <= IDLE;
          end
        end
      endcase
      if (first_seen) begin
        pending_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_seen) begin
      pending_desc   <= first_desc;
      pending_parity <= first_parity;
    end
    if ((state == IDLE) && pending_valid) begin
      proc_desc   <= pending_desc;
      proc_parity <= pending_parity;
      proc_start  <= (pending_desc.window_start > 10'd992) ? 10'd992 : pending_desc.window_start;
    end
  end

  assign issue_enable = (state == RUN) & ~restart;

  // ==========================================================================
  // Reference port
  // ==========================================================================
  logic               prep_read;
  logic [4:0]         prep_address;
  logic               update_read;
  logic [4:0]         update_address;
  logic               read_request;
  logic [4:0]         read_address;
  logic [1:0][45:0]   read_data;
  logic [45:0]        ref_word;

  assign read_request = prep_read | update_read | pick_valid;
  assign read_address = prep_read ? prep_address : (update_read ? update_address : pick_index);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ref_ren <= 2'b00;
    end else begin
      ref_ren[0] <= read_request & ~proc_desc.dir;
      ref_ren[1] <= read_request & proc_desc.dir;
    end
  end

  always_ff @(posedge clk) begin
    ref_raddr[0] <= read_address;
    ref_raddr[1] <= read_address;
    read_data    <= ref_rdata;
  end

  assign ref_word = read_data[proc_desc.dir];

  // ==========================================================================
  // Window bins
  // ==========================================================================
  logic               bin_valid;
  logic [4:0]         bin_index;
  logic signed [17:0] bin_re;
  logic signed [17:0] bin_im;
  logic               aligned_valid;
  logic [4:0]         aligned_index;
  logic signed [21:0] aligned_re;
  logic signed [21:0] aligned_im;
  logic signed [21:0] peak_re;
  logic signed [21:0] peak_im;

  sjc_tracker_split u_split (
    .clk               (clk),
    .srst_n            (srst_n),
    .pair_valid        (pair_valid),
    .pair_index        (pair_index),
    .pair_bin          (pair_bin),
    .pair_bin_data     (pair_bin_data),
    .pair_partner_data (pair_partner_data),
    .bin_valid         (bin_valid),
    .bin_index         (bin_index),
    .bin_re            (bin_re),
    .bin_im            (bin_im),
    .aligned_valid     (aligned_valid),
    .aligned_index     (aligned_index),
    .aligned_re        (aligned_re),
    .aligned_im        (aligned_im),
    .peak_re           (peak_re),
    .peak_im           (peak_im)
  );

  logic [4:0]         peak_index;
  logic [31:0]        peak_power;

  sjc_tracker_peak u_peak (
    .clk           (clk),
    .srst_n        (srst_n),
    .restart       (restart),
    .aligned_valid (aligned_valid),
    .aligned_index (aligned_index),
    .aligned_re    (peak_re),
    .aligned_im    (peak_im),
    .peak_index    (peak_index),
    .peak_power    (peak_power)
  );

  // ==========================================================================
  // Phases
  // ==========================================================================
  logic signed [5:0]  ref_shift;
  logic               vector_valid;
  logic [4:0]         vector_tag;
  logic signed [23:0] vector_x;
  logic signed [23:0] vector_y;
  logic [23:0]        vector_angle;

  sjc_tracker_product u_product (
    .clk          (clk),
    .srst_n       (srst_n),
    .ref_word     (ref_word),
    .ref_shift    (ref_shift),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .vector_valid (vector_valid),
    .vector_tag   (vector_tag),
    .vector_x     (vector_x),
    .vector_y     (vector_y),
    .vector_angle (vector_angle)
  );

  logic               rotate_valid;
  logic [4:0]         rotate_tag;
  logic signed [23:0] rotate_x;
  logic signed [23:0] rotate_y;
  logic [23:0]        rotate_angle;
  logic               cordic_valid;
  logic               cordic_rotate;
  logic [4:0]         cordic_tag;
  logic signed [23:0] cordic_x;
  logic signed [23:0] cordic_y;
  logic [23:0]        cordic_angle;

  sjc_cordic #(.TAG_WIDTH(5)) u_cordic (
    .clk          (clk),
    .srst_n       (srst_n),
    .vector_valid (vector_valid),
    .vector_tag   (vector_tag),
    .vector_x     (vector_x),
    .vector_y     (vector_y),
    .vector_angle (vector_angle),
    .rotate_valid (rotate_valid),
    .rotate_tag   (rotate_tag),
    .rotate_x     (rotate_x),
    .rotate_y     (rotate_y),
    .rotate_angle (rotate_angle),
    .out_valid    (cordic_valid),
    .out_rotate   (cordic_rotate),
    .out_tag      (cordic_tag),
    .out_x        (cordic_x),
    .out_y        (cordic_y),
    .out_angle    (cordic_angle)
  );

  // ==========================================================================
  // Fit
  // ==========================================================================
  logic [31:0][22:0]  slope_coeff;
  logic [31:0][23:0]  mean_coeff;
  logic [4:0]         base;
  logic [25:0]        center;
  logic [30:0][4:0]   next_bin;

  sjc_tracker_prep u_prep (
    .clk          (clk),
    .srst_n       (srst_n),
    .start        (prep_start),
    .threshold    (proc_desc.fit_threshold),
    .window_start (proc_start),
    .read_request (prep_read),
    .read_address (prep_address),
    .ref_word     (ref_word),
    .done         (prep_done),
    .ref_shift    (ref_shift),
    .slope_coeff  (slope_coeff),
    .mean_coeff   (mean_coeff),
    .base         (base),
    .center       (center),
    .next_bin     (next_bin)
  );

  sjc_tracker_fit u_fit (
    .clk           (clk),
    .srst_n        (srst_n),
    .restart       (restart),
    .sweep_clear   (proc_desc.clear),
    .sweep_correct (proc_desc.correct_en),
    .slope_coeff   (slope_coeff),
    .mean_coeff    (mean_coeff),
    .base          (base),
    .center        (center),
    .next_bin      (next_bin),
    .phase_valid   (cordic_valid & ~cordic_rotate),
    .phase_index   (cordic_tag),
    .phase_angle   (cordic_angle),
    .fit_valid     (fit_valid),
    .fit_apply     (fit_apply),
    .fit_phase0    (fit_phase0),
    .fit_slope     (fit_slope)
  );

  assign fit_tag = proc_desc.tag;

  // ==========================================================================
  // Reference update
  // ==========================================================================
  sjc_tracker_update u_update (
    .clk           (clk),
    .srst_n        (srst_n),
    .aligned_valid (aligned_valid),
    .aligned_index (aligned_index),
    .aligned_re    (aligned_re),
    .aligned_im    (aligned_im),
    .start         (update_start),
    .sweep_clear   (proc_desc.clear),
    .direction     (proc_desc.dir),
    .window_start  (proc_start),
    .update_shift  (proc_desc.update_shift),
    .phase0        (fit_phase0),
    .slope         (fit_slope),
    .rotate_valid  (rotate_valid),
    .rotate_tag    (rotate_tag),
    .rotate_x      (rotate_x),
    .rotate_y      (rotate_y),
    .rotate_angle  (rotate_angle),
    .cordic_valid  (cordic_valid),
    .cordic_rotate (cordic_rotate),
    .cordic_tag    (cordic_tag),
    .cordic_x      (cordic_x),
    .cordic_y      (cordic_y),
    .read_request  (update_read),
    .read_address  (update_address),
    .ref_word      (ref_word),
    .write_enable  (ref_wen),
    .write_address (ref_waddr[0]),
    .write_data    (ref_wdata[0]),
    .done          (update_done)
  );

  assign ref_waddr[1] = ref_waddr[0];
  assign ref_wdata[1] = ref_wdata[0];

  // ==========================================================================
  // Status
  // ==========================================================================
  logic fit_seen;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fit_seen <= 1'b0;
      ev_fit   <= 1'b0;
    end else begin
      fit_seen <= fit_valid;
      ev_fit   <= fit_valid | fit_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_valid) begin
      res_peak_bin   <= proc_start + {5'd0, peak_index};
      res_peak_power <= peak_power;
      res_phase      <= fit_phase0;
      res_slope      <= fit_slope;
      res_dir        <= proc_desc.dir;
    end
  end

endmodule
