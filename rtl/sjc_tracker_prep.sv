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
  output logic [25:0]        center
);

  localparam int SLOTS = 32;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    DETERMINANT,
    DIVIDE,
    CENTER,
    COEFFICIENTS
  } step_t;

  step_t      step;
  logic [1:0] scan;
  logic [5:0] count;
  logic [4:0] drain;

  // --------------------------------------------------------------------------
  // Reference scans
  // --------------------------------------------------------------------------
  // Scan 0 finds the normalization, scan 1 the peak power, scan 2 the weights.
  // Read data arrives three cycles after the request.
  logic [2:0]      read_valid;
  logic [2:0][4:0] read_index;

  assign read_request = (step == SCAN) & ~count[5];
  assign read_address = count[4:0];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_valid <= 3'b000;
    end else begin
      read_valid <= {read_valid[1:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    read_index <= {read_index[1:0], read_address};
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

  logic [22:0] merged;
  logic [4:0]  merged_top;

  always_comb begin
    merged_top = 5'd0;
    for (int b = 0; b < 23; b++) begin
      if (merged[b]) begin
        merged_top = b[4:0];
      end
    end
  end

  // power pipeline, scans 1 and 2
  logic               square_valid;
  logic [4:0]         square_index;
  logic signed [17:0] square_re;
  logic signed [17:0] square_im;
  logic signed [35:0] re_squared;
  logic signed [35:0] im_squared;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= read_valid[2] & (scan != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    square_index <= read_index[2];
    square_re    <= normalize(ref_word[22:0], ref_shift);
    square_im    <= normalize(ref_word[45:23], ref_shift);
  end

  sjc_tracker_mul #(.A_WIDTH(18), .B_WIDTH(18), .B_SIGNED(1)) u_mul_square_re (
    .clk(clk), .a(square_re), .b(square_re), .product(re_squared));
  sjc_tracker_mul #(.A_WIDTH(18), .B_WIDTH(18), .B_SIGNED(1)) u_mul_square_im (
    .clk(clk), .a(square_im), .b(square_im), .product(im_squared));

  logic [1:0]      product_valid;
  logic [1:0][4:0] product_index;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      product_valid <= 2'b00;
    end else begin
      product_valid <= {product_valid[0], square_valid};
    end
  end

  always_ff @(posedge clk) begin
    product_index <= {product_index[0], square_index};
  end

  logic        power_valid;
  logic [4:0]  power_index;
  logic [35:0] power;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= product_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    power_index <= product_index[1];
    power       <= 36'(re_squared) + 36'(im_squared);
  end

  // weight rule
  logic [35:0] peak_power;
  logic [35:0] power_floor;
  logic [4:0]  weight_shift;
  logic [5:0]  peak_length;
  logic [35:0] power_shifted;
  logic [9:0]  weight_now;

  always_comb begin
    peak_length = 6'd0;
    for (int b = 0; b < 36; b++) begin
      if (peak_power[b]) begin
        peak_length = 6'(b + 1);
      end
    end
  end

  assign power_shifted = power >> weight_shift;
  assign weight_now    = ((power != 36'd0) && (power >= power_floor)) ? ((power_shifted == 36'd0) ? 10'd1 : power_shifted[9:0]) : 10'd0;

  logic [SLOTS-1:0][9:0] weight;
  logic                  weight_valid;
  logic [4:0]            weight_index;
  logic [9:0]            weight_value;
  logic [14:0]           total;
  logic [19:0]           moment;
  logic [23:0]           square;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= power_valid & (scan == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    weight_index <= power_index;
    weight_value <= weight_now;
    if (power_valid && (scan == 2'd2)) begin
      weight[power_index] <= weight_now;
    end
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
      if (read_valid[2] && (scan == 2'd0)) begin
        merged <= merged | magnitude(ref_word[22:0]) | magnitude(ref_word[45:23]);
      end
      if (power_valid && (scan == 2'd1) && (power > peak_power)) begin
        peak_power <= power;
        base       <= power_index;
      end
      if (weight_valid) begin
        total  <= total + 15'(weight_value);
        moment <= moment + (20'(weight_value) * 20'(weight_index));
        square <= square + (24'(weight_value) * 24'(weight_index) * 24'(weight_index));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic        determinant_start;
  logic        divide_start;
  logic        center_start;
  logic        coeff_start;
  logic        det_done;
  logic        total_done;
  logic        det_ready;
  logic        total_ready;
  logic [4:0]  coeff_count;
  logic        coeff_issue;
  logic        coeff_last_written;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      step              <= IDLE;
      scan              <= 2'd0;
      count             <= 6'd0;
      drain             <= 5'd0;
      done              <= 1'b0;
      determinant_start <= 1'b0;
      divide_start      <= 1'b0;
      center_start      <= 1'b0;
      coeff_start       <= 1'b0;
      det_ready         <= 1'b0;
      total_ready       <= 1'b0;
    end else begin
      done              <= 1'b0;
      determinant_start <= 1'b0;
      divide_start      <= 1'b0;
      center_start      <= 1'b0;
      coeff_start       <= 1'b0;
      case (step)
        IDLE: begin
          if (start) begin
            step  <= SCAN;
            scan  <= 2'd0;
            count <= 6'd0;
          end
        end
        SCAN: begin
          if (!count[5]) begin
            count <= count + 6'd1;
            drain <= 5'd8;
          end else if (drain != 5'd0) begin
            drain <= drain - 5'd1;
          end else if (scan != 2'd2) begin
            scan  <= scan + 2'd1;
            count <= 6'd0;
          end else begin
            step              <= DETERMINANT;
            determinant_start <= 1'b1;
            drain             <= 5'd5;
          end
        end
        DETERMINANT: begin
          if (drain != 5'd0) begin
            drain <= drain - 5'd1;
          end else begin
            step         <= DIVIDE;
            divide_start <= 1'b1;
            det_ready    <= 1'b0;
            total_ready  <= 1'b0;
          end
        end
        DIVIDE: begin
          if (det_done) begin
            det_ready <= 1'b1;
          end
          if (total_done) begin
            total_ready <= 1'b1;
          end
          if (det_ready && total_ready) begin
            step         <= CENTER;
            center_start <= 1'b1;
            drain        <= 5'd4;
          end
        end
        CENTER: begin
          if (drain != 5'd0) begin
            drain <= drain - 5'd1;
          end else begin
            step        <= COEFFICIENTS;
            coeff_start <= 1'b1;
          end
        end
        COEFFICIENTS: begin
          if (coeff_last_written) begin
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
    if ((step == SCAN) && (scan == 2'd0) && count[5] && (drain == 5'd0)) begin
      ref_shift <= 6'(merged_top) - 6'sd16;
    end
    if ((step == SCAN) && (scan == 2'd1) && count[5] && (drain == 5'd0)) begin
      power_floor  <= peak_power >> {threshold, 1'b0};
      weight_shift <= (peak_length > 6'd10) ? 5'(peak_length - 6'd10) : 5'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Tail sums and numerators
  // --------------------------------------------------------------------------
  // The determinant and every slope numerator share the form total * a - moment * b.
  logic [23:0]        tail_moment;
  logic [14:0]        tail;
  logic [23:0]        operand_a;
  logic [18:0]        operand_b;
  logic signed [39:0] total_product;
  logic signed [38:0] moment_product;
  logic [9:0]         next_weight;
  logic [4:0]         next_index;

  assign next_index  = coeff_count + 5'd1;
  assign next_weight = weight[next_index];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      coeff_issue <= 1'b0;
      coeff_count <= 5'd0;
    end else if (coeff_start) begin
      coeff_issue <= 1'b1;
      coeff_count <= 5'd30;
    end else if (coeff_issue) begin
      coeff_count <= coeff_count - 5'd1;
      if (coeff_count == 5'd0) begin
        coeff_issue <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coeff_start) begin
      tail        <= 15'd0;
      tail_moment <= 24'd0;
    end else if (coeff_issue) begin
      tail        <= tail + 15'(next_weight);
      tail_moment <= tail_moment + (24'(next_weight) * 24'(next_index));
    end
  end

  // the tail of offset j is complete one cycle after its issue
  logic       tail_valid;
  logic [4:0] tail_index;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= coeff_issue;
    end
  end

  always_ff @(posedge clk) begin
    tail_index <= coeff_count;
  end

  assign operand_a = determinant_start ? square : tail_moment;
  assign operand_b = determinant_start ? 19'(moment) : 19'(tail);

  sjc_tracker_mul #(.A_WIDTH(16), .B_WIDTH(24), .B_SIGNED(0)) u_mul_total (
    .clk(clk), .a({1'b0, total}), .b(operand_a), .product(total_product));
  sjc_tracker_mul #(.A_WIDTH(20), .B_WIDTH(19), .B_SIGNED(0)) u_mul_moment (
    .clk(clk), .a({1'b0, moment[18:0]}), .b(operand_b), .product(moment_product));

  logic [1:0]         numerator_valid;
  logic [1:0]         numerator_determinant;
  logic [1:0][4:0]    numerator_index;
  logic [1:0][16:0]   numerator_offset;
  logic signed [16:0] offset_now;

  assign offset_now = 17'(tail) - ((tail_index < base) ? 17'(total) : 17'd0);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      numerator_valid       <= 2'b00;
      numerator_determinant <= 2'b00;
    end else begin
      numerator_valid       <= {numerator_valid[0], tail_valid};
      numerator_determinant <= {numerator_determinant[0], determinant_start};
    end
  end

  always_ff @(posedge clk) begin
    numerator_index  <= {numerator_index[0], tail_index};
    numerator_offset <= {numerator_offset[0], offset_now};
  end

  logic               scaled_valid;
  logic [4:0]         scaled_index;
  logic [40:0]        numerator;
  logic [40:0]        scaled_numerator;
  logic [39:0]        determinant;
  logic signed [16:0] scaled_offset;

  assign numerator = 41'(total_product) - 41'(moment_product);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= numerator_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    scaled_index     <= numerator_index[1];
    scaled_offset    <= numerator_offset[1];
    scaled_numerator <= numerator;
    if (numerator_determinant[1]) begin
      determinant <= numerator[39:0];
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocals
  // --------------------------------------------------------------------------
  logic signed [6:0] det_shift;
  logic [24:0]       det_reciprocal;
  logic signed [6:0] total_shift;
  logic [24:0]       total_reciprocal;

  sjc_tracker_reciprocal u_det_reciprocal (
    .clk(clk), .srst_n(srst_n), .start(divide_start), .value(determinant),
    .done(det_done), .shift(det_shift), .result(det_reciprocal));
  sjc_tracker_reciprocal u_total_reciprocal (
    .clk(clk), .srst_n(srst_n), .start(divide_start), .value({25'd0, total}),
    .done(total_done), .shift(total_shift), .result(total_reciprocal));

  // --------------------------------------------------------------------------
  // Coefficients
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

  logic               factor_valid;
  logic               factor_center;
  logic [4:0]         factor_index;
  logic signed [24:0] factor_slope;
  logic signed [29:0] factor_mean;
  logic signed [49:0] slope_product;
  logic signed [54:0] mean_product;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      factor_valid  <= 1'b0;
      factor_center <= 1'b0;
    end else begin
      factor_valid  <= scaled_valid;
      factor_center <= center_start;
    end
  end

  // The moment shares the mean multiplier during the center step.
  always_ff @(posedge clk) begin
    factor_index <= scaled_index;
    factor_slope <= shift_numerator(scaled_numerator, det_shift);
    if (center_start) begin
      factor_mean <= 30'(moment) <<< 7'(-total_shift);
    end else begin
      factor_mean <= 30'(scaled_offset) <<< 7'(-total_shift);
    end
  end

  sjc_tracker_mul #(.A_WIDTH(25), .B_WIDTH(25), .B_SIGNED(0)) u_mul_slope (
    .clk(clk), .a(factor_slope), .b(det_reciprocal), .product(slope_product));
  sjc_tracker_mul #(.A_WIDTH(30), .B_WIDTH(25), .B_SIGNED(0)) u_mul_mean (
    .clk(clk), .a(factor_mean), .b(total_reciprocal), .product(mean_product));

  logic [1:0]      result_valid;
  logic [1:0]      result_center;
  logic [1:0][4:0] result_index;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      result_valid  <= 2'b00;
      result_center <= 2'b00;
    end else begin
      result_valid  <= {result_valid[0], factor_valid};
      result_center <= {result_center[0], factor_center};
    end
  end

  always_ff @(posedge clk) begin
    result_index <= {result_index[0], factor_index};
  end

  logic signed [49:0] slope_rounded;
  logic signed [54:0] mean_rounded;

  assign slope_rounded = slope_product + 50'sd16777216;
  assign mean_rounded  = mean_product + 55'sd16777216;

  always_ff @(posedge clk) begin
    if (result_valid[1]) begin
      slope_coeff[result_index[1]] <= slope_rounded[47:25];
      mean_coeff[result_index[1]]  <= mean_rounded[48:25];
    end
    slope_coeff[31] <= 23'd0;
    mean_coeff[31]  <= 24'd0;
    if (result_center[1]) begin
      center <= {window_start, 16'd0} + 26'(mean_product >>> 31);
    end
  end

  assign coeff_last_written = result_valid[1] & (result_index[1] == 5'd0);

endmodule
