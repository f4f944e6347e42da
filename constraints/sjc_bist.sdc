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

# The register is found by its RTL name, whatever suffix synthesis gives
# the flop, and the pattern must match exactly one pin.
set bist_active_pins [get_pins -quiet {u_mbist.bist_active*/QN}]
if {[llength $bist_active_pins] != 1} {
  error "sjc_bist.sdc: [llength $bist_active_pins] pins match u_mbist.bist_active*/QN, not one"
}

# The BIST controller owns every macro, so bist_active is held set. The
# register keeps its polarity and the scan flop shows it inverted on QN.
set_case_analysis 0 $bist_active_pins

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir sjc_environment.sdc]
source [file join $constraints_dir sjc_interfaces.sdc]
