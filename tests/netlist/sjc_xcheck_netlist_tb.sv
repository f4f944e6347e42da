// ============================================================================
// sjc_xcheck_netlist_tb.sv : four-state reset check with response codes
// ============================================================================
`timescale 1ns/1ps

module sjc_xcheck_netlist_tb;

  // The reset check of tests/xcheck as it stands, which does not watch the
  // AXI4-Lite response codes.
  sjc_xcheck_tb bench ();

  // ==========================================================================
  // Response codes
  // ==========================================================================
  localparam int OUTPUTS = 2;

  string  output_names [OUTPUTS] = '{"s_axil_bresp", "s_axil_rresp"};
  int     unknown_cycles [OUTPUTS];
  longint first_unknown [OUTPUTS];
  longint checked_cycles;

  always @(negedge bench.clk) begin
    if (bench.checking) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ((i == 0) ? $isunknown(bench.s_axil_bresp) : $isunknown(bench.s_axil_rresp)) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = checked_cycles;
          end
          unknown_cycles[i]++;
        end
      end
      checked_cycles++;
    end
  end

  final begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] != 0) begin
        $error("XCHECK FAIL %s unknown in %0d of %0d clk cycles after the resets, first in cycle %0d",
               output_names[i], unknown_cycles[i], checked_cycles, first_unknown[i]);
      end
    end
    $display("response codes checked in %0d clk cycles", checked_cycles);
  end

endmodule
