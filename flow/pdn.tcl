# ============================================================================
# pdn.tcl : power grid from the rails to the M9 bump mesh
# ============================================================================

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# Rails on M1 and M2, straps on M5 to M7, and an M8 and M9 mesh for the
# bumps, which stand 50 um apart on each supply. M8 is at the kit's widest
# wire and its minimum spacing for wide wires. M9 is limited to 2.0 um as
# well by the DRC deck, which the technology LEF does not say, so it repeats
# M8's pattern, and each 16 um pad lands on the two or three straps of its
# supply beneath it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 3.5 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 12.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the kit's cut spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Memory grids
# ============================================================================
# The memories bring their supplies on M4 as full-width strips. Their own
# M5 and M6 straps land a via on every strip and carry the current up to the
# core's M7. The register files draw the most current per area, so their
# straps are the denser, and M6 over them stands at 1.08 um because the
# delay lines' own drop sets the worst VSS drop. A keep-out of 0.2 um on the
# north and south lets the core's M5 reach one row closer to the macro rows
# than 2.16 um does.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} \
  -orient {R0 R180 MX MY} -halo {2.16 0.2 2.16 0.2}
add_pdn_stripe -grid register_files -layer M5 -width 0.312 -spacing 0.168 -pitch 1.44 -offset 0.3
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.16 0.2 2.16 0.2}
add_pdn_stripe -grid memories -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

pdngen

# ============================================================================
# Straps beside the delay lines
# ============================================================================
# The delay lines are clocked in every cycle, and their hold and clock
# buffers crowd the rows beside them. The core's M5 straps stop at a macro's
# halo, so the rails between the halo and the next strap are fed from one
# end only, through 18 nm of M1 and M2. Where that stretch is longer than
# half the strap pitch, the grid is drawn again with one more M5 pair just
# outside the halo. A strap's offset gives its centre line.
set block      [ord::get_db_block]
set m5         [[ord::get_db_tech] findLayer M5]
set core_width [ord::microns_to_dbu 0.12]
set half_pitch [ord::microns_to_dbu 2.7]
set pair       [ord::microns_to_dbu 0.312]
# The grid drops a strap that comes within M5's spacing of a halo.
set clearance  [ord::microns_to_dbu 0.1]
set spacing    [ord::microns_to_dbu 0.072]
set halo       [ord::microns_to_dbu $macro_halo]
set core_west  [[$block getCoreArea] xMin]

set core_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m5 && [$wire getDX] == $core_width} {
        lappend core_straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
}

# A pair that would touch a core strap above or below the macros moves
# outward past it, since both run the full height of the core.
proc clear_of_straps {low direction pair spacing straps} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$strap_high + $spacing > $low && $strap_low - $spacing < $low + $pair} {
        if {$direction < 0} {
          set low [expr {$strap_low - $spacing - $pair}]
        } else {
          set low [expr {$strap_high + $spacing}]
        }
        set moved 1
      }
    }
  }
  return $low
}

set extra_straps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![regexp {u_(d128|d64|dsb)\.} [$inst getName]]} {
    continue
  }
  set box   [$inst getBBox]
  set west  [expr {[$box xMin] - $halo}]
  set east  [expr {[$box xMax] + $halo}]
  set west_gap 1e12
  set east_gap 1e12
  foreach strap $core_straps {
    lassign $strap low high south north
    if {$north < [$box yMin] || $south > [$box yMax]} {
      continue
    }
    if {$high <= $west} {
      set west_gap [expr {min($west_gap, $west - $high)}]
    }
    if {$low >= $east} {
      set east_gap [expr {min($east_gap, $low - $east)}]
    }
  }
  if {$west_gap > $half_pitch} {
    set low [clear_of_straps [expr {$west - $clearance - $pair}] -1 $pair $spacing $core_straps]
    lappend extra_straps [expr {$low + $core_width / 2 - $core_west}]
  }
  if {$east_gap > $half_pitch} {
    set low [clear_of_straps [expr {$east + $clearance}] 1 $pair $spacing $core_straps]
    lappend extra_straps [expr {$low + $core_width / 2 - $core_west}]
  }
}

if {[llength $extra_straps] > 0} {
  pdngen -ripup
  foreach offset [lsort -integer -unique $extra_straps] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
      -offset [ord::dbu_to_microns $offset] -number_of_straps 1
  }
  pdngen
}
