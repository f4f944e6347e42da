// ============================================================================
// sjc_xcheck_netlist_tb.sv : four-state reset check with response codes
// ============================================================================
`timescale 1ns/1ps

module sjc_xcheck_netlist_tb;

  // The reset check of tests/xcheck as it stands, which does not watch the
  // AXI4-Lite response codes. tck stays stopped after trst_n, so tdo_en must
  // also be low, not just known.
  sjc_xcheck_tb bench ();

  // ==========================================================================
  // Response codes
  // ==========================================================================
  localparam int OUTPUTS = 2;

  string  output_names [OUTPUTS] = '{"s_axil_bresp", "s_axil_rresp"};
  int     unknown_cycles [OUTPUTS];
  longint first_unknown [OUTPUTS];
  longint checked_cycles;
  int     enable_cycles;
  longint first_enable;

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
      if (bench.tdo_en !== 1'b0) begin
        if (enable_cycles == 0) begin
          first_enable = checked_cycles;
        end
        enable_cycles++;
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
    if (enable_cycles != 0) begin
      $error("XCHECK FAIL tdo_en not low in %0d of %0d clk cycles after the resets, first in cycle %0d",
             enable_cycles, checked_cycles, first_enable);
    end
    $display("response codes and tdo_en checked in %0d clk cycles", checked_cycles);
  end

endmodule
