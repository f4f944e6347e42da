# ============================================================================
# pnr_hook.tcl : laypnr settings for every layout stage
# ============================================================================

# Port delays are fixed budgets, not shares of the period.
set_signoff_aim -ports 0

# Reset gates stay, so that the reset paths remain provable against RTL.
set_opt_config -keep_reset_gates 1

# Setup repair goes on past ends that cannot meet and closes every end within
# reach, so the ends that stay failing are those that need an RTL change.
set_opt_config -close_reachable 1

# High effort adds to setup repair and places again around new logic. It
# pays in the two placement stages, where most of the repair is done, and
# costs too much time behind the clock tree.
if {[regexp {_(global|place)$} $::env(STAGE_DIR)]} {
  set_effort high
}
