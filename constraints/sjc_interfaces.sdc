# ============================================================================
# sjc_interfaces.sdc : functional port budgets and crossings
# ============================================================================
source /opt/signoff/sdc.tcl

# ============================================================================
# Streams on clk
# ============================================================================
# The stream hub is adjacent, so both streams get 320 ps outside the block.
set stream_inputs  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] m_axis_tready}]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay  {*}[at_mean_arrival clk] -max 320 $stream_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0   $stream_inputs
set_output_delay {*}[at_mean_arrival clk] -max 320 $stream_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0   $stream_outputs

# ============================================================================
# Scan ports
# ============================================================================
# Outside shift the scan ports carry nothing, and only the structural path to
# the first and from the last flop of each chain exists. The ports are taken
# as static, bounded by one clk period, with no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold                    -from [get_ports {scan_in[*]}]
set_max_delay 714 -ignore_clock_latency -to   [get_ports {scan_out[*]}]
set_false_path -hold                    -to   [get_ports {scan_out[*]}]

# ============================================================================
# AXI4-Lite and interrupt on aclk
# ============================================================================
set register_inputs  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay  {*}[at_mean_arrival aclk] -max 700 $register_inputs
set_input_delay  {*}[at_mean_arrival aclk] -min 0   $register_inputs
set_output_delay {*}[at_mean_arrival aclk] -max 700 $register_outputs
set_output_delay {*}[at_mean_arrival aclk] -min 0   $register_outputs

# ============================================================================
# Test access port on tck
# ============================================================================
# tdo and its enable change on the falling edge and are sampled on the next
# rising edge.
set_input_delay  {*}[at_mean_arrival tck] -max 8000 [get_ports {tms tdi}]
set_input_delay  {*}[at_mean_arrival tck] -min 0    [get_ports {tms tdi}]
set_output_delay {*}[at_mean_arrival tck] -max 8000 [get_ports {tdo tdo_en}]
set_output_delay {*}[at_mean_arrival tck] -min 0    [get_ports {tdo tdo_en}]

# ============================================================================
# Resets
# ============================================================================
# Each reset asserts asynchronously and is released through its domain's
# synchronizer, so the port is an asynchronous input. Its path to the clears
# and the first stage is bounded by one period of its domain, and removal is
# left to the synchronizer.
set_max_delay 714   -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                      -from [get_ports rst_n]
set_max_delay 1428  -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold                      -from [get_ports aresetn]
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold                      -from [get_ports trst_n]

# ============================================================================
# Crossings between tck and the functional clocks
# ============================================================================
# tck is asynchronous to clk and aclk. The BIST request and done levels pass
# through two-stage synchronizers and the status words are held stable once
# done is seen, so each crossing is bounded by one clk period to keep the bits
# of a word together, and hold does not apply across it.
set_max_delay 714 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk aclk}]
set_false_path -hold                    -from [get_clocks tck] -to [get_clocks {clk aclk}]
set_max_delay 714 -ignore_clock_latency -from [get_clocks {clk aclk}] -to [get_clocks tck]
set_false_path -hold                    -from [get_clocks {clk aclk}] -to [get_clocks tck]
