# ============================================================================
# write_sdf.tcl : routed delays of one corner as SDF
# ============================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set process      $::env(CORNER)

# ============================================================================
# Layout
# ============================================================================
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# ============================================================================
# Libraries
# ============================================================================
# The same views as the layout stages. The memories have one typical view,
# which serves both corners.
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_def $::env(DEF)

# ============================================================================
# Parasitics and port environment
# ============================================================================
# No clocks and no case analysis are set, so every arc is timed with the
# slews that its own wires and drivers give, whatever the mode.
read_sdc $::env(ENVIRONMENT_SDC)
read_spef $::env(SPEF)

# ============================================================================
# SDF
# ============================================================================
write_sdf -digits 4 -compute_unused_arcs $::env(SDF)
