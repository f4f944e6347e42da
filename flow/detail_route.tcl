# ============================================================================
# detail_route.tcl : detailed routing, fill and routed timing
# ============================================================================
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] vt_share.tcl]
set stage_dir $::env(STAGE_DIR)

set ::clock_tree_built 1
read_db $::env(PREVIOUS_DB)
load_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $::env(GUIDES)

# ============================================================================
# Macro pin keep-outs
# ============================================================================
# The register files start their M4 supply pins 24 nm inside the signal pin
# column. A via to M5 on a pin spreads its M4 cover over them, so M5 is kept
# off the pin column and the first 0.1 um of each macro: pins are reached on
# M4 and climb beside the macro.
set block       [ord::get_db_block]
set m5          [[ord::get_db_tech] findLayer M5]
set pin_keepout [ord::microns_to_dbu 0.1]
set m5_width    [$m5 getWidth]
# Straps wider than 0.025 um keep 0.072 um to other M5 shapes, by the kit's
# spacing table, and those over the register files are 0.312 um wide.
set m5_spacing  [ord::microns_to_dbu 0.072]
set m5_straps   {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend m5_straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set pins_west 1e12
  set pins_east -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pins_west [expr {min($pins_west, [[$iterm getBBox] xMin])}]
      set pins_east [expr {max($pins_east, [[$iterm getBBox] xMax])}]
    }
  }
  if {$pins_west == [$box xMin]} {
    set west $pins_west
    set east [expr {$pins_west + $pin_keepout}]
  } elseif {$pins_east == [$box xMax]} {
    set west [expr {$pins_east - $pin_keepout}]
    set east $pins_east
  } else {
    error "detail: [$inst getName] has no pins on its west or east edge"
  }

  # The keep-out stops short of the M5 supply straps over the macro, which
  # it would otherwise touch or overlap.
  set pieces [list [list $west $east]]
  foreach strap $m5_straps {
    lassign $strap strap_west strap_south strap_east strap_north
    if {$strap_north < [$box yMin] || $strap_south > [$box yMax]} {
      continue
    }
    set clear_west [expr {$strap_west - $m5_spacing}]
    set clear_east [expr {$strap_east + $m5_spacing}]
    set remaining {}
    foreach piece $pieces {
      lassign $piece low high
      if {$clear_east <= $low || $clear_west >= $high} {
        lappend remaining $piece
        continue
      }
      if {$clear_west > $low} {
        lappend remaining [list $low $clear_west]
      }
      if {$clear_east < $high} {
        lappend remaining [list $clear_east $high]
      }
    }
    set pieces $remaining
  }
  foreach piece $pieces {
    lassign $piece low high
    if {$high - $low >= $m5_width} {
      odb::dbObstruction_create $block $m5 $low [$box yMin] $high [$box yMax]
    }
  }
}

# ============================================================================
# Detailed routing
# ============================================================================
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $stage_dir/drc.rpt -verbose 1

# ============================================================================
# Repair on extracted wires
# ============================================================================
source $::env(PNR_ROUTED_REPAIR)
hold_slvt_cap $slvt_cap $slvt_swap_slack
report_slvt_share "detailed route"

# ============================================================================
# Fill
# ============================================================================
# Every row is filled, decap first, so that the wells and rails are whole.
# Each gap takes the threshold of its neighbours, so every flavour in the
# netlist is offered.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Fill goes in after routing, so the finished layout is checked again.
drt::check_drc -output_file $stage_dir/drc_final.rpt

# The router's patches do not survive extraction.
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
report_design_area
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -format end > $stage_dir/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -format end > $stage_dir/hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end > $stage_dir/hold_ends.rpt
source $::env(PNR_REPORTS)
