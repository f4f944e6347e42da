# ============================================================================
# setup.tcl : technology, libraries and parasitics for every stage
# ============================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set macros       {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}

source [file join [file dirname [info script]] settings.tcl]

# ============================================================================
# Timing views
# ============================================================================
# Setup is timed at the slow corner. Stages that repair hold set corners to
# slow and fast before this file; the memories have one view for both.
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
  foreach macro $macros {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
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
