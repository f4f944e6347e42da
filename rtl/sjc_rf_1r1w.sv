// ============================================================================
// sjc_rf_1r1w.sv : register file macro with its BIST multiplexer
// ============================================================================
module sjc_rf_1r1w #(
  parameter int WORDS = 64,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [BITS-1:0]          rdata,
  input  logic                     wen,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [BITS-1:0]          wdata,
  input  logic                     bist_sel,
  input  logic                     bist_ren,
  input  logic [$clog2(WORDS)-1:0] bist_raddr,
  input  logic                     bist_wen,
  input  logic [$clog2(WORDS)-1:0] bist_waddr,
  input  logic [BITS-1:0]          bist_wdata
);

  logic                     macro_ren;
  logic [$clog2(WORDS)-1:0] macro_raddr;
  logic                     macro_wen;
  logic [$clog2(WORDS)-1:0] macro_waddr;
  logic [BITS-1:0]          macro_wdata;
  logic                     write_clock;
  logic                     read_clock;

  // BIST multiplexer
  assign macro_ren   = bist_sel ? bist_ren   : ren;
  assign macro_raddr = bist_sel ? bist_raddr : raddr;
  assign macro_wen   = bist_sel ? bist_wen   : wen;
  assign macro_waddr = bist_sel ? bist_waddr : waddr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;

  // each port clocked only in cycles with an access
  sjc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (macro_wen),
    .test_mode (test_mode),
    .gclk      (write_clock)
  );

  sjc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (macro_ren),
    .test_mode (test_mode),
    .gclk      (read_clock)
  );

  // macro by shape, write mask tied to all ones
  generate
    case ({WORDS, BITS})
      default: begin : g_macro
        $error("sjc_rf_1r1w: no macro of %0d x %0d", WORDS, BITS);
      end
      {32'd128, 32'd64}: begin : g_macro
        fakeregfile_128x64 u_macro (
          .wclk      (write_clock),
          .wen_in    (macro_wen),
          .waddr_in  (macro_waddr),
          .wdata_in  (macro_wdata),
          .wmask_in  ({BITS{1'b1}}),
          .rclk      (read_clock),
          .ren_in    (macro_ren),
          .raddr_in  (macro_raddr),
          .rdata_out (rdata)
        );
      end
      {32'd64, 32'd64}: begin : g_macro
        fakeregfile_64x64 u_macro (
          .wclk      (write_clock),
          .wen_in    (macro_wen),
          .waddr_in  (macro_waddr),
          .wdata_in  (macro_wdata),
          .wmask_in  ({BITS{1'b1}}),
          .rclk      (read_clock),
          .ren_in    (macro_ren),
          .raddr_in  (macro_raddr),
          .rdata_out (rdata)
        );
      end
      {32'd32, 32'd46}: begin : g_macro
        fakeregfile_32x46 u_macro (
          .wclk      (write_clock),
          .wen_in    (macro_wen),
          .waddr_in  (macro_waddr),
          .wdata_in  (macro_wdata),
          .wmask_in  ({BITS{1'b1}}),
          .rclk      (read_clock),
          .ren_in    (macro_ren),
          .raddr_in  (macro_raddr),
          .rdata_out (rdata)
        );
      end
    endcase
  endgenerate

endmodule
