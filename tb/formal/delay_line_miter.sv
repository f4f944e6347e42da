// ============================================================================
// delay_line_miter.sv : span-128 stage against mutant 26, with their macros
// ============================================================================
// Both stages run in every cycle. In the block a cycle with run at 0 stops
// the stage clock and leaves the register file idle, so it changes neither
// copy and can be left out.
module delay_line_miter (
  input  logic               clk,
  input  logic               srst_n,
  input  logic               mode,
  input  logic               rotate,
  input  logic signed [18:0] in_re,
  input  logic signed [18:0] in_im
);

  // ==========================================================================
  // Stages
  // ==========================================================================
  logic signed [19:0] out_re   [2];
  logic signed [19:0] out_im   [2];
  logic               ren      [2];
  logic               wen      [2];
  logic [6:0]         raddr    [2];
  logic [6:0]         waddr    [2];
  logic [63:0]        wdata    [2];
  logic [63:0]        rdata    [2];

  sjc_fft_macro_stage #(.WIDTH(19), .ADDR_WIDTH(7)) u_original (
    .clk (clk), .srst_n (srst_n), .run (1'b1), .mode (mode), .rotate (rotate), .in_re (in_re), .in_im (in_im),
    .out_re (out_re[0]), .out_im (out_im[0]), .ren (ren[0]), .wen (wen[0]), .raddr (raddr[0]),
    .waddr (waddr[0]), .wdata (wdata[0]), .rdata (rdata[0])
  );

  delay_line_m26 #(.WIDTH(19), .ADDR_WIDTH(7)) u_mutant (
    .clk (clk), .srst_n (srst_n), .run (1'b1), .mode (mode), .rotate (rotate), .in_re (in_re), .in_im (in_im),
    .out_re (out_re[1]), .out_im (out_im[1]), .ren (ren[1]), .wen (wen[1]), .raddr (raddr[1]),
    .waddr (waddr[1]), .wdata (wdata[1]), .rdata (rdata[1])
  );

  // ==========================================================================
  // Register files
  // ==========================================================================
  // As the 128 x 64 model: write mask all ones, registered read, and a read
  // of the word being written returns the old word. Contents start unknown
  // and independent.
  logic [63:0] memory_original [128];
  logic [63:0] memory_mutant   [128];

  always_ff @(posedge clk) begin
    if (wen[0]) begin
      memory_original[waddr[0]] <= wdata[0];
    end
    if (ren[0]) begin
      rdata[0] <= memory_original[raddr[0]];
    end
    if (wen[1]) begin
      memory_mutant[waddr[1]] <= wdata[1];
    end
    if (ren[1]) begin
      rdata[1] <= memory_mutant[raddr[1]];
    end
  end

  // ==========================================================================
  // Flush count
  // ==========================================================================
  // Edges since the last reset at which both copies wrote the same word,
  // saturating. A differing word or a reset starts it again.
  logic       reset_seen = 1'b0;
  logic [7:0] flushed    = 8'd0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reset_seen <= 1'b1;
      flushed    <= 8'd0;
    end else if (reset_seen && wdata[0] == wdata[1]) begin
      flushed <= (flushed == 8'hFF) ? flushed : flushed + 8'd1;
    end else begin
      flushed <= 8'd0;
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================
  localparam int SETTLED = 130;

  logic [6:0] offset;
  assign offset = waddr[1] - waddr[0];

  always_comb begin
    if (reset_seen && srst_n && flushed > 0) begin
      assert (raddr[0] == waddr[0] + 7'd3);
      assert (raddr[1] == waddr[1] + 7'd3);
    end
    if (flushed >= SETTLED) begin
      assert (rdata[0] == rdata[1]);
      assert (wdata[0] == wdata[1]);
      assert (out_re[0] == out_re[1]);
      assert (out_im[0] == out_im[1]);
    end
  end

  // the words written since the count started agree, address by address
  for (genvar j = 0; j < 128; j++) begin : g_word
    always_comb begin
      if (flushed > j) begin
        assert (memory_mutant[waddr[1] - 7'(j + 1)] == memory_original[waddr[0] - 7'(j + 1)]);
      end
    end
  end

  // The settled state is reached, and the copies still write the same
  // words once the butterfly adds the delayed ones (mode 1).
  logic added = 1'b0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      added <= 1'b0;
    end else if (flushed >= SETTLED && mode) begin
      added <= 1'b1;
    end
  end

  always_comb begin
    cover (flushed == SETTLED);
    cover (added && flushed == SETTLED + 4);
  end

endmodule
