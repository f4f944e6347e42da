// ============================================================================
// delay_line_m26.sv : span-128 stage with mutant 26 applied
// ============================================================================
// Copy of sjc_fft_macro_stage in which the write address is never reset,
// the change that the sign-off mutant check draws as mutant 26.
module delay_line_m26 #(
  parameter int WIDTH      = 19,
  parameter int ADDR_WIDTH = 7
) (
  input  logic                    clk,
  input  logic                    srst_n,
  input  logic                    run,
  input  logic                    mode,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im,
  output logic                    ren,
  output logic                    wen,
  output logic [ADDR_WIDTH-1:0]   raddr,
  output logic [ADDR_WIDTH-1:0]   waddr,
  output logic [63:0]             wdata,
  input  logic [63:0]             rdata
);

  localparam logic [ADDR_WIDTH-1:0] READ_LEAD = ADDR_WIDTH'(3);

  always_ff @(posedge clk) begin
    waddr <= waddr + ADDR_WIDTH'(1);
    if (!srst_n) begin
      raddr <= READ_LEAD;
    end else begin
      raddr <= waddr + READ_LEAD + ADDR_WIDTH'(1);
    end
  end

  assign ren = run;
  assign wen = run;

  logic signed [WIDTH:0] delayed_re;
  logic signed [WIDTH:0] delayed_im;
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] feedback_re;
  logic signed [WIDTH:0] feedback_im;
  logic [63:0]           rdata_q;

  always_ff @(posedge clk) begin
    rdata_q <= rdata;
  end

  assign delayed_re = rdata_q[WIDTH:0];
  assign delayed_im = rdata_q[32+WIDTH:32];

  sjc_fft_butterfly #(
    .WIDTH (WIDTH)
  ) u_butterfly (
    .mode        (mode),
    .rotate      (rotate),
    .in_re       (in_re),
    .in_im       (in_im),
    .delayed_re  (delayed_re),
    .delayed_im  (delayed_im),
    .sum_re      (sum_re),
    .sum_im      (sum_im),
    .feedback_re (feedback_re),
    .feedback_im (feedback_im)
  );

  always_ff @(posedge clk) begin
    wdata  <= {32'(feedback_im), 32'(feedback_re)};
    out_re <= sum_re;
    out_im <= sum_im;
  end

endmodule
