# ============================================================================
# floorplan.tcl : outline, macros, pins, taps and power grid
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)

# ============================================================================
# Physical views and netlist
# ============================================================================
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

read_verilog $::env(NETLIST)
link_design sjc
load_design

# ============================================================================
# Outline
# ============================================================================
source $stage_dir/plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Macros
# ============================================================================
foreach {name x y orientation width height} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ============================================================================
# Pins
# ============================================================================
source $stage_dir/pins.tcl
foreach {name layer x y} $pin_places {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# ============================================================================
# Taps and macro keep-outs
# ============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Power grid
# ============================================================================
source [file join [file dirname [info script]] pdn.tcl]

# ============================================================================
# Results
# ============================================================================
report_design_area
write_db  $stage_dir/sjc.odb
write_def $stage_dir/sjc.def
