# ============================================================================
# setup.tcl : technology, libraries and parasitics for every stage
# ============================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set macros       {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}

source [file join [file dirname [info script]] settings.tcl]

# ============================================================================
# Slow corner timing views
# ============================================================================
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# RVT serves only the clock gate that the RTL names, and the small x1p and
# xp cells are barred as in the kit's own flow, for pin access.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* DHL* DLL*}

proc load_design {} {
  source $::platform_dir/setRC.tcl
  # The kit leaves M8 and M9 without resistance, which the grid needs.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
  }
}
