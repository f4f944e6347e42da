# ============================================================================
# check_routed.tcl : routed database and one mode's constraints
# ============================================================================
source [file join [file dirname [info script]] check_session.tcl]

set facts [open $::env(FACTS) w]
proc fact {args} {
  puts $::facts [join $args \t]
}

# ============================================================================
# Supplies, wires and macros
# ============================================================================
if {$::env(DATABASE_FACTS)} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  fact core [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  fact grid $dbu [$site getWidth] [$site getHeight]

  set signal_nets 0
  foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] in {POWER GROUND}} {
      fact supply_net [$net getName] [$net getSigType] [llength [$net getSWires]] [llength [$net getBTerms]] $pins
    } elseif {$pins > 1} {
      incr signal_nets
      if {[$net getWire] eq "NULL"} {
        fact unrouted [$net getName] $pins
      }
    }
  }
  fact signal_nets $signal_nets

  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
      if {$name ne [dict get {POWER VDD GROUND VSS} $type]} {
        fact supply_pin [$inst getName] [[$iterm getMTerm] getName] $type $name
      }
    }
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      fact macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  fact supply_pins $supply_pins
}

# ============================================================================
# Mode constraints
# ============================================================================
# The tree is built, so the port delays take their reference pins from it,
# as in sign-off. Every message between the two marks belongs to the SDC.
set ::clock_tree_built 1
puts "check: constraints begin"
flush stdout
read_sdc $::env(SDC)
puts "check: constraints end"
flush stdout
set_propagated_clock [all_clocks]
sta::find_timing

# ============================================================================
# Unconstrained endpoints and ports
# ============================================================================
# check_setup also lists endpoints and ports that a set_max_delay bounds, and
# ports whose every path a case value stops, so each one is judged again: a
# finite slack shows the bound, and a path that ends at a cell with constant
# outputs reaches no check.
proc stopped_by_constants {port} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach end [find_timing_paths $side $port -unconstrained -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
      return 0
    }
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::pin_sim_logic_value $output] ni {0 1}} {
        return 0
      }
    }
  }
  return 1
}

set report [file join $::env(WORK_DIR) check_setup.rpt]
check_setup -verbose > $report
set file [open $report]
set kind ""
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) (.+)\.$} $line -> count kind]} {
    fact setup_warning $kind $count
  } elseif {[regexp {^  (\S+)$} $line -> name] && $kind ne ""} {
    set port [get_ports -quiet $name]
    set object [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
    set slack [expr {[llength $object] == 1 ? [get_property $object slack_max] : ""}]
    if {$slack eq ""} {
      set state unknown
    } elseif {[string is double -strict $slack] && abs($slack) < 1e20} {
      set state bounded
    } elseif {[llength $port] && [stopped_by_constants $port]} {
      set state constant
    } else {
      set state unconstrained
    }
    fact setup_item $kind $name $state
  } elseif {$line ne ""} {
    fact unparsed $line
  }
}
close $file

fact end
close $facts
