# ============================================================================
# check_session.tcl : layout and one corner's libraries for a check
# ============================================================================
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# ============================================================================
# Libraries of the flow at one corner
# ============================================================================
# The kit's clock gates lose their rising clock-to-output arc wherever the
# condition of their first falling arc holds, so a case value of 1 on SE
# (test_mode) would stop the rising clock at every gate in shift and capture.
# Each sequential library is read from a copy without that condition.
rename read_liberty read_kit_liberty
proc read_liberty {args} {
  set path [lindex $args end]
  if {[string match *_SEQ_* [file tail $path]]} {
    set file [open $path]
    set text [read $file]
    close $file
    set pattern {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    if {![regsub -all $pattern $text {\1} text]} {
      error "check: no clock gate arc to mend in $path"
    }
    set path [file join $::env(WORK_DIR) [file tail $path]]
    set file [open $path w]
    puts -nonewline $file $text
    close $file
  }
  read_kit_liberty {*}[lrange $args 0 end-1] $path
}

set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] setup.tcl]
rename read_liberty {}
rename read_kit_liberty read_liberty
