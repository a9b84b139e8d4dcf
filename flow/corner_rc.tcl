# ============================================================================
# corner_rc.tcl - layer RC of each corner for the estimates
# ============================================================================

# The platform's layer and wire values are nominal. Each corner takes them
# with its capacitance factor and resistance unscaled, the model by which
# the routed layout is extracted and signed off. A session with one corner
# (placement) times the slow one.
set rc_corners [expr {[info exists ::flow_corners] ? $::flow_corners : {}}]
set rc_file [open $::env(LAYER_RC)]
set rc_lines [split [read $rc_file] \n]
close $rc_file

set rc_sets [expr {[llength $rc_corners] > 0 ? $rc_corners : {single}}]
foreach corner $rc_sets {
  set factor [expr {$corner eq "single" ? $::env(CAP_FACTOR_slow) : $::env(CAP_FACTOR_$corner)}]
  set rc_commands 0
  foreach line $rc_lines {
    set line [string trim $line]
    if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [regexp -inline -all {\S+} $line]
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      incr index
      lset words $index [expr {[lindex $words $index] * $factor}]
    }
    if {$corner ne "single"} {
      lappend words -corner $corner
    }
    {*}$words
    incr rc_commands
  }
  if {$rc_commands == 0} {
    error "corner rc: no layer values in $::env(LAYER_RC)"
  }
  puts "corner rc: $corner, $rc_commands values, capacitance at $factor of nominal"
}
