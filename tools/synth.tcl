# ============================================================================
# synth.tcl : gatesyn synthesis of sjc at the slow corner
# ============================================================================
lassign $argv top sdc_file result_dir
set rtl_files [lrange $argv 3 end]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set_thread_count 8

# ============================================================================
# Libraries
# ============================================================================
# LVT is read first, so it sets the units and gives the flops and tie cells.
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The clock gate wrapper names the RVT gate, and nothing else of RVT is used.
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Cells
# ============================================================================
# Every flop must have a scan twin: DFFHQx4 and DFFLQx4 have none, and the
# swap after the floorplan puts in the scan flops and lockup latches.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  SDF*
  DHL*
  DLL*
  ICG*
  *_ASAP7_75t_R
}
# Inferred clock gates take the LVT x1 gate, with the flops' threshold.
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# gatesyn has no Vt budget, so SLVT is priced up: at 0.12 a fifth to a
# quarter of the cells came out SLVT, under the cap of 28% with room for
# the repairs of layout.
set_layout_estimate -figures {leak_price 0.12}

# ============================================================================
# Design
# ============================================================================
read_rtl -top $top $rtl_files

# Registers keep their names and polarity for equivalence checking and for
# the sign-off RTL comparison, which cannot follow merged registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables of eight bits and more become clock gates in place of their
# multiplexers. Their test enable is tied low here and joined to test_mode
# by the layout's scan swap.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# The stream register's enable is m_axis_tready from the port: it keeps its
# multiplexer, so the path ends at a leaf of the tree, not at an early gate.
set_clock_gating -except {u_corrector.u_output.m_axis_t*}

read_sdc -read_dir [file dirname $sdc_file] -read_dir /opt/signoff $sdc_file

# Synthesis spends every spare picosecond on area, and placement then finds
# the wires it left out. A setup margin on the functional clocks keeps some
# of that time; the layout stages read the SDC as written.
set setup_margin [expr {[info exists ::env(SYNTH_SETUP_MARGIN)] ? $::env(SYNTH_SETUP_MARGIN) : 40}]
if {$setup_margin > 0} {
  set_clock_uncertainty -setup [expr {21 + $setup_margin}] [get_clocks {clk aclk}]
}

# ============================================================================
# Synthesis
# ============================================================================
synthesize -stages $result_dir/stages
write_hints $result_dir/hints

write_netlist $result_dir/sjc.v
report_cell_usage > $result_dir/cell_usage.rpt
report_design_area > $result_dir/area.rpt
report_checks -path_count 20 > $result_dir/timing.rpt
report_wns > $result_dir/wns.rpt
