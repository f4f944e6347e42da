diff -ruN a/rtl/sjc.sv b/rtl/sjc.sv
--- a/rtl/sjc.sv
+++ b/rtl/sjc.sv
@@ -45,6 +45,7 @@
   input  logic        tms,
   input  logic        tdi,
   output logic        tdo,
+  output logic        tdo_en,
 
   input  logic        test_mode,
   input  logic        scan_en,
@@ -498,6 +499,7 @@
     .tms            (tms),
     .tdi            (tdi),
     .tdo            (tdo),
+    .tdo_en         (tdo_en),
     .bist_start     (bist_start_tck),
     .bist_done      (bist_done),
     .bist_fail      (bist_fail),
diff -ruN a/rtl/sjc_tap.sv b/rtl/sjc_tap.sv
--- a/rtl/sjc_tap.sv
+++ b/rtl/sjc_tap.sv
@@ -7,6 +7,7 @@
   input  logic        tms,
   input  logic        tdi,
   output logic        tdo,
+  output logic        tdo_en,
   output logic        bist_start,
   input  logic        bist_done,
   input  logic [19:0] bist_fail,
@@ -208,7 +209,7 @@
     end
   end
 
-  // There is no output enable, so TDO is driven low outside the shift states.
+  // TDO is driven low outside the shift states, where tdo_en is low.
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       tdo <= 1'b0;
@@ -221,4 +222,17 @@
     end
   end
 
+  // ==========================================================================
+  // Test data output enable
+  // ==========================================================================
+  // Registered on the falling edge with tdo, so that the pad or TDO link
+  // drives exactly while tdo holds a shifted bit.
+  always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      tdo_en <= 1'b0;
+    end else begin
+      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
+    end
+  end
+
 endmodule
