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
# straps are the denser. A keep-out of 0.2 um on the north and south lets
# the core's M5 reach one row closer to the macro rows than 2.16 um does.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} \
  -orient {R0 R180 MX MY} -halo {2.16 0.2 2.16 0.2}
add_pdn_stripe -grid register_files -layer M5 -width 0.312 -spacing 0.168 -pitch 1.44 -offset 0.3
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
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
