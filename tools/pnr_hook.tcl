# ============================================================================
# pnr_hook.tcl : laypnr settings for every layout stage
# ============================================================================

# Port delays are fixed budgets, not shares of the period.
set_signoff_aim -ports 0

# Reset gates stay, so that the reset paths remain provable against RTL.
set_opt_config -keep_reset_gates 1
