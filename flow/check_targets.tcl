# ============================================================================
# check_targets.tcl : clock latency, clock slew and cells of a layout
# ============================================================================
source [file join [file dirname [info script]] check_session.tcl]
read_spef $::env(SPEF)

set facts [open $::env(FACTS) w]
proc fact {args} {
  puts $::facts [join $args \t]
}
fact unit time [sta::unit_scale_abbrev_suffix time]

# ============================================================================
# Cells and outline
# ============================================================================
if {$::env(LAYOUT_FACTS)} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach {name box} [list core [$block getCoreArea] die [$block getDieArea]] {
    fact $name {*}[lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $dbu}}]
  }
  set counts {}
  foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  set db [ord::get_db]
  dict for {name count} $counts {
    set master [$db findMaster $name]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    fact master $name [$master getType] $count $area
  }
}

# ============================================================================
# Mode constraints
# ============================================================================
# Port delays move no clock pin, so the SDC is read without the tree's
# reference pins, which would take minutes to find on this layout.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(WRITTEN_SDC)
sta::find_timing

# ============================================================================
# Latency at register and macro clock pins
# ============================================================================
# A source rise reaches a pin as its earlier transition and a source fall as
# its later one, whatever the inversions on the way. Early and late arrivals
# are averaged, which takes out the derates of the SDC.
proc source_edge_arrival {pin side edge} {
  set times {}
  foreach transition {rise fall} {
    set time [get_property $pin arrival_${side}_$transition]
    if {[string is double -strict $time] && abs($time) < 1e20} {
      lappend times $time
    }
  }
  if {[llength $times] != 2} {
    return ""
  }
  if {$edge eq "rise"} {
    return [tcl::mathfunc::min {*}$times]
  }
  return [tcl::mathfunc::max {*}$times]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise_time fall_time
  fact clock $name [sta::time_sta_ui [$clock period]]
  foreach edge {rise fall} edge_time [list $rise_time $fall_time] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set group [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
      set early [source_edge_arrival $pin min $edge]
      set late  [source_edge_arrival $pin max $edge]
      if {$early eq "" || $late eq ""} {
        fact no_arrival $name $group [get_full_name $pin]
        continue
      }
      fact latency $name $group [get_full_name $pin] [expr {($early + $late) / 2 - $edge_time}]
    }
  }
}

# ============================================================================
# Slew on the clock trees
# ============================================================================
foreach net [sta::find_all_clk_nets] {
  set sta_net [get_nets -quiet [$net getName]]
  if {![llength $sta_net]} {
    fact missing_net [$net getName]
    continue
  }
  foreach pin [get_pins -of_objects $sta_net] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set cell [get_property [$pin instance] ref_name]
    fact slew [get_full_name $pin] $cell [join $clocks ,] [get_property $pin slew_max]
  }
}

fact end
close $facts
