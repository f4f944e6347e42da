# ============================================================================
# scan_restitch.tcl : chain order by wire and clock tree
# ============================================================================
# Each chain keeps its flops and its clock segments. Behind the tree the
# flops of each segment are put in a new order that is short in wire and
# steps seldom between registers whose clock paths part high in the tree,
# since the derates on the unshared latency then call for hold cells.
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

# ============================================================================
# Segment ends and flops for the ordering
# ============================================================================
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc source_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  error "scan: net [$net getName] has no driver"
}

# The last flop of each segment stays last, so its output net, which may
# carry repair buffers to the lockup latch or scan output, is not touched.
set segment_file $::env(STAGE_DIR)/segments.tsv
set table [open $segment_file w]
puts $table "segment\tkind\tname\tscan_in\tx\ty\tcluster\ttail"
set index 0
foreach segment $segments {
  lassign $segment chain flops
  set source [[scan_input $block [lindex $flops 0 1]] getNet]
  lassign [source_point $source] start_x start_y
  puts $table [join [list $index start - - $start_x $start_y - -] \t]
  set tail [list [lindex $flops end 0]]
  if {[string match *sync_stage2_reg* [lindex $tail 0]]} {
    lappend tail [string map {sync_stage2_reg sync_stage1_reg} [lindex $tail 0]]
  }
  foreach flop $flops {
    lassign $flop name scan_in
    lassign [inst_point [$block findInst $name]] x y
    puts $table [join [list $index flop $name $scan_in $x $y [[leaf_net $block $name] getName] [expr {$name in $tail}]] \t]
  }
  incr index
}
close $table

# ============================================================================
# Clock tree above the leaf nets
# ============================================================================
# Each net with the net that feeds its driver and the earliest arrival at
# the driver's output, which is the fast corner's.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

set tree_file $::env(STAGE_DIR)/clock_tree.tsv
set table [open $tree_file w]
puts $table "net\tparent\tarrival"
set listed [dict create]
foreach segment $segments {
  foreach flop [lindex $segment 1] {
    set net [leaf_net $block [lindex $flop 0]]
    while {![dict exists $listed [$net getName]]} {
      dict set listed [$net getName] 1
      set driver [clock_driver $net]
      if {$driver eq {}} {
        puts $table [join [list [$net getName] - 0.0] \t]
        break
      }
      set inst [$driver getInst]
      set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_min_rise]
      set input [$inst findITerm A]
      if {$input eq "NULL" || $input eq ""} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL" || $input eq ""} {
        error "scan: clock driver [$inst getName] has neither A nor CLK"
      }
      puts $table [join [list [$net getName] [[$input getNet] getName] $arrival] \t]
      set net [$input getNet]
    }
  }
}
close $table

set order_file $::env(STAGE_DIR)/segment_order.tsv
puts [exec python3 [file join [file dirname [info script]] scan_order.py] --segments $segment_file --tree $tree_file --output $order_file]
set new_order [dict create]
set orders [open $order_file]
gets $orders
while {[gets $orders line] >= 0} {
  lassign [split $line \t] index name scan_in
  dict lappend new_order $index [list $name $scan_in]
}
close $orders

# ============================================================================
# Stitching in the new order
# ============================================================================
set order [open $::env(STAGE_DIR)/chains.tsv w]
puts $order "chain\tposition\tname\tscan_in\tlockup"
set position 0
set previous_chain -1
set index 0
foreach segment $segments {
  lassign $segment chain flops
  if {$chain != $previous_chain} {
    set position 0
    set previous_chain $chain
  }
  set lockup [expr {$position > 0}]
  set source [[scan_input $block [lindex $flops 0 1]] getNet]
  foreach flop [dict get $new_order $index] {
    lassign $flop name scan_in
    set sink [scan_input $block $scan_in]
    if {[$sink getNet] ne $source} {
      $sink disconnect
      $sink connect $source
    }
    set source [[[$block findInst $name] findITerm QN] getNet]
    puts $order [join [list $chain $position $name $scan_in $lockup] \t]
    set lockup 0
    incr position
  }
  incr index
}
close $order
puts "scan: [llength $segments] chain segments stitched again by wire and clock tree"
