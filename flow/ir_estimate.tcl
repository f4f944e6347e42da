# ============================================================================
# ir_estimate.tcl : static IR-drop estimate on a routed DEF
# ============================================================================
set output   $::env(IR_OUT)
set supply   0.7
set_thread_count $::env(IR_THREADS)
file mkdir $output

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Sheet and via resistance
# ============================================================================
# Ohm per square for metal, ohm per cut for vias, as the sign-off sets them.
# The kit's LEF carries none, and the analysis reads them from the layers.
set sheet_resistance {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463
  M6 0.38   M7 0.401  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8
  V6 8.2    V7 8.2    V8 6.3    V9 6.3
}
# IR_IDEAL names layers and cut layers made nearly ideal (a ten-thousandth
# of their resistance), to find where the drop arises; empty for the estimate.
set ideal [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : ""}]
foreach layer $ideal {
  if {![dict exists $sheet_resistance $layer]} {
    error "ir: IR_IDEAL names $layer, which has no resistance here"
  }
}
foreach {layer resistance} $sheet_resistance {
  if {$layer in $ideal} {
    set resistance [expr {$resistance * 1e-4}]
  }
  [$tech findLayer $layer] setResistance $resistance
}

# ============================================================================
# Instance power
# ============================================================================
# The first column names the instance and the last gives watts. Every
# instance gets a value, so the analysis never falls back on its own power.
set power_file [open $::env(IR_POWER)]
set total 0.0
set count 0
set line_number 0
array set inst_power {}
while {[gets $power_file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  set watts [lindex $fields end]
  if {![string is double -strict $watts]} {
    if {$line_number == 1} {
      continue
    }
    error "ir: unreadable power line $line_number: $line"
  }
  set inst_power([lindex $fields 0]) $watts
  incr count
}
close $power_file

# Memory array power from the limits file (macro_mw.CELL, in mW), added to
# each memory. The sign-off's reported total includes it.
array set array_mw {}
if {$::env(IR_LIMITS) ne ""} {
  set limits [open $::env(IR_LIMITS)]
  foreach {match cell milliwatts} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} [read $limits]] {
    set array_mw($cell) $milliwatts
  }
  close $limits
}

set missing 0
set added 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set key [string map {\\ {}} $name]
  if {![info exists inst_power($key)]} {
    incr missing
    set inst_power($key) 0.0
  }
  set watts $inst_power($key)
  set cell [[$inst getMaster] getName]
  if {[info exists array_mw($cell)]} {
    set watts [expr {$watts + $array_mw($cell) * 1e-3}]
    set added [expr {$added + $array_mw($cell) * 1e-3}]
  }
  set total [expr {$total + $watts}]
  set_pdnsim_inst_power -inst $name -power $watts
}
if {$missing > 0} {
  error "ir: $missing instances of the layout have no power in $::env(IR_POWER)"
}
puts [format "ir: %d instances, %.2f mW, of which %.2f mW memory array power" $count [expr {$total * 1e3}] [expr {$added * 1e3}]]

# ============================================================================
# Bump sources
# ============================================================================
# Each point of the bump file becomes a square source on M9 of the given side.
set bumps_file [open $::env(IR_BUMPS)]
set bumps_text [read $bumps_file]
close $bumps_file
set source_size $::env(IR_SOURCE_SIZE)

proc write_sources {net text voltage path} {
  if {![regexp -line "^sources\\.$net\\s*=\\s*\\\[(.*)\\\]\\s*\$" $text -> list]} {
    error "ir: no sources for $net in the bump file"
  }
  set points [regexp -all -inline {\[\s*"M9"\s*,\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\]} $list]
  if {[llength $points] == 0} {
    error "ir: no M9 points for $net in the bump file"
  }
  set file [open $path w]
  foreach {match x y} $points {
    puts $file "$x, $y, $::source_size, $voltage"
  }
  close $file
  return [expr {[llength $points] / 3}]
}

# ============================================================================
# Analysis
# ============================================================================
array set is_macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set is_macro([string map {\\ {}} [$inst getName]]) 1
  }
}

set summary [open $output/summary.tsv w]
puts $summary "net\tsources\tworst_mv\tworst_pct\tworst_instance\tx_um\ty_um\tcell_worst_mv\tcell_worst_pct"
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set points [write_sources $net $bumps_text $voltage $output/$net.vsrc]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $output/$net.vsrc -voltage_file $output/$net.voltage.csv

  # worst drop read back from the per-pin voltages
  set voltages [open $output/$net.voltage.csv]
  gets $voltages
  set worst -1.0
  set cell_worst 0.0
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list $inst $x $y]
    }
    if {$drop > $cell_worst && ![info exists is_macro([string map {\\ {}} $inst])]} {
      set cell_worst $drop
    }
  }
  close $voltages
  if {$worst < 0} {
    error "ir: no voltages written for $net"
  }
  lassign $worst_at inst x y
  puts $summary [format "%s\t%d\t%.2f\t%.2f\t%s\t%s\t%s\t%.2f\t%.2f" $net $points [expr {$worst * 1e3}] \
    [expr {$worst / $supply * 100}] $inst $x $y [expr {$cell_worst * 1e3}] [expr {$cell_worst / $supply * 100}]]
  puts [format "ir: %s worst drop %.1f mV (%.2f %%) at %s" $net [expr {$worst * 1e3}] [expr {$worst / $supply * 100}] $inst]
}
close $summary
