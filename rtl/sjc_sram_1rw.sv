// ============================================================================
// sjc_sram_1rw.sv : single-port SRAM macro with its BIST multiplexer
// ============================================================================
module sjc_sram_1rw #(
  parameter int WORDS = 256,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata,
  input  logic                     bist_sel,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [$clog2(WORDS)-1:0] bist_addr,
  input  logic [BITS-1:0]          bist_wdata
);

  logic                     macro_ce;
  logic                     macro_we;
  logic [$clog2(WORDS)-1:0] macro_addr;
  logic [BITS-1:0]          macro_wdata;
  logic                     macro_clock;

  // BIST multiplexer
  assign macro_ce    = bist_sel ? bist_ce    : ce;
  assign macro_we    = bist_sel ? bist_we    : we;
  assign macro_addr  = bist_sel ? bist_addr  : addr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;

  // clock only in cycles with an access
  sjc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (macro_ce),
    .test_mode (test_mode),
    .gclk      (macro_clock)
  );

  // macro by shape
  generate
    case ({WORDS, BITS})
      default: begin : g_macro
        $error("sjc_sram_1rw: no macro of %0d x %0d", WORDS, BITS);
      end
      {32'd256, 32'd64}: begin : g_macro
        fakeram_256x64 u_macro (
          .clk     (macro_clock),
          .ce_in   (macro_ce),
          .we_in   (macro_we),
          .addr_in (macro_addr),
          .wd_in   (macro_wdata),
          .rd_out  (rdata)
        );
      end
      {32'd256, 32'd32}: begin : g_macro
        fakeram7_256x32 u_macro (
          .clk     (macro_clock),
          .ce_in   (macro_ce),
          .we_in   (macro_we),
          .addr_in (macro_addr),
          .wd_in   (macro_wdata),
          .rd_out  (rdata)
        );
      end
    endcase
  endgenerate

endmodule
