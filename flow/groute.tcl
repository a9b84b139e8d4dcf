# ============================================================================
# groute.tcl - global route and channel overflow
# ============================================================================

source flow/load_corners.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/corner_rc.tcl

set out $::env(STAGE_OUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Layers and capacity
set_routing_layers -signal $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

# Overflow is reported rather than fatal here, so that the channels can be
# judged on their own below. The router writes no report when nothing is
# crowded, so an old one must not stay.
file delete $out/congestion.rpt
global_route -allow_congestion -congestion_report_file $out/congestion.rpt \
  -guide_file $out/$::env(DESIGN).guide

# ----------------------------------------------------------------------------
# Overflow by place
# ----------------------------------------------------------------------------

# Channels between facing banks (MX below R0), with a halo's reach beyond
# each mouth
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
set reach [expr {round($::env(MACRO_HALO) * $dbu)}]
set channels {}
foreach low $banks {
  lassign $low lx0 ly0 lx1 ly1 low_orient
  set nearest {}
  foreach high $banks {
    lassign $high hx0 hy0 hx1 hy1
    set gap [expr {$hy0 - $ly1}]
    if {$lx0 == $hx0 && $gap > 0 && ($nearest eq "" || $gap < [lindex $nearest 0])} {
      set nearest [list $gap $hy0 [lindex $high 4]]
    }
  }
  if {$nearest ne "" && $low_orient eq "MX" && [lindex $nearest 2] eq "R0"} {
    lappend channels [list [expr {$lx0 - $reach}] $ly1 [expr {$lx1 + $reach}] [lindex $nearest 1]]
  }
}
if {[llength $channels] != 4} {
  error "global route: found [llength $channels] channels between facing banks, expected 4"
}

# Each entry of the congestion report is one crowded gcell edge
set total_overflow 0
set channel_overflow 0
set crowded_edges 0
if {![file exists $out/congestion.rpt]} {
  close [open $out/congestion.rpt w]
}
set report [open $out/congestion.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {congestion:(\d+)} $line match excess]} {
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line \
      match x0 y0 x1 y1]} {
    incr crowded_edges
    incr total_overflow $excess
    set x [expr {($x0 + $x1) / 2.0 * $dbu}]
    set y [expr {($y0 + $y1) / 2.0 * $dbu}]
    foreach channel $channels {
      lassign $channel cx0 cy0 cx1 cy1
      if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} {
        incr channel_overflow $excess
        break
      }
    }
  }
}
close $report

# ----------------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------------

set derate $::env(TIMING_DERATE)
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -scenes slow > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -scenes fast > $out/hold_paths_fast.txt
report_checks -path_delay min -group_path_count 20 -scenes slow > $out/hold_paths_slow.txt
set wns  [worst_slack -max -corner slow]
set tns  [total_negative_slack -max -corner slow]
set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
source flow/check_endpoints.tcl

set summary [open $out/groute.txt w]
puts $summary [format "overflow          %d" $total_overflow]
puts $summary [format "crowded_edges     %d" $crowded_edges]
puts $summary [format "channel_overflow  %d" $channel_overflow]
puts $summary [format "wns_ns            %.3f" $wns]
puts $summary [format "tns_ns            %.3f" $tns]
puts $summary [format "hold_ns           %.3f" $hold]
close $summary
puts [format "global route: overflow %d on %d gcell edges, %d in the channels;\
  WNS %.3f ns, TNS %.1f ns" $total_overflow $crowded_edges $channel_overflow $wns $tns]

# A layout whose channels overflow is kept for inspection under another
# name, so that make does not take it for the stage's result and go on
if {$channel_overflow > 0} {
  write_db $out/overflow.odb
  error "global route: the channels between banks overflow by $channel_overflow"
}
write_db $out/$::env(DESIGN).odb
