# ============================================================================
# scan_swap.tcl : every flop to its mux-scan equivalent
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)

read_db $::env(PREVIOUS_DB)
load_design

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ============================================================================
# Flops with a scan twin
# ============================================================================
# The twin has two more pins, so it is created under the flop's own name and
# takes over its connections.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(L|SL)$} $master -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] "${name}.scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

# ============================================================================
# Flops with an asynchronous set or reset
# ============================================================================
# The kit has no scan flop with a reset, so each gets its own mux in front
# of D: AO22 of (D, not scan_en) and (scan in, scan_en).
set scan_enable_low [odb::dbNet_create $block scan_en_low]
set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] scan_en_inverter]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_low

set muxed 0
foreach inst [$block getInsts] {
  if {![string match DFFASRHQNx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set mux  [odb::dbInst_create $block [$db findMaster $scan_mux] "${name}.scan_mux"]
  set muxed_data [odb::dbNet_create $block "${name}.scan_d"]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $muxed_data
  [$mux findITerm Y]  connect $muxed_data
  [$mux findITerm A1] connect $data
  [$mux findITerm A2] connect $scan_enable_low
  [$mux findITerm B2] connect $scan_enable
  incr muxed
}

# ============================================================================
# Test enable of inferred clock gates
# ============================================================================
# Synthesis ties the test enable of the gates that it infers low, which would
# stop the shift clock behind them, so each takes test_mode. The RTL's own
# gates are RVT cells and get test_mode from the RTL.
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set test_mode [[$block findBTerm test_mode] getNet]
set tie_nets {}
set gated 0
set rtl_tied 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "" || ![tied_low $net]} {
    continue
  }
  if {[string match *_ASAP7_75t_R $master]} {
    puts "scan: RTL clock gate [$inst getName] has its test enable tied low"
    incr rtl_tied
    continue
  }
  $test_enable disconnect
  $test_enable connect $test_mode
  lappend tie_nets $net
  incr gated
}

# Ties left without a load go.
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
puts "scan: $gated inferred clock gates take test_mode, $rtl_tied RTL clock gates tied low"

# ============================================================================
# Checks
# ============================================================================
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|DFFASRHQN|ICG)} [$master getName]]} {
    puts "scan: [$inst getName] ([$master getName]) has no scan path"
    incr plain
  }
}
puts "scan: $swapped flops swapped, $muxed asynchronous flops muxed, $plain left plain"
if {$plain} {
  error "scan: flops without a scan path"
}

global_connect
write_db  $stage_dir/sjc.odb
write_def $stage_dir/sjc.def
