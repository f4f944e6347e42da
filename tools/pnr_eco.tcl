# ============================================================================
# pnr_eco.tcl : laypnr placement and routing of an ECO's edits
# ============================================================================

# The first call opens the incremental session before any edit.
proc eco_route_open {} {
  follow_edits
}

# Places the changed cells, routes the changed nets in detail and times the
# result. Overflow or router violations stop the stage.
proc eco_route_close {} {
  set result [follow_edits -detailed]
  puts "eco route: $result"
  if {[dict get $result overflow] > 0 || [dict get $result violations] > 0} {
    error "eco route: overflow [dict get $result overflow], violations [dict get $result violations]"
  }
  return $result
}
