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
source /opt/signoff/sdc.tcl

# tester budget, a fifth of the shift period
set tester_ps 1000

set clk_inputs  [get_ports {s_axis_* m_axis_tready scan_in[*]}]
set clk_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*] scan_out[*]}]
set_input_delay  {*}[at_mean_arrival clk] -max $tester_ps $clk_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0          $clk_inputs
set_output_delay {*}[at_mean_arrival clk] -max $tester_ps $clk_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0          $clk_outputs

set aclk_inputs  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set aclk_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay  {*}[at_mean_arrival aclk] -max $tester_ps $aclk_inputs
set_input_delay  {*}[at_mean_arrival aclk] -min 0          $aclk_inputs
set_output_delay {*}[at_mean_arrival aclk] -max $tester_ps $aclk_outputs
set_output_delay {*}[at_mean_arrival aclk] -min 0          $aclk_outputs

set tap_inputs [get_ports {tms tdi}]
set_input_delay  {*}[at_mean_arrival tck] -max $tester_ps $tap_inputs
set_input_delay  {*}[at_mean_arrival tck] -min 0          $tap_inputs
set_output_delay {*}[at_mean_arrival tck] -max $tester_ps [get_ports tdo]
set_output_delay {*}[at_mean_arrival tck] -min 0          [get_ports tdo]
