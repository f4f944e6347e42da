diff -ruN a/constraints/sjc_interfaces.sdc b/constraints/sjc_interfaces.sdc
--- a/constraints/sjc_interfaces.sdc
+++ b/constraints/sjc_interfaces.sdc
@@ -38,11 +38,12 @@
 # ============================================================================
 # Test access port on tck
 # ============================================================================
-# tdo changes on the falling edge and is sampled on the next rising edge.
+# tdo and its enable change on the falling edge and are sampled on the next
+# rising edge.
 set_input_delay  {*}[at_mean_arrival tck] -max 8000 [get_ports {tms tdi}]
 set_input_delay  {*}[at_mean_arrival tck] -min 0    [get_ports {tms tdi}]
-set_output_delay {*}[at_mean_arrival tck] -max 8000 [get_ports tdo]
-set_output_delay {*}[at_mean_arrival tck] -min 0    [get_ports tdo]
+set_output_delay {*}[at_mean_arrival tck] -max 8000 [get_ports {tdo tdo_en}]
+set_output_delay {*}[at_mean_arrival tck] -min 0    [get_ports {tdo tdo_en}]
 
 # ============================================================================
 # Resets
diff -ruN a/constraints/sjc_shift.sdc b/constraints/sjc_shift.sdc
--- a/constraints/sjc_shift.sdc
+++ b/constraints/sjc_shift.sdc
@@ -28,7 +28,7 @@
 # the specification leaves to the test program, so the ports are bounded
 # rather than budgeted: a fifth of the shift period stays with the tester.
 set tester_inputs  [get_ports {s_axis_* m_axis_tready s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready tms tdi scan_in[*]}]
-set tester_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*] s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq tdo scan_out[*]}]
+set tester_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*] s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq tdo tdo_en scan_out[*]}]
 set_max_delay 4000 -ignore_clock_latency -from $tester_inputs
 set_false_path -hold                     -from $tester_inputs
 set_max_delay 4000 -ignore_clock_latency -to   $tester_outputs
