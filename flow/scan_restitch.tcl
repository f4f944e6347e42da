# ============================================================================
# scan_restitch.tcl : chain order by clock cluster behind the tree
# ============================================================================
# Each chain keeps its flops and its clock segments, but the flops of a
# segment are taken cluster by cluster, the clusters being the registers
# behind one leaf net of the tree. Links inside a cluster see no skew, so
# hold cells are only needed where the chain steps between clusters.
set block [ord::get_db_block]

proc scan_input {block pin_path} {
  lassign [split $pin_path /] inst_name pin_name
  return [[$block findInst $inst_name] findITerm $pin_name]
}

proc leaf_net {block name} {
  return [[[$block findInst $name] findITerm CLK] getNet]
}

# chains as stitched: flop names and scan inputs by chain and segment
set chains [open $::env(CHAINS)]
gets $chains
set segments {}
set previous_chain -1
while {[gets $chains line] >= 0} {
  lassign [split $line \t] chain position name scan_in lockup
  if {$chain != $previous_chain || $lockup} {
    lappend segments [list $chain {}]
    set previous_chain $chain
  }
  set last [lindex $segments end]
  lset segments end 1 [concat [lindex $last 1] [list [list $name $scan_in]]]
}
close $chains

set order [open $::env(STAGE_DIR)/chains.tsv w]
puts $order "chain\tposition\tname\tscan_in\tlockup"
set position 0
set previous_chain -1
set steps 0
set kept 0
foreach segment $segments {
  lassign $segment chain flops
  if {$chain != $previous_chain} {
    set position 0
    set previous_chain $chain
  }

  # The scan input of the segment and the pin that its last flop feeds.
  set first_input [scan_input $block [lindex $flops 0 1]]
  set source [$first_input getNet]
  set last_output [[[$block findInst [lindex $flops end 0]] findITerm QN] getNet]
  set next_pins {}
  foreach iterm [$last_output getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[regexp "^scan_(lockup|out_buffer)_${chain}(_|$)" $inst_name] && [$iterm isInputSignal]} {
      lappend next_pins $iterm
    }
  }
  # A segment whose end the repairs have buffered keeps its order.
  if {[llength $next_pins] != 1} {
    foreach flop $flops {
      lassign $flop name scan_in
      puts $order [join [list $chain $position $name $scan_in [expr {$position > 0 && $flop eq [lindex $flops 0]}]] \t]
      incr position
    }
    incr kept
    continue
  }

  # Clusters in the order of their first flop, a synchronizer's stages together.
  set clusters {}
  set members [dict create]
  foreach flop $flops {
    lassign $flop name scan_in
    if {[string match *sync_stage2_reg* $name] && [dict exists $members pair,$name]} {
      continue
    }
    set net [[leaf_net $block $name] getName]
    if {![dict exists $members $net]} {
      lappend clusters $net
      dict set members $net {}
    }
    dict lappend members $net $flop
    if {[string match *sync_stage1_reg* $name]} {
      set second [string map {sync_stage1_reg sync_stage2_reg} $name]
      foreach other $flops {
        if {[lindex $other 0] eq $second} {
          dict lappend members $net $other
          dict set members pair,$second 1
        }
      }
    }
  }

  # Stitch in the new order.
  set lockup 0
  if {$position > 0} {
    set lockup 1
  }
  foreach net $clusters {
    foreach flop [dict get $members $net] {
      lassign $flop name scan_in
      set sink [scan_input $block $scan_in]
      $sink disconnect
      $sink connect $source
      set source [[[$block findInst $name] findITerm QN] getNet]
      puts $order [join [list $chain $position $name $scan_in $lockup] \t]
      set lockup 0
      incr position
    }
    incr steps
  }
  set next_pin [lindex $next_pins 0]
  $next_pin disconnect
  $next_pin connect $source
}
close $order
puts "scan: [llength $segments] chain segments, $kept kept as they were, the others stitched again by $steps clock clusters"
