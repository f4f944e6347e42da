// ============================================================================
// sjc_tracker_prep.sv : fit weights and coefficients from the reference
// ============================================================================
module sjc_tracker_prep (
  input  logic               clk,
  input  logic               srst_n,

  input  logic               start,
  input  logic [3:0]         threshold,
  input  logic [9:0]         window_start,

  output logic               read_request,
  output logic [4:0]         read_address,
  input  logic [45:0]        ref_word,

  output logic               done,
  output logic signed [5:0]  ref_shift,
  output logic [31:0][22:0]  slope_coeff,
  output logic [31:0][23:0]  mean_coeff,
  output logic [4:0]         base,
  output logic [25:0]        center,
  output logic [30:0][4:0]   next_bin
);

  localparam int SLOTS = 32;

  typedef enum logic [3:0] {
    IDLE,
    NORM,
    POWER,
    WEIGHT,
    DETERMINANT,
    DIVIDE,
    CENTER,
    COEFFICIENTS,
    FINISH
  } step_t;

  // multiplier operations, named by what their product becomes
  typedef enum logic [3:0] {
    OP_NONE,
    OP_SQUARE_RE,
    OP_SQUARE_IM,
    OP_DET_SQUARE,
    OP_DET_MOMENT,
    OP_CENTER,
    OP_TAIL_MOMENT,
    OP_TAIL,
    OP_MEAN,
    OP_SLOPE
  } operation_t;

  step_t      step;
  logic [7:0] count;

  // --------------------------------------------------------------------------
  // Coefficient store
  // --------------------------------------------------------------------------
  // Entry i holds the power of bin i, then its weight, then the coefficients
  // {mean, slope} of difference i. The weight of entry i is read before its
  // coefficients are written.
  logic [SLOTS-1:0][46:0] entry;

  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    assign slope_coeff[i] = entry[i][22:0];
    assign mean_coeff[i]  = entry[i][46:23];
  end

  // --------------------------------------------------------------------------
  // Reference reads
  // --------------------------------------------------------------------------
  // Read data arrives three cycles after the request.
  logic [2:0]      read_valid;
  logic [2:0]      read_last;
  logic [2:0][4:0] read_index;

  assign read_request = ((step == NORM) & ~count[5]) | ((step == POWER) & ~count[6] & ~count[0]);
  assign read_address = (step == NORM) ? count[4:0] : count[5:1];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_valid <= 3'b000;
    end else begin
      read_valid <= {read_valid[1:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    read_index <= {read_index[1:0], read_address};
    read_last  <= {read_last[1:0], (read_address == 5'd31)};
  end

  function automatic logic [22:0] magnitude(input logic [22:0] value);
    magnitude = value[22] ? ~value : value;
  endfunction

  function automatic logic signed [17:0] normalize(input logic signed [22:0] value, input logic signed [5:0] amount);
    logic signed [38:0] wide;
    if (amount[5]) begin
      wide = 39'(value) <<< 6'(-amount);
    end else begin
      wide = 39'(value) >>> amount;
    end
    normalize = wide[17:0];
  endfunction

  function automatic logic [17:0] absolute(input logic signed [17:0] value);
    absolute = value[17] ? 18'(-value) : 18'(value);
  endfunction

  // normalization scan
  logic [22:0] merged;
  logic [4:0]  merged_top;
  logic        norm_ready;

  always_comb begin
    merged_top = 5'd0;
    for (int b = 0; b < 23; b++) begin
      if (merged[b]) begin
        merged_top = b[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      norm_ready <= 1'b0;
    end else begin
      norm_ready <= read_valid[2] & read_last[2] & (step == NORM);
    end
  end

  // power scan: one word every two cycles, real part squared first
  logic               word_valid;
  logic               word_phase;
  logic [4:0]         word_index;
  logic signed [17:0] word_re;
  logic signed [17:0] word_im;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      word_valid <= 1'b0;
      word_phase <= 1'b0;
    end else begin
      if (read_valid[2] && (step == POWER)) begin
        word_valid <= 1'b1;
        word_phase <= 1'b0;
      end else if (word_valid && !word_phase) begin
        word_phase <= 1'b1;
      end else begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[2]) begin
      word_index <= read_index[2];
      word_re    <= normalize(ref_word[22:0], ref_shift);
      word_im    <= normalize(ref_word[45:23], ref_shift);
    end
  end

  // --------------------------------------------------------------------------
  // Shared multiplier
  // --------------------------------------------------------------------------
  logic [14:0]        total;
  logic [19:0]        moment;
  logic [23:0]        square;
  logic [14:0]        tail;
  logic [23:0]        tail_moment;
  logic [4:0]         coeff_index;
  logic [1:0]         coeff_phase;
  logic [5:0]         coeff_period;
  logic               coeff_issue;
  logic               coeff_slope;
  logic               coeff_accumulate;
  logic               coeff_issue_ops;
  logic signed [29:0] factor_mean;
  logic signed [24:0] factor_slope;
  logic signed [29:0] factor_center;
  logic [24:0]        det_reciprocal;
  logic [24:0]        total_reciprocal;
  logic               det_issue;
  logic               center_issue;

  operation_t         issue_op;
  logic [4:0]         issue_index;
  logic signed [29:0] issue_a;
  logic [24:0]        issue_b;

  always_comb begin
    issue_op    = OP_NONE;
    issue_index = coeff_index;
    issue_a     = '0;
    issue_b     = '0;
    if (word_valid) begin
      issue_op    = word_phase ? OP_SQUARE_IM : OP_SQUARE_RE;
      issue_index = word_index;
      issue_a     = 30'(absolute(word_phase ? word_im : word_re));
      issue_b     = 25'(absolute(word_phase ? word_im : word_re));
    end else if (det_issue) begin
      issue_op = (count[0] == 1'b0) ? OP_DET_SQUARE : OP_DET_MOMENT;
      issue_a  = (count[0] == 1'b0) ? 30'(square) : 30'(moment[18:0]);
      issue_b  = (count[0] == 1'b0) ? 25'(total) : 25'(moment[18:0]);
    end else if (center_issue) begin
      issue_op = OP_CENTER;
      issue_a  = factor_center;
      issue_b  = total_reciprocal;
    end else if (coeff_issue) begin
      case (coeff_phase)
        2'd0: begin
          issue_op = coeff_issue_ops ? OP_TAIL_MOMENT : OP_NONE;
          issue_a  = 30'(tail_moment);
          issue_b  = 25'(total);
        end
        2'd1: begin
          issue_op = coeff_issue_ops ? OP_TAIL : OP_NONE;
          issue_a  = 30'(moment[18:0]);
          issue_b  = 25'(tail);
        end
        2'd2: begin
          issue_op = coeff_issue_ops ? OP_MEAN : OP_NONE;
          issue_a  = factor_mean;
          issue_b  = total_reciprocal;
        end
        default: begin
          issue_op    = coeff_slope ? OP_SLOPE : OP_NONE;
          issue_index = coeff_index + 5'd1;
          issue_a     = 30'(factor_slope);
          issue_b     = det_reciprocal;
        end
      endcase
    end
  end

  logic signed [29:0] operand_a;
  logic [24:0]        operand_b;
  logic signed [54:0] product;
  operation_t         op_stage [3];
  logic [2:0][4:0]    op_index;

  always_ff @(posedge clk) begin
    operand_a <= issue_a;
    operand_b <= issue_b;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      op_stage[0] <= OP_NONE;
      op_stage[1] <= OP_NONE;
      op_stage[2] <= OP_NONE;
    end else begin
      op_stage[0] <= issue_op;
      op_stage[1] <= op_stage[0];
      op_stage[2] <= op_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    op_index <= {op_index[1:0], issue_index};
  end

  sjc_tracker_mul #(.A_WIDTH(30), .B_WIDTH(25), .B_SIGNED(0), .PARTS(3)) u_mul (
    .clk(clk), .a(operand_a), .b(operand_b), .product(product));

  operation_t result_op;
  logic [4:0] result_index;

  assign result_op    = op_stage[2];
  assign result_index = op_index[2];

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------
  logic [40:0]        held;
  logic               power_valid;
  logic [4:0]         power_index;
  logic [35:0]        power;
  logic [35:0]        peak_power;
  logic               det_ready;
  logic [40:0]        numerator;
  logic               numerator_valid;
  logic signed [54:0] rounded;

  assign rounded = product + 55'sd16777216;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      power_valid     <= 1'b0;
      det_ready       <= 1'b0;
      numerator_valid <= 1'b0;
    end else begin
      power_valid     <= (result_op == OP_SQUARE_IM);
      det_ready       <= (result_op == OP_DET_MOMENT);
      numerator_valid <= (result_op == OP_TAIL);
    end
  end

  always_ff @(posedge clk) begin
    if ((result_op == OP_SQUARE_RE) || (result_op == OP_DET_SQUARE) || (result_op == OP_TAIL_MOMENT)) begin
      held <= product[40:0];
    end
    if (result_op == OP_SQUARE_IM) begin
      power_index <= result_index;
      power       <= 36'(held) + 36'(product);
    end else if (step == WEIGHT) begin
      power_index <= count[4:0];
      power       <= entry[count[4:0]][35:0];
    end
    if ((result_op == OP_DET_MOMENT) || (result_op == OP_TAIL)) begin
      numerator <= held - product[40:0];
    end
    if (result_op == OP_CENTER) begin
      center <= {window_start, 16'd0} + 26'(product >>> 31);
    end
  end

  // --------------------------------------------------------------------------
  // Weight rule
  // --------------------------------------------------------------------------
  logic [35:0] power_floor;
  logic [4:0]  weight_shift;
  logic [5:0]  peak_length;
  logic [35:0] power_shifted;
  logic [9:0]  weight_now;
  logic        stored_valid;
  logic        weight_valid;
  logic [4:0]  weight_index;
  logic [9:0]  weight_value;
  logic [9:0]  weight_index_square;

  always_comb begin
    peak_length = 6'd0;
    for (int b = 0; b < 36; b++) begin
      if (peak_power[b]) begin
        peak_length = 6'(b + 1);
      end
    end
  end

  assign power_floor   = peak_power >> {threshold, 1'b0};
  assign power_shifted = power >> weight_shift;
  assign weight_now    = ((power != 36'd0) && (power >= power_floor)) ?
                         ((power_shifted == 36'd0) ? 10'd1 : power_shifted[9:0]) : 10'd0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stored_valid <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      stored_valid <= (step == WEIGHT) & ~count[5];
      weight_valid <= stored_valid;
    end
  end

  // the weight pass reads each stored power back into the power register
  always_ff @(posedge clk) begin
    weight_index        <= power_index;
    weight_index_square <= 10'(power_index) * 10'(power_index);
    weight_value        <= weight_now;
  end

  // --------------------------------------------------------------------------
  // Next weighted bin
  // --------------------------------------------------------------------------
  // A weighted bin steps to the next weighted bin above it, and every other
  // bin to itself, so that no difference reads the phase of a zero-weight
  // bin. The identity after reset serves the clear sweeps that come first.
  logic [4:0] last_weighted;
  logic       any_weighted;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      for (int j = 0; j < SLOTS - 1; j++) begin
        next_bin[j] <= 5'(j);
      end
      any_weighted <= 1'b0;
    end else if (start) begin
      for (int j = 0; j < SLOTS - 1; j++) begin
        next_bin[j] <= 5'(j);
      end
      any_weighted <= 1'b0;
    end else if (weight_valid && (weight_value != 10'd0)) begin
      for (int j = 0; j < SLOTS - 1; j++) begin
        if (any_weighted && (last_weighted == 5'(j))) begin
          next_bin[j] <= weight_index;
        end
      end
      any_weighted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_valid && (weight_value != 10'd0)) begin
      last_weighted <= weight_index;
    end
  end

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------
  // The weight of the next difference is read a cycle ahead of its sum,
  // while the index holds still for the period.
  logic [9:0]  next_weight;

  always_ff @(posedge clk) begin
    next_weight <= entry[coeff_index][9:0];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      merged     <= 23'd0;
      peak_power <= 36'd0;
      base       <= 5'd0;
      total      <= 15'd0;
      moment     <= 20'd0;
      square     <= 24'd0;
    end else begin
      if (read_valid[2] && (step == NORM)) begin
        merged <= merged | magnitude(ref_word[22:0]) | magnitude(ref_word[45:23]);
      end
      if (power_valid && (power > peak_power)) begin
        peak_power <= power;
        base       <= power_index;
      end
      if (weight_valid) begin
        total  <= total + 15'(weight_value);
        moment <= moment + (20'(weight_value) * 20'(weight_index));
        square <= square + (24'(weight_value) * 24'(weight_index_square));
      end
    end
  end

  // one write port, with separate enables for the two fields
  logic        write_low;
  logic        write_high;
  logic [4:0]  write_index;
  logic [22:0] write_low_data;
  logic [23:0] write_high_data;

  always_comb begin
    write_low       = power_valid | weight_valid | (result_op == OP_SLOPE);
    write_high      = power_valid | (result_op == OP_MEAN);
    write_index     = result_index;
    write_low_data  = rounded[47:25];
    write_high_data = rounded[48:25];
    if (power_valid) begin
      write_index     = power_index;
      write_low_data  = power[22:0];
      write_high_data = 24'(power[35:23]);
    end else if (weight_valid) begin
      write_index     = weight_index;
      write_low_data  = 23'(weight_value);
    end
  end

  // The write is registered once, with its row decoded, before it reaches
  // the store. Every read of an entry comes well after its write.
  logic [SLOTS-1:0] row_low;
  logic [SLOTS-1:0] row_high;
  logic [22:0]      row_low_data;
  logic [23:0]      row_high_data;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      row_low  <= '0;
      row_high <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        row_low[i]  <= write_low & (write_index == i[4:0]);
        row_high[i] <= write_high & (write_index == i[4:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    row_low_data  <= write_low_data;
    row_high_data <= write_high_data;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (row_low[i]) begin
        entry[i][22:0] <= row_low_data;
      end
      if (row_high[i]) begin
        entry[i][46:23] <= row_high_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient operands
  // --------------------------------------------------------------------------
  function automatic logic signed [24:0] shift_numerator(input logic [40:0] value, input logic signed [6:0] amount);
    logic signed [64:0] wide;
    if (amount[6]) begin
      wide = 65'(value) << 7'(-amount);
    end else begin
      wide = 65'(value) >> amount;
    end
    shift_numerator = wide[24:0];
  endfunction

  logic signed [6:0]  det_shift;
  logic signed [6:0]  total_shift;
  logic signed [16:0] offset_now;

  assign offset_now = 17'(tail) - ((coeff_index < base) ? 17'(total) : 17'd0);

  always_ff @(posedge clk) begin
    factor_center <= 30'(moment) <<< 7'(-total_shift);
    factor_mean   <= 30'(offset_now) <<< 7'(-total_shift);
    if (numerator_valid) begin
      factor_slope <= shift_numerator(numerator, det_shift);
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocals
  // --------------------------------------------------------------------------
  logic divide_start;
  logic det_done;
  logic total_done;
  logic det_finished;
  logic total_finished;

  sjc_tracker_reciprocal u_det_reciprocal (
    .clk(clk), .srst_n(srst_n), .start(divide_start), .value(numerator[39:0]),
    .done(det_done), .shift(det_shift), .result(det_reciprocal));
  sjc_tracker_reciprocal u_total_reciprocal (
    .clk(clk), .srst_n(srst_n), .start(divide_start), .value({25'd0, total}),
    .done(total_done), .shift(total_shift), .result(total_reciprocal));

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Coefficients take a period of four cycles a difference, from j = 30 down
  // to 0: two numerator products, the mean product, and the slope product of
  // difference j + 1, whose numerator is ready by then. Period 0 only sums
  // the weight of bin 31, and period 32 only issues the slope of difference 0.
  assign det_issue        = (step == DETERMINANT) & ~count[1];
  assign center_issue     = (step == CENTER) & (count == 8'd0);
  assign coeff_issue      = (step == COEFFICIENTS);
  assign coeff_phase      = count[1:0];
  assign coeff_period     = count[7:2];
  assign coeff_issue_ops  = (coeff_period != 6'd0) & (coeff_period != 6'd32);
  assign coeff_slope      = (coeff_period >= 6'd2);
  assign coeff_accumulate = coeff_issue & (coeff_phase == 2'd3) & (coeff_period != 6'd32);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      step           <= IDLE;
      count          <= 8'd0;
      done           <= 1'b0;
      divide_start   <= 1'b0;
      det_finished   <= 1'b0;
      total_finished <= 1'b0;
    end else begin
      done         <= 1'b0;
      divide_start <= 1'b0;
      case (step)
        IDLE: begin
          if (start) begin
            step  <= NORM;
            count <= 8'd0;
          end
        end
        NORM: begin
          if (!count[5]) begin
            count <= count + 8'd1;
          end
          if (norm_ready) begin
            step  <= POWER;
            count <= 8'd0;
          end
        end
        POWER: begin
          if (!count[6]) begin
            count <= count + 8'd1;
          end
          if (power_valid && (power_index == 5'd31)) begin
            step  <= WEIGHT;
            count <= 8'd0;
          end
        end
        WEIGHT: begin
          if (!count[5]) begin
            count <= count + 8'd1;
          end
          if (weight_valid && (weight_index == 5'd31)) begin
            step  <= DETERMINANT;
            count <= 8'd0;
          end
        end
        DETERMINANT: begin
          if (!count[1]) begin
            count <= count + 8'd1;
          end
          if (det_ready) begin
            step           <= DIVIDE;
            divide_start   <= 1'b1;
            det_finished   <= 1'b0;
            total_finished <= 1'b0;
          end
        end
        DIVIDE: begin
          if (det_done) begin
            det_finished <= 1'b1;
          end
          if (total_done) begin
            total_finished <= 1'b1;
          end
          if (det_finished && total_finished) begin
            step  <= CENTER;
            count <= 8'd0;
          end
        end
        CENTER: begin
          count <= count + 8'd1;
          if (count == 8'd1) begin
            step  <= COEFFICIENTS;
            count <= 8'd0;
          end
        end
        COEFFICIENTS: begin
          count <= count + 8'd1;
          if ((coeff_period == 6'd32) && (coeff_phase == 2'd3)) begin
            step <= FINISH;
          end
        end
        FINISH: begin
          if ((result_op == OP_SLOPE) && (result_index == 5'd0)) begin
            step <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (norm_ready) begin
      ref_shift <= 6'(merged_top) - 6'sd16;
    end
  end

  // the peak length is read once the last power has been compared
  always_ff @(posedge clk) begin
    if (step == WEIGHT) begin
      weight_shift <= (peak_length > 6'd10) ? 5'(peak_length - 6'd10) : 5'd0;
    end
  end

  // tails of difference j hold the weights above j, summed before its period
  always_ff @(posedge clk) begin
    if (step == CENTER) begin
      coeff_index <= 5'd31;
      tail        <= 15'd0;
      tail_moment <= 24'd0;
    end else if (coeff_accumulate) begin
      coeff_index <= coeff_index - 5'd1;
      tail        <= tail + 15'(next_weight);
      tail_moment <= tail_moment + (24'(next_weight) * 24'(coeff_index));
    end
  end

endmodule
