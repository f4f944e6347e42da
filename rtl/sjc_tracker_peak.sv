// ============================================================================
// sjc_tracker_peak.sv : strongest window bin of the sweep
// ============================================================================
module sjc_tracker_peak (
  input  logic               clk,
  input  logic               srst_n,

  input  logic               restart,
  input  logic               aligned_valid,
  input  logic [4:0]         aligned_index,
  input  logic signed [21:0] aligned_re,
  input  logic signed [21:0] aligned_im,

  output logic [4:0]         peak_index,
  output logic [31:0]        peak_power
);

  logic signed [43:0] re_squared;
  logic signed [43:0] im_squared;

  sjc_tracker_mul #(.A_WIDTH(22), .B_WIDTH(22), .B_SIGNED(1)) u_mul_re (
    .clk(clk), .a(aligned_re), .b(aligned_re), .product(re_squared));
  sjc_tracker_mul #(.A_WIDTH(22), .B_WIDTH(22), .B_SIGNED(1)) u_mul_im (
    .clk(clk), .a(aligned_im), .b(aligned_im), .product(im_squared));

  logic [1:0]      square_valid;
  logic [1:0][4:0] square_index;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      square_valid <= 2'b00;
    end else begin
      square_valid <= {square_valid[0], aligned_valid};
    end
  end

  always_ff @(posedge clk) begin
    square_index <= {square_index[0], aligned_index};
  end

  logic        power_valid;
  logic [4:0]  power_index;
  logic [31:0] power;
  logic [44:0] power_sum;

  assign power_sum = 45'(re_squared) + 45'(im_squared);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= square_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    power_index <= square_index[1];
    power       <= power_sum[43:12];
  end

  // ties go to the lower bin, whatever the arrival order
  always_ff @(posedge clk) begin
    if (restart) begin
      peak_index <= 5'd0;
      peak_power <= 32'd0;
    end else if (power_valid && ((power > peak_power) || ((power == peak_power) && (power_index < peak_index)))) begin
      peak_index <= power_index;
      peak_power <= power;
    end
  end

endmodule
