# ============================================================================
# layout_report.tcl - load limits and overflow of a routed layout
# ============================================================================

# Appends to $summary_file the slew, load and fanout violations at the
# corners loaded, and the overflow of a full global route of the layout as
# written. Sourced after the layout is saved: the global route replaces
# the guides alone, for the measurement.
set summary [open $summary_file a]
foreach {limit option} {slew -max_slew load -max_capacitance fanout -max_fanout} {
  report_check_types $option -violators > $out/limits_$limit.txt
  set found 0
  set report [open $out/limits_$limit.txt]
  while {[gets $report line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      incr found
    }
  }
  close $report
  puts $summary [format "%-6s violations  %d" $limit $found]
}
close $summary

# The router writes no report when nothing is crowded, and a route that
# finds nothing crowded keeps the markers of the stage's incremental routes
# in the database and writes those into the report (GRT-1279): they are
# cleared first, so that the report holds this route's alone
file delete $out/congestion_full.rpt
set stale [[ord::get_db_block] findMarkerCategory "Global route"]
if {$stale ne "NULL" && $stale ne ""} {
  odb::dbMarkerCategory_destroy $stale
}
global_route -allow_congestion -congestion_report_file $out/congestion_full.rpt
set overflow 0
if {[file exists $out/congestion_full.rpt]} {
  set report [open $out/congestion_full.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {congestion:(\d+)} $line match excess]} {
      incr overflow $excess
    }
  }
  close $report
}
set summary [open $summary_file a]
puts $summary [format "groute_overflow     %d" $overflow]
close $summary
