# ============================================================================
# sjc_bist.sdc : memory BIST mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# BIST runs at the functional clock rate, with the register clocks as in func.
create_clock -name clk  -period 714   -waveform {0 357}   [get_ports clk]
create_clock -name aclk -period 1428  -waveform {0 714}   [get_ports aclk]
create_clock -name tck  -period 20000 -waveform {0 10000} [get_ports tck]

# ============================================================================
# Mode
# ============================================================================
# functional clocking, scan and test bypasses off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST controller owns every macro: its bist_active register is held
# set. The flop shows the register on QN, inverted, so QN is held at 0. The
# name is the synthesized one and must follow the netlist.
set_case_analysis 0 [get_pins {u_mbist.bist_active$_DFFE_PP0P_/QN}]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir sjc_environment.sdc]
source [file join $constraints_dir sjc_interfaces.sdc]
