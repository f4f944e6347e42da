diff -ruN a/tests/netlist/Makefile b/tests/netlist/Makefile
--- a/tests/netlist/Makefile
+++ b/tests/netlist/Makefile
@@ -115,9 +115,10 @@
 # ============================================================================
 # Four-state reset check
 # ============================================================================
-# The testbench of tests/xcheck, unchanged, runs on the netlist with tck
-# stopped, inside a wrapper that also watches the response codes.
-XCHECK_BENCH := tests/xcheck/sjc_xcheck_tb.sv $(HERE)/sjc_xcheck_netlist_tb.sv
+# The testbench of the xcheck folder beside this one, unchanged, runs on the
+# netlist with tck stopped, inside a wrapper that also watches the response
+# codes and tdo_en.
+XCHECK_BENCH := $(dir $(HERE))xcheck/sjc_xcheck_tb.sv $(HERE)/sjc_xcheck_netlist_tb.sv
 
 xcheck: netlist $(CELLS)
 	mkdir -p $(BUILD)/xcheck
diff -ruN a/tests/netlist/sjc_bist_tb.sv b/tests/netlist/sjc_bist_tb.sv
--- a/tests/netlist/sjc_bist_tb.sv
+++ b/tests/netlist/sjc_bist_tb.sv
@@ -66,6 +66,7 @@
   logic        tms;
   logic        tdi;
   logic        tdo;
+  logic        tdo_en;
   logic        test_mode;
   logic        scan_en;
   logic [15:0] scan_in;
@@ -110,7 +111,150 @@
     $display("BIST FAIL %s", message);
   endfunction
 
