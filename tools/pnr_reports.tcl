# ============================================================================
# pnr_reports.tcl : laypnr path reports of a layout stage
# ============================================================================

# The worst late path of each failing register, with its logic, wire and
# buffer shares, for the run records.
report_failing_paths -format tsv -file $::env(STAGE_DIR)/failing_paths.tsv
