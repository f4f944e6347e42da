// ============================================================================
// sjc_tracker_update.sv : running reference update after the fit
// ============================================================================
module sjc_tracker_update (
  input  logic               clk,
  input  logic               srst_n,

  input  logic               aligned_valid,
  input  logic [4:0]         aligned_index,
  input  logic signed [21:0] aligned_re,
  input  logic signed [21:0] aligned_im,

  input  logic               start,
  input  logic               sweep_clear,
  input  logic               direction,
  input  logic [9:0]         window_start,
  input  logic [3:0]         update_shift,
  input  logic [23:0]        phase0,
  input  logic [23:0]        slope,

  output logic               rotate_valid,
  output logic [4:0]         rotate_tag,
  output logic signed [23:0] rotate_x,
  output logic signed [23:0] rotate_y,
  output logic [23:0]        rotate_angle,

  input  logic               cordic_valid,
  input  logic               cordic_rotate,
  input  logic [4:0]         cordic_tag,
  input  logic signed [23:0] cordic_x,
  input  logic signed [23:0] cordic_y,

  output logic               read_request,
  output logic [4:0]         read_address,
  input  logic [45:0]        ref_word,

  output logic [1:0]         write_enable,
  output logic [4:0]         write_address,
  output logic [45:0]        write_data,

  output logic               done
);

  localparam int SLOTS = 32;
  localparam logic [15:0] GAIN_INVERSE = 16'd39797;

  // --------------------------------------------------------------------------
  // Window bins of the sweep
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][21:0] store_re;
  logic [SLOTS-1:0][21:0] store_im;

  always_ff @(posedge clk) begin
    if (aligned_valid) begin
      store_re[aligned_index] <= aligned_re;
      store_im[aligned_index] <= aligned_im;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    ANGLE,
    ROTATE,
    LOAD
  } step_t;

  step_t      step;
  logic [5:0] count;
  logic [3:0] angle_bit;
  logic       issue_valid;
  logic [4:0] issue_index;
  logic [7:0] issue_history;

  // A rotation eight cycles after another would meet it where the CORDIC
  // turns values back for their second pass, so it waits a cycle.
  assign issue_valid = (((step == ROTATE) & ~issue_history[7]) | (step == LOAD)) & ~count[5];
  assign issue_index = count[4:0];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: begin
          if (start) begin
            step <= sweep_clear ? LOAD : ANGLE;
          end
        end
        ANGLE: begin
          if (angle_bit == 4'd9) begin
            step <= ROTATE;
          end
        end
        default: begin
          if (count[5]) begin
            step <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step == IDLE) begin
      count     <= 6'd0;
      angle_bit <= 4'd0;
    end else if (step == ANGLE) begin
      angle_bit <= angle_bit + 4'd1;
    end else if (issue_valid) begin
      count <= count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      issue_history <= 8'd0;
    end else begin
      issue_history <= {issue_history[6:0], issue_valid & (step == ROTATE)};
    end
  end

  // --------------------------------------------------------------------------
  // Correction angle of each bin
  // --------------------------------------------------------------------------
  // The angle of the window start is -phase0 - slope s, with the product
  // taken one bit of s a cycle.
  logic [23:0] angle;
  logic [9:0]  start_bits;

  assign start_bits = window_start >> angle_bit;

  always_ff @(posedge clk) begin
    if (step == IDLE) begin
      angle <= 24'd0 - phase0;
    end else if (step == ANGLE) begin
      if (start_bits[0]) begin
        angle <= angle - (slope << angle_bit);
      end
    end else if (issue_valid) begin
      angle <= angle - slope;
    end
  end

  // --------------------------------------------------------------------------
  // Issue into the CORDIC
  // --------------------------------------------------------------------------
  logic               load_valid;
  logic               turn_valid;
  logic [4:0]         turn_index;
  logic signed [21:0] turn_re;
  logic signed [21:0] turn_im;
  logic [23:0]        turn_angle;
  logic               half_turn;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      turn_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      turn_valid <= issue_valid & (step == ROTATE);
      load_valid <= issue_valid & (step == LOAD);
    end
  end

  always_ff @(posedge clk) begin
    turn_index <= issue_index;
    turn_re    <= store_re[issue_index];
    turn_im    <= store_im[issue_index];
    turn_angle <= angle;
  end

  assign half_turn    = turn_angle[23] ^ turn_angle[22];
  assign rotate_valid = turn_valid;
  assign rotate_tag   = turn_index;
  assign rotate_x     = half_turn ? -24'(turn_re) : 24'(turn_re);
  assign rotate_y     = half_turn ? -24'(turn_im) : 24'(turn_im);
  assign rotate_angle = {turn_angle[23] ^ half_turn, turn_angle[22:0]};

  // --------------------------------------------------------------------------
  // Gain correction and reference read
  // --------------------------------------------------------------------------
  logic               rotated;
  logic [4:0]         rotated_index;
  logic signed [23:0] rotated_x;
  logic signed [23:0] rotated_y;
  logic signed [39:0] gain_re;
  logic signed [39:0] gain_im;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rotated <= 1'b0;
    end else begin
      rotated <= cordic_valid & cordic_rotate;
    end
  end

  always_ff @(posedge clk) begin
    rotated_index <= cordic_tag;
    rotated_x     <= cordic_x;
    rotated_y     <= cordic_y;
  end

  assign read_request = rotated;
  assign read_address = rotated_index;

  sjc_tracker_mul #(.A_WIDTH(24), .B_WIDTH(16), .B_SIGNED(0)) u_mul_gain_re (
    .clk(clk), .a(rotated_x), .b(GAIN_INVERSE), .product(gain_re));
  sjc_tracker_mul #(.A_WIDTH(24), .B_WIDTH(16), .B_SIGNED(0)) u_mul_gain_im (
    .clk(clk), .a(rotated_y), .b(GAIN_INVERSE), .product(gain_im));

  logic [1:0]      gain_valid;
  logic [1:0][4:0] gain_index;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      gain_valid <= 2'b00;
    end else begin
      gain_valid <= {gain_valid[0], rotated};
    end
  end

  always_ff @(posedge clk) begin
    gain_index <= {gain_index[0], rotated_index};
  end

  function automatic logic signed [21:0] limit(input logic signed [39:0] value);
    logic signed [39:0] rounded;
    rounded = (value + 40'sd32768) >>> 16;
    if (rounded > 40'sd2097151) begin
      limit = 22'sd2097151;
    end else if (rounded < -40'sd2097152) begin
      limit = -22'sd2097152;
    end else begin
      limit = rounded[21:0];
    end
  endfunction

  logic               corrected_valid;
  logic [4:0]         corrected_index;
  logic signed [21:0] corrected_re;
  logic signed [21:0] corrected_im;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      corrected_valid <= 1'b0;
    end else begin
      corrected_valid <= gain_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    corrected_index <= gain_index[1];
    corrected_re    <= limit(gain_re);
    corrected_im    <= limit(gain_im);
  end

  // --------------------------------------------------------------------------
  // Step toward the corrected bin
  // --------------------------------------------------------------------------
  logic               step_valid;
  logic [4:0]         step_index;
  logic signed [23:0] step_re;
  logic signed [23:0] step_im;
  logic signed [22:0] old_re;
  logic signed [22:0] old_im;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= corrected_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_index <= corrected_index;
    old_re     <= ref_word[22:0];
    old_im     <= ref_word[45:23];
    step_re    <= 24'(corrected_re) - 24'(signed'(ref_word[22:0]));
    step_im    <= 24'(corrected_im) - 24'(signed'(ref_word[45:23]));
  end

  logic signed [22:0] new_re;
  logic signed [22:0] new_im;

  assign new_re = 23'(24'(old_re) + (step_re >>> update_shift));
  assign new_im = 23'(24'(old_im) + (step_im >>> update_shift));

  // --------------------------------------------------------------------------
  // Reference write
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_enable <= 2'b00;
    end else begin
      write_enable[0] <= (step_valid | load_valid) & ~direction;
      write_enable[1] <= (step_valid | load_valid) & direction;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      write_address <= turn_index;
      write_data    <= {23'(turn_im), 23'(turn_re)};
    end else begin
      write_address <= step_index;
      write_data    <= {new_im, new_re};
    end
  end

  logic last_write;

  assign last_write = (step_valid | load_valid) & (load_valid ? (turn_index == 5'd31) : (step_index == 5'd31));

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      done <= 1'b0;
    end else begin
      done <= last_write;
    end
  end

endmodule
