# ============================================================================
# image.tcl : picture of a placed or routed layout
# ============================================================================
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF)

# Cells and macros only on a placed layout, with the signal wires on a
# routed one; the grid above M7 is left out of both.
set hidden_layers {M8 M9}
if {![info exists ::env(ROUTED)]} {
  lappend hidden_layers M1 M2 M3 M4 M5 M6 M7
}
set hidden {}
foreach layer $hidden_layers {
  lappend hidden -display_option [list Layers/$layer false]
}
if {![info exists ::env(ROUTED)]} {
  lappend hidden -display_option [list Nets/* false]
}
save_image -resolution 0.25 {*}$hidden $::env(IMAGE)
