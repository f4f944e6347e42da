# ============================================================================
# sjc_shift.sdc : scan shift mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# The tester drives one 200 MHz clock into all three clock ports, so the
# trees are timed together and the lockup latches carry the crossings.
create_clock -name clk  -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name aclk -period 5000 -waveform {0 2500} [get_ports aclk]
create_clock -name tck  -period 5000 -waveform {0 2500} [get_ports tck]

# ============================================================================
# Mode
# ============================================================================
# every flop shifts, asynchronous resets held inactive
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir sjc_environment.sdc]

# ============================================================================
# Ports
# ============================================================================
# The tester drives and strobes every port on its own 200 MHz timing, which
# the specification leaves to the test program, so the ports are bounded
# rather than budgeted: a fifth of the shift period stays with the tester.
set tester_inputs  [get_ports {s_axis_* m_axis_tready s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready tms tdi scan_in[*]}]
set tester_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*] s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq tdo tdo_en scan_out[*]}]
set_max_delay 4000 -ignore_clock_latency -from $tester_inputs
set_false_path -hold                     -from $tester_inputs
set_max_delay 4000 -ignore_clock_latency -to   $tester_outputs
set_false_path -hold                     -to   $tester_outputs