-  `include "tap_driver.svh"
+  // The controller is followed by a model, so that tdo_en can be judged at
+  // each step. TMS and TDI change while tck is low, and tdo_en is checked
+  // and tdo sampled just before the rising edge. tdo is taken only while
+  // tdo_en is high, and reads X otherwise.
+  typedef enum {
+    TAP_RESET, TAP_IDLE,
+    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
+    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
+  } tap_model_t;
+
+  tap_model_t tap_state;
+  bit         tap_known;
+  int         tap_steps;
+  int         enable_checks;
+  int         enable_errors;
+  string      enable_first_error;
+
+  function automatic tap_model_t tap_next(input tap_model_t state, input logic tms_value);
+    case (state)
+      TAP_RESET:      return tms_value ? TAP_RESET     : TAP_IDLE;
+      TAP_IDLE:       return tms_value ? TAP_SELECT_DR : TAP_IDLE;
+      TAP_SELECT_DR:  return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
+      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
+      TAP_SHIFT_DR:   return tms_value ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
+      TAP_EXIT1_DR:   return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
+      TAP_PAUSE_DR:   return tms_value ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
+      TAP_EXIT2_DR:   return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
+      TAP_UPDATE_DR:  return tms_value ? TAP_SELECT_DR : TAP_IDLE;
+      TAP_SELECT_IR:  return tms_value ? TAP_RESET     : TAP_CAPTURE_IR;
+      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
+      TAP_SHIFT_IR:   return tms_value ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
+      TAP_EXIT1_IR:   return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
+      TAP_PAUSE_IR:   return tms_value ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
+      TAP_EXIT2_IR:   return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
+      TAP_UPDATE_IR:  return tms_value ? TAP_SELECT_DR : TAP_IDLE;
+      default:        return TAP_RESET;
+    endcase
+  endfunction
+
+  function automatic string tap_state_name(input tap_model_t state);
+    case (state)
+      TAP_RESET:      return "Test-Logic-Reset";
+      TAP_IDLE:       return "Run-Test/Idle";
+      TAP_SELECT_DR:  return "Select-DR-Scan";
+      TAP_CAPTURE_DR: return "Capture-DR";
+      TAP_SHIFT_DR:   return "Shift-DR";
+      TAP_EXIT1_DR:   return "Exit1-DR";
+      TAP_PAUSE_DR:   return "Pause-DR";
+      TAP_EXIT2_DR:   return "Exit2-DR";
+      TAP_UPDATE_DR:  return "Update-DR";
+      TAP_SELECT_IR:  return "Select-IR-Scan";
+      TAP_CAPTURE_IR: return "Capture-IR";
+      TAP_SHIFT_IR:   return "Shift-IR";
+      TAP_EXIT1_IR:   return "Exit1-IR";
+      TAP_PAUSE_IR:   return "Pause-IR";
+      TAP_EXIT2_IR:   return "Exit2-IR";
+      TAP_UPDATE_IR:  return "Update-IR";
+      default:        return "an unknown state";
+    endcase
+  endfunction
+
+  // Errors are counted and the first is kept for the summary.
+  function automatic void check_enable(input logic expected, input string where);
+    enable_checks++;
+    if (tdo_en !== expected) begin
+      if (enable_errors == 0) begin
+        enable_first_error = $sformatf("%b in %s, expected %b", tdo_en, where, expected);
+      end
+      enable_errors++;
+    end
+  endfunction
+
+  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
+    tms = tms_value;
+    tdi = tdi_value;
+    #(TCK_HALF);
+    tap_steps++;
+    if (tap_known) begin
+      check_enable(tap_state == TAP_SHIFT_IR || tap_state == TAP_SHIFT_DR,
+                   $sformatf("%s at TAP step %0d", tap_state_name(tap_state), tap_steps));
+    end
+    tdo_value = (tdo_en === 1'b1) ? tdo : 1'bx;
+    tck       = 1'b1;
+    tap_state = tap_next(tap_state, tms_value);
+    #(TCK_HALF);
+    tck = 1'b0;
+  endtask
+
+  task automatic tap_move(input int count, input logic tms_value);
+    logic ignored;
+    repeat (count) begin
+      tap_clock(tms_value, 1'b0, ignored);
+    end
+  endtask
+
+  // From a random start the controller is known only after five steps with
+  // TMS high, so tdo_en is judged from there on.
+  task automatic tap_reset();
+    tap_move(5, 1'b1);
+    tap_state = TAP_RESET;
+    tap_known = 1'b1;
+    tap_move(1, 1'b0);
+  endtask
+
+  // from Run-Test/Idle back to Run-Test/Idle, returning the captured bits
+  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
+    tap_move(2, 1'b1);
+    tap_move(2, 1'b0);
+    for (int i = 0; i < 4; i++) begin
+      tap_clock(i == 3, instruction[i], captured[i]);
+    end
+    tap_move(1, 1'b1);
+    tap_move(1, 1'b0);
+  endtask
+
+  // from Run-Test/Idle back to Run-Test/Idle, least significant bit first
+  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
+    data_out = '0;
+    tap_move(1, 1'b1);
+    tap_move(2, 1'b0);
+    for (int i = 0; i < length; i++) begin
+      tap_clock(i == length - 1, data_in[i], data_out[i]);
+    end
+    tap_move(1, 1'b1);
+    tap_move(1, 1'b0);
+  endtask
+
+  // trst_n with tck stopped in Shift-DR must clear tdo_en at once. The TAP is
+  // left in Run-Test/Idle.
+  task automatic tap_reset_in_shift();
+    tap_move(1, 1'b1);
+    tap_move(2, 1'b0);
+    #(TCK_HALF);
+    check_enable(1'b1, "Shift-DR before trst_n");
+    trst_n = 1'b0;
+    #(TRST_NS / 2.0);
+    check_enable(1'b0, "Shift-DR after trst_n fell");
+    #(TRST_NS / 2.0);
+    trst_n    = 1'b1;
+    tap_state = TAP_RESET;
+    #(TCK_HALF);
+    check_enable(1'b0, "Test-Logic-Reset after trst_n");
+    tap_move(1, 1'b0);
+  endtask
 
   task automatic select(input logic [3:0] instruction);
     logic [3:0] captured;
@@ -170,7 +314,12 @@
     longint      done_cycle;
     int          polls;
 
-    error_count = 0;
+    error_count   = 0;
+    tap_state     = TAP_RESET;
+    tap_known     = 1'b0;
+    tap_steps     = 0;
+    enable_checks = 0;
+    enable_errors = 0;
     if (!$value$plusargs("stuck=%d", stuck)) begin
       stuck = -1;
     end
@@ -218,6 +367,9 @@
       fail($sformatf("IDCODE reads 0x%08h, expected 0x%08h", data[31:0], IDCODE_VALUE));
     end
 
+    // trst_n in Shift-DR
+    tap_reset_in_shift();
+
     if (stuck >= 0) begin
       stuck_on(stuck);
     end
@@ -268,6 +420,15 @@
     end
     select(IR_IDCODE);
 
+    // output enable
+    $display("BIST tdo_en checked at %0d points over %0d TAP steps", enable_checks, tap_steps);
+    if (enable_checks == 0) begin
+      fail("tdo_en never checked");
+    end
+    if (enable_errors != 0) begin
+      fail($sformatf("tdo_en wrong at %0d of %0d checks, first %s", enable_errors, enable_checks, enable_first_error));
+    end
+
     if (error_count == 0) begin
       $display("BIST PASS");
       $finish;
diff -ruN a/tests/netlist/sjc_capture_tb.sv b/tests/netlist/sjc_capture_tb.sv
--- a/tests/netlist/sjc_capture_tb.sv
+++ b/tests/netlist/sjc_capture_tb.sv
@@ -56,6 +56,7 @@
   logic        tms;
   logic        tdi;
   logic        tdo;
+  logic        tdo_en;
   logic        test_mode;
   logic        scan_en;
   logic [15:0] scan_in;
@@ -68,7 +69,7 @@
   // ==========================================================================
   // A shift cycle rises at its start and falls at half the period, and
   // scan_in is changed and scan_out strobed at three quarters, after the
-  // falling-edge tdo flop at the end of one chain has loaded.
+  // falling-edge tdo and tdo_en flops at the end of one chain have loaded.
   task automatic shift_rise_to_strobe();
     clk  = 1'b1;
     aclk = 1'b1;
diff -ruN a/tests/netlist/sjc_chains_tb.sv b/tests/netlist/sjc_chains_tb.sv
--- a/tests/netlist/sjc_chains_tb.sv
+++ b/tests/netlist/sjc_chains_tb.sv
@@ -53,6 +53,7 @@
   logic        tms;
   logic        tdi;
   logic        tdo;
+  logic        tdo_en;
   logic        test_mode;
   logic        scan_en;
   logic [15:0] scan_in;
@@ -84,8 +85,8 @@
   // Bit k of a chain's pattern is applied in cycle k, so its last flop holds
   // it after the rising edge k + length - 1. scan_out is strobed and scan_in
   // changed in the low phase, three quarters of a period after each rising
-  // edge, because the TAP's tdo flop ends a chain and loads on the falling
-  // edge.
+  // edge, because the TAP's tdo and tdo_en flops end a chain and load on the
+  // falling edge.
   bit  pattern [CHAINS][MAX_CYCLES];
   int  mismatches [CHAINS];
   int  unknowns [CHAINS];
diff -ruN a/tests/netlist/sjc_xcheck_netlist_tb.sv b/tests/netlist/sjc_xcheck_netlist_tb.sv
--- a/tests/netlist/sjc_xcheck_netlist_tb.sv
+++ b/tests/netlist/sjc_xcheck_netlist_tb.sv
@@ -6,7 +6,8 @@
 module sjc_xcheck_netlist_tb;
 
   // The reset check of tests/xcheck as it stands, which does not watch the
-  // AXI4-Lite response codes.
+  // AXI4-Lite response codes. tck stays stopped after trst_n, so tdo_en must
+  // also be low, not just known.
   sjc_xcheck_tb bench ();
 
   // ==========================================================================
@@ -18,6 +19,8 @@
   int     unknown_cycles [OUTPUTS];
   longint first_unknown [OUTPUTS];
   longint checked_cycles;
+  int     enable_cycles;
+  longint first_enable;
 
   always @(negedge bench.clk) begin
     if (bench.checking) begin
@@ -29,6 +32,12 @@
           unknown_cycles[i]++;
         end
       end
+      if (bench.tdo_en !== 1'b0) begin
+        if (enable_cycles == 0) begin
+          first_enable = checked_cycles;
+        end
+        enable_cycles++;
+      end
       checked_cycles++;
     end
   end
@@ -40,7 +49,11 @@
                output_names[i], unknown_cycles[i], checked_cycles, first_unknown[i]);
       end
     end
-    $display("response codes checked in %0d clk cycles", checked_cycles);
+    if (enable_cycles != 0) begin
+      $error("XCHECK FAIL tdo_en not low in %0d of %0d clk cycles after the resets, first in cycle %0d",
+             enable_cycles, checked_cycles, first_enable);
+    end
+    $display("response codes and tdo_en checked in %0d clk cycles", checked_cycles);
   end
 
 endmodule
diff -ruN a/tests/xcheck/sjc_xcheck_tb.sv b/tests/xcheck/sjc_xcheck_tb.sv
--- a/tests/xcheck/sjc_xcheck_tb.sv
+++ b/tests/xcheck/sjc_xcheck_tb.sv
@@ -60,6 +60,7 @@
   logic        tms;
   logic        tdi;
   logic        tdo;
+  logic        tdo_en;
   logic        test_mode;
   logic        scan_en;
   logic [15:0] scan_in;
@@ -103,11 +104,11 @@
   // Sampled at the falling edge of clk, between the rising edges of both
   // functional clocks. Each output is reported once, with the span of
   // cycles in which it was unknown.
-  localparam int OUTPUTS = 10;
+  localparam int OUTPUTS = 11;
 
   string  output_names [OUTPUTS] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_axil_awready",
                                      "s_axil_wready", "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid",
-                                     "irq", "tdo"};
+                                     "irq", "tdo", "tdo_en"};
   int     unknown_cycles [OUTPUTS];
   longint first_unknown [OUTPUTS];
   longint last_unknown [OUTPUTS];
@@ -124,7 +125,8 @@
       6:       return $isunknown(s_axil_bvalid);
       7:       return $isunknown(s_axil_rvalid);
       8:       return $isunknown(irq);
-      default: return $isunknown(tdo);
+      9:       return $isunknown(tdo);
+      default: return $isunknown(tdo_en);
     endcase
   endfunction
 
