# ============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ============================================================================
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] vt_share.tcl]
set stage_dir $::env(STAGE_DIR)

read_db $::env(PREVIOUS_DB)
load_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $cts_wire_layer

# ============================================================================
# Clock trees
# ============================================================================
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers
set_propagated_clock [all_clocks]

# ============================================================================
# aclk against clk
# ============================================================================
# aclk is timed as synchronous with clk, but its tree is far smaller and
# ends earlier. Buffers at its root bring its mean register latency up to
# that of clk, so crossings between them need no hold cells.
proc mean_register_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set aclk_port_location [lmap value [lrange [[[ord::get_db_block] findBTerm aclk] getFirstPinLocation] end-1 end] {ord::dbu_to_microns $value}]
set aclk_delays 0
while {[mean_register_latency aclk] < [mean_register_latency clk] - $balance_tolerance} {
  if {$aclk_delays >= 16} {
    error "cts: aclk stays over $balance_tolerance early after $aclk_delays buffers"
  }
  insert_buffer -buffer_cell $clock_delay_buffer -net aclk -location $aclk_port_location -buffer_name aclk_delay
  estimate_parasitics -placement
  incr aclk_delays
}
puts [format "cts: %d delay buffers at the aclk root, mean latency clk %.1f, aclk %.1f" \
  $aclk_delays [mean_register_latency clk] [mean_register_latency aclk]]

# ============================================================================
# Scan chains by clock cluster and distance
# ============================================================================
source [file join [file dirname [info script]] scan_restitch.tcl]

# The port budgets count from the mean clock arrival once the tree is built,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $stage_dir/clock_latency.rpt

# ============================================================================
# Repair
# ============================================================================
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# ============================================================================
# SLVT cap
# ============================================================================
hold_slvt_cap $slvt_cap $slvt_swap_slack
report_slvt_share "clock tree"
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
report_wns
report_tns
report_worst_slack -min
report_clock_skew
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end > $stage_dir/hold_ends.rpt
source $::env(PNR_REPORTS)
check_placement

write_db  $stage_dir/sjc.odb
write_def $stage_dir/sjc.def
