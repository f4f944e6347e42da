# ============================================================================
# eco.tcl : tdo_en register, port and chain on the routed 1.0 layout
# ============================================================================
set corners {slow fast}
set flow_dir [file join [file dirname [info script]] .. .. flow]
source $flow_dir/setup.tcl
set stage_dir $::env(STAGE_DIR)

set ::clock_tree_built 1
read_db $::env(PREVIOUS_DB)
load_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(PNR_ECO)

set block        [ord::get_db_block]
set eco_sibling  {u_tap.tdo$_DFF_NP0_}
set eco_prefix   eco_tdo_en_
set eco_port_buffer BUFx2_ASAP7_75t_L

# ============================================================================
# Start layout
# ============================================================================
# Every start cell is fixed while the edits are placed and routed, and its
# place is compared afterwards.
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
foreach inst [$block getInsts] {
  $inst setPlacementStatus FIRM
}
eco_route_open

# ============================================================================
# Netlist edits
# ============================================================================
source [file join [file dirname [info script]] .. edits.tcl]
source $::env(CONE)

# ============================================================================
# Scan chain
# ============================================================================
# The tdo flop is the last of its chain, so the new flop goes between it and
# the chain's output buffer, on the same falling-edge clock net.
set chain_file [open $::env(CHAINS)]
set chain_rows [lrange [split [string trim [read $chain_file]] "\n"] 1 end]
close $chain_file
set chain_row [lsearch -inline -all -index 2 -exact [lmap row $chain_rows {split $row "\t"}] $eco_sibling]
if {[llength $chain_row] != 1} {
  error "eco: $eco_sibling is in the chain table [llength $chain_row] times"
}
lassign [lindex $chain_row 0] chain position
set chain_length [llength [lsearch -all -index 0 -exact [lmap row $chain_rows {split $row "\t"}] $chain]]
if {$position != $chain_length - 1} {
  error "eco: $eco_sibling is at $position of $chain_length in chain $chain, not last"
}
set new_register [lindex $eco_new_cells 0]
set register_name [$new_register getName]
set chain_buffer [eco_inst scan_out_buffer_$chain]
set sibling_out [eco_pin_net $eco_sibling QN]
if {[[$chain_buffer findITerm A] getNet] ne $sibling_out} {
  error "eco: scan_out_buffer_$chain is not driven by $eco_sibling"
}
eco_attach "$register_name.scan_mux" B1 $sibling_out
eco_attach [$chain_buffer getName] A [eco_pin_net $register_name QN]
puts "eco: chain $chain now ends in $register_name at position $chain_length"

# ============================================================================
# Pin
# ============================================================================
# tdo_en sits between tdo and test_mode, ten M5 tracks from tdo.
set tdo_pin [[lindex [[$block findBTerm tdo] getBPins] 0] getBBox]
set pin_x [expr {([$tdo_pin xMin] + [$tdo_pin xMax]) / 2.0 / [$block getDbUnitsPerMicron] + 0.48}]
set pin_y [expr {([$tdo_pin yMin] + [$tdo_pin yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name tdo_en -layer M5 -location [list $pin_x $pin_y] -pin_size {0.024 0.084}

# The constraints name tdo_en, which exists only now.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[llength [get_ports tdo_en]] != 1} {
  error "eco: no port tdo_en after the edits"
}

# ============================================================================
# Placement
# ============================================================================
# Decode gates start beside the state flops that they read, and the flop,
# its multiplexer and the port buffer beside the tdo flop. Fill is taken out
# of a small box around each start point to make room.
# On a net of more than eight pins only the driver counts.
proc eco_neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set large [expr {[llength [$net getITerms]] > 8}]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$large && ![$other isOutputSignal]} {
        continue
      }
      if {[lsearch -exact $::eco_new_cells $other_inst] < 0} {
        lappend places [$other_inst getLocation]
      }
    }
  }
  return $places
}

set sibling_place [[eco_inst $eco_sibling] getLocation]
set start_points {}
foreach inst $eco_new_cells {
  set places [eco_neighbours $inst]
  if {[string match "$register_name*" [$inst getName]] || [string match "${eco_prefix}output_*" [$inst getName]] || ![llength $places]} {
    set places [list $sibling_place]
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend start_points [list $x $y]
}

set box_width  [ord::microns_to_dbu 6.0]
set box_height [ord::microns_to_dbu 2.7]
set core [$block getCoreArea]
set removed_fill {}
foreach point [lsort -unique $start_points] {
  lassign $point x y
  set west  [expr {max([$core xMin], $x - $box_width / 2)}]
  set east  [expr {min([$core xMax], $x + $box_width / 2)}]
  set south [expr {max([$core yMin], $y - $box_height / 2)}]
  set north [expr {min([$core yMax], $y + $box_height / 2)}]
  foreach inst [$block getInsts] {
    if {![regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMin] >= $west && [$bbox xMax] <= $east && [$bbox yMin] >= $south && [$bbox yMax] <= $north} {
      lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
}
puts "eco: [llength $eco_new_cells] cells added, [llength $removed_fill] fill cells set aside"

# ============================================================================
# Routing
# ============================================================================
set route_result [eco_route_close]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] x y orient status
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    error "eco: start cell $name moved"
  }
  $inst setPlacementStatus $status
}

# ============================================================================
# Fill
# ============================================================================
# Fill cells that the new cells do not overlap go back under their own names,
# and only the gaps left beside the new cells get new fill.
set new_boxes [lmap inst $eco_new_cells {$inst getBBox}]
set restored 0
set taken {}
foreach fill $removed_fill {
  lassign $fill name master_name x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set bbox [$inst getBBox]
  set overlap 0
  foreach box $new_boxes {
    if {[$bbox xMin] < [$box xMax] && [$bbox xMax] > [$box xMin] && [$bbox yMin] < [$box yMax] && [$bbox yMax] > [$box yMin]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    odb::dbInst_destroy $inst
    lappend taken $name
  } else {
    $inst setSourceType DIST
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: $restored fill cells restored, [llength $taken] taken by the new cells"

set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
drt::check_drc -output_file $stage_dir/drc_final.rpt

set report [open $stage_dir/changes.tsv w]
puts $report "kind\tname"
foreach inst $eco_new_cells {
  puts $report "added\t[$inst getName]"
}
foreach name $taken {
  puts $report "removed\t$name"
}
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    puts $report "fill\t[$inst getName]"
  }
}
close $report

write_db      $stage_dir/sjc.odb
write_def     $stage_dir/sjc.def
write_verilog $stage_dir/sjc.v

# ============================================================================
# Routed timing
# ============================================================================
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/sjc.spef
read_spef  $stage_dir/sjc.spef
report_wns
report_tns
report_worst_slack -min
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -format end > $stage_dir/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -format end > $stage_dir/hold_$corner.rpt
}
report_checks -through [get_pins "$register_name/*"] -path_delay min_max -format full_clock_expanded > $stage_dir/tdo_en_paths.rpt
report_checks -to [get_ports tdo_en] -path_delay min_max -format full_clock_expanded >> $stage_dir/tdo_en_paths.rpt
source $::env(PNR_REPORTS)
