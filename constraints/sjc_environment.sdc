# ============================================================================
# sjc_environment.sdc : uncertainty, derates, drivers and loads
# ============================================================================

# ============================================================================
# Uncertainty
# ============================================================================
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so their arcs get 10% either way.
set typical_macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late  -cell_delay 1.10 $typical_macros

# ============================================================================
# Port drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
