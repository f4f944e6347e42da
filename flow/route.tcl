# ============================================================================
# route.tcl : global routing and repair on its wires
# ============================================================================
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] vt_share.tcl]
set stage_dir $::env(STAGE_DIR)

# The tree stands, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_db $::env(PREVIOUS_DB)
load_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Global routing
# ============================================================================
# Signals on M2 to M7. The router stops on overflow, since congestion is not
# allowed.
global_route -verbose -congestion_report_file $stage_dir/congestion_first.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# ============================================================================
# Repair on routed wires
# ============================================================================
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
hold_slvt_cap $slvt_cap $slvt_swap_slack
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing

# ============================================================================
# Reports
# ============================================================================
report_slvt_share "global route"
report_wns
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end > $stage_dir/hold_ends.rpt
source $::env(PNR_REPORTS)
check_placement

write_db  $stage_dir/sjc.odb
write_def $stage_dir/sjc.def
write_guides $stage_dir/sjc.guide
