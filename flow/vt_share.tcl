# ============================================================================
# vt_share.tcl : SLVT share of the cells and its cap
# ============================================================================

# Logic cells only: macros, taps and fillers are left out of the count.
proc slvt_cells {} {
  set slvt {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  return [list $slvt $total]
}

proc report_slvt_share {label} {
  lassign [slvt_cells] slvt total
  puts [format "vt: %s: %d of %d cells SLVT (%.1f%%)" $label [llength $slvt] $total [expr {100.0 * [llength $slvt] / $total}]]
}

# Above the cap, the SLVT cells with the most setup slack go back to their
# LVT twins, best first, and only while that slack covers the slower cell.
proc hold_slvt_cap {cap least_slack} {
  lassign [slvt_cells] slvt total
  set excess [expr {[llength $slvt] - int(floor($cap * $total))}]
  if {$excess <= 0} {
    return
  }
  set db [ord::get_db]
  set candidates {}
  foreach inst $slvt {
    set slack [output_slack $inst]
    if {$slack >= $least_slack} {
      lappend candidates [list $slack $inst]
    }
  }

  # Each swap takes slack from the paths through the cell, so the slack is
  # read again before the next one.
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $excess} {
      break
    }
    set inst [lindex $candidate 1]
    set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
    if {$twin eq "" || [output_slack $inst] < $least_slack} {
      continue
    }
    $inst swapMaster $twin
    incr swapped
  }
  puts "vt: $swapped SLVT cells with at least $least_slack of slack swapped to LVT, $excess over the cap"
  if {$swapped < $excess} {
    error "vt: SLVT share stays over the cap of $cap"
  }
}

proc output_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin_slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
  }
  return $slack
}
