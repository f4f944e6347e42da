# ============================================================================
# image.tcl : picture of the ECO's corner of the layout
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

# The cells near the TAP's state flops and the tdo flop, without their
# wires; the new cells and the 17 nets that the ECO routed are highlighted.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
select -type Inst -name {eco_tdo_en_*} -highlight 0
select -type Inst -name {u_tap.tdo_en*} -highlight 0
foreach net {eco_tdo_en_* u_tap.tdo_en* tdo_en _024679_ _057678_ net3251 net15727 net678 net422} {
  select -type Net -name $net -highlight 1
}
save_image -area {138 0 200 30} -resolution 0.02 {*}$hidden $::env(IMAGE)
