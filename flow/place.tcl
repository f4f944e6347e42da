# ============================================================================
# place.tcl : scan stitching, repair and legal placement
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)

read_db $::env(PREVIOUS_DB)
load_design
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Scan chains
# ============================================================================
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# ============================================================================
# Port buffers
# ============================================================================
# Every switching port gets its own buffer, so that the block's ports see one
# known cell. Inputs under case analysis are skipped by buffer_ports.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup

# ============================================================================
# SLVT cap
# ============================================================================
source [file join [file dirname [info script]] vt_share.tcl]
report_slvt_share "after setup repair"
hold_slvt_cap $slvt_target $slvt_swap_slack
report_slvt_share "placed"
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
report_wns
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay max > $stage_dir/setup_path.rpt
source $::env(PNR_REPORTS)
check_placement

write_db  $stage_dir/sjc.odb
write_def $stage_dir/sjc.def
