# ============================================================================
# check_route.tcl - router markers, notch-edge pins aside
# ============================================================================

set block [ord::get_db_block]

# The router counts the die's notch as an obstruction, and a pin on a notch
# edge touches it. Such a marker names a port's net and the obstruction, and
# lies on a notch edge, the die's middle lines; any other marker stops the
# stage.
set die     [$block getDieArea]
set dbu     [$block getDefUnits]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set notch_markers 0
set other_markers {}
set type {}
set sources {}
set markers [open $::env(STAGE_OUT)/route_drc.rpt]
while {[gets $markers line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line match type]} {
    continue
  }
  if {[regexp {^\s*srcs: (.*)$} $line match sources]} {
    continue
  }
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line match x0 y0 x1 y1]} {
    continue
  }
  set on_notch [expr {(abs($x0 - $notch_x) < 0.01 && abs($x1 - $notch_x) < 0.01 && $y0 >= $notch_y)
    || (abs($y0 - $notch_y) < 0.01 && abs($y1 - $notch_y) < 0.01 && $x0 >= $notch_x)}]
  set port_net [expr {[regexp {^net:(\S+) obstruction:$} [string trim $sources] m net]
    && [lsearch -exact $ports $net] >= 0}]
  if {$on_notch && $port_net} {
    incr notch_markers
  } else {
    lappend other_markers "$type: $sources at $x0 $y0 $x1 $y1"
  }
}
close $markers
if {[llength $other_markers] > 0} {
  puts [join [lrange $other_markers 0 19] \n]
  error "route markers: [llength $other_markers] markers beside the $notch_markers of ports on the notch"
}
puts "route markers: no marker but $notch_markers of ports on the notch edges"
