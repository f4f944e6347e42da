# ============================================================================
# pnr_routed_repair.tcl : laypnr repair on extracted parasitics
# ============================================================================

# Setup and hold are repaired on extracted wires and routed again; rounds
# that make timing worse are undone. Hold aims at 1 ps (the library's time
# unit is the picosecond), and ends that already have it get no padding:
# padding put some 2,900 cells a round on scan links that met hold.
repair_routed_timing -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -hold_margin 1 -hold_args {-hold_missed_only}
