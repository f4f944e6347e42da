# ============================================================================
# pnr_routed_repair.tcl : laypnr repair on extracted parasitics
# ============================================================================

# Setup and hold are repaired on extracted wires and routed again; rounds
# that make timing worse are undone.
repair_routed_timing -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -hold_margin 0.002
