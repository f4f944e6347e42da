// ============================================================================
// sjc_fft_normalize.sv : sub-block delay with block exponent and normalization
// ============================================================================
module sjc_fft_normalize (
  input  logic               clk,
  input  logic               srst_n,
  input  logic               run,
  input  logic               block_first,
  input  logic               block_last,
  input  logic signed [20:0] in_re,
  input  logic signed [20:0] in_im,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im,
  output logic signed [4:0]  block_shift,
  output logic               ren,
  output logic               wen,
  output logic [5:0]         raddr,
  output logic [5:0]         waddr,
  output logic [63:0]        wdata,
  input  logic [63:0]        rdata
);

  // ==========================================================================
  // Sub-block delay
  // ==========================================================================
  // Input to read data takes 65 cycles: the read trails the write by 63
  // words, plus the macro and the read data flop. The write data comes
  // straight from the multiply's output flops.
  localparam logic [5:0] READ_LEAD = 6'd1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      waddr <= '0;
      raddr <= READ_LEAD;
    end else begin
      waddr <= waddr + 6'd1;
      raddr <= waddr + READ_LEAD + 6'd1;
    end
  end

  assign ren = run;
  assign wen = run;

  assign wdata = {32'(in_im), 32'(in_re)};

  // ==========================================================================
  // Exponent detection
  // ==========================================================================
  logic [19:0] redundant;
  logic [19:0] accumulated;
  logic        complete;
  logic [4:0]  top_bit;

  assign redundant = (in_re[19:0] ^ {20{in_re[20]}}) | (in_im[19:0] ^ {20{in_im[20]}});

  always_ff @(posedge clk) begin
    accumulated <= block_first ? redundant : accumulated | redundant;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= block_last;
    end
  end

  always_comb begin
    top_bit = 5'd0;
    for (int i = 0; i < 20; i++) begin
      if (accumulated[i]) begin
        top_bit = 5'(i + 1);
      end
    end
  end

  // bits needed minus the 16-bit target
  always_ff @(posedge clk) begin
    if (complete) begin
      block_shift <= $signed(top_bit) - 5'sd15;
    end
  end

  // ==========================================================================
  // Normalization
  // ==========================================================================
  logic signed [20:0] delayed_re;
  logic signed [20:0] delayed_im;
  logic signed [36:0] wide_re;
  logic signed [36:0] wide_im;
  logic [4:0]         right;
  logic signed [17:0] half_re;
  logic signed [17:0] half_im;

  always_ff @(posedge clk) begin
    delayed_re <= rdata[20:0];
    delayed_im <= rdata[52:32];
  end

  // One barrel shift keeps a rounding bit below the result.
  assign wide_re = 37'(delayed_re) <<< 16;
  assign wide_im = 37'(delayed_im) <<< 16;
  assign right   = 5'(block_shift + 5'sd15);

  always_ff @(posedge clk) begin
    half_re <= 18'(wide_re >>> right);
    half_im <= 18'(wide_im >>> right);
  end

  always_ff @(posedge clk) begin
    out_re <= 17'((half_re + 18'sd1) >>> 1);
    out_im <= 17'((half_im + 18'sd1) >>> 1);
  end

endmodule
