# ============================================================================
# sjc_capture.sdc : scan capture mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# Capture runs on the functional clocks, aclk aligned with clk as in func.
create_clock -name clk  -period 714   -waveform {0 357}   [get_ports clk]
create_clock -name aclk -period 1428  -waveform {0 714}   [get_ports aclk]
create_clock -name tck  -period 20000 -waveform {0 10000} [get_ports tck]

# ============================================================================
# Mode
# ============================================================================
# test mode holds the asynchronous resets inactive, flops take D
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir sjc_environment.sdc]
source [file join $constraints_dir sjc_interfaces.sdc]
