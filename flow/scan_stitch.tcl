# ============================================================================
# scan_stitch.tcl : chains of the placed flops, with lockup latches
# ============================================================================
set db    [ord::get_db]
set block [ord::get_db_block]

proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set chains [open $::env(CHAINS)]
gets $chains
set links 0
set lockups 0
set previous_chain -1
set tails {}
while {[gets $chains line] >= 0} {
  lassign [split $line \t] chain position name scan_in lockup
  set flop [$block findInst $name]
  lassign [split $scan_in /] sink_name sink_pin
  set sink [[$block findInst $sink_name] findITerm $sink_pin]

  if {$chain != $previous_chain} {
    if {$previous_chain >= 0} {
      dict set tails $previous_chain $source_flop
    }
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_chain $chain
  } elseif {$lockup} {
    # A low-transparent latch on the launching tree holds the bit for half
    # a cycle, so that skew between the trees cannot break hold.
    set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_${chain}_$position"]
    set latched [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
    [$latch findITerm CLK] connect [[$source_flop findITerm CLK] getNet]
    [$latch findITerm D] connect $source
    [$latch findITerm Q] connect $latched
    place_beside $latch $source_flop
    set source $latched
    incr lockups
  }

  $sink connect $source
  set source [[$flop findITerm QN] getNet]
  set source_flop $flop
  incr links
}
dict set tails $previous_chain $source_flop
close $chains

# ============================================================================
# Scan outputs
# ============================================================================
# The RTL ties the scan outputs low, and synthesis may share one tie among
# them: each port leaves that net for a buffer from its chain's last flop.
dict for {chain tail} $tails {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {[llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is driven by [$tie getName]"
      }
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
  }
  set port_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [[$tail findITerm QN] getNet]
  [$buffer findITerm Y] connect $port_net
  place_beside $buffer $tail
}
puts "scan: $links flops stitched into [dict size $tails] chains with $lockups lockup latches"
