# ============================================================================
# views.tcl : abstract and timing models of the routed block
# ============================================================================
set view   $::env(VIEW)
set output $::env(OUTPUT)
if {$view ni {abstract timing}} {
  error "views: no view named $view"
}
file delete -force $output

# ============================================================================
# Abstract
# ============================================================================
# Every layer that the block uses is blocked over the whole outline, so the
# chip has no track over the block and reaches the pins at the edges only.
if {$view eq "abstract"} {
  read_db $::env(ROUTED_DB)
  write_abstract_lef -bloat_occupied_layers $output
}

# ============================================================================
# Timing model at one corner
# ============================================================================
# A session reads one corner's libraries only. With both corners loaded the
# fast model takes the slow clock-to-output, which hides hold at the chip.
if {$view eq "timing"} {
  set corner  $::env(CORNER)
  set corners [list $corner]
  source [file join [file dirname [info script]] setup.tcl]

  # Port budgets follow the clock tree, as in the routed stage.
  set ::clock_tree_built 1
  read_db $::env(ROUTED_DB)
  load_design
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)

  # Drivers without a load have no parasitics in the file.
  report_parasitic_annotation
  report_wns
  report_tns
  report_worst_slack -min
  write_timing_model -library_name sjc_$corner -cell_name sjc $output
}

if {![file exists $output] || [file size $output] == 0} {
  error "views: $output was not written"
}
