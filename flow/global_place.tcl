# ============================================================================
# global_place.tcl : first timing-driven global placement
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)

read_db $::env(PREVIOUS_DB)
load_design
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Placement
# ============================================================================
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_wns
report_tns

# ============================================================================
# Scan flops by place and clock tree
# ============================================================================
# A flop's tree is the clock port reached back through gates and buffers,
# and its edge that of the cell, turned by each inverter on the way.
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {unclocked 0}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      if {[string match *INV* $master]} {
        incr inversions
      }
      set net [[$driver findITerm A] getNet]
    } else {
      return [list $master 0]
    }
  }
  return {unclocked 0}
}

set block [ord::get_db_block]
set table [open $stage_dir/flops.tsv w]
puts $table "name\tx\ty\tclock\tedge\tscan_in\tsync_first"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF(H|L)} $master -> edge]} {
    set scan_in "[$inst getName]/SI"
  } elseif {[string match DFFASRHQN* $master]} {
    set edge H
    set scan_in "[$inst getName].scan_mux/B1"
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [clock_root [[$inst findITerm CLK] getNet]] clock inverted
  if {$inverted} {
    set edge [string map {H L L H} $edge]
  }
  set sync_first [string match *sync_stage1_reg* [$inst getName]]
  puts $table [join [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock $edge $scan_in $sync_first] \t]
}
close $table

write_db  $stage_dir/sjc.odb
write_def $stage_dir/sjc.def
