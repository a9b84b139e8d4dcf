# ============================================================================
# eco.tcl - last timing repair on the routed layout
# ============================================================================

source flow/load_corners.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(LAYER_RC)

set out   $::env(STAGE_OUT)
set block [ord::get_db_block]

set_routing_layers -signal $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
set_extraction_rules_file $::env(RCX_RULES)

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing
set before [list [worst_slack -max -corner slow] [worst_slack -min -corner slow] \
  [worst_slack -min -corner fast]]
puts [format "eco: before, setup %.3f ns, hold %.3f ns slow and %.3f ns fast" {*}$before]

# ----------------------------------------------------------------------------
# Repair and incremental route
# ----------------------------------------------------------------------------

# Fill cells leave room for the new cells and come back after
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# Hold cells can stand on a port's net, far from the pin: the slew and
# load limits are repaired again after them
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# A register clock pin over the slew aim gets a stronger leaf driver, one
# size up at a time, until the largest buffer
set stronger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 \
  sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
set resized {}
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max_rise] > $::env(ECO_CLOCK_SLEW)} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {[dict exists $stronger $master]} {
      replace_cell $inst [dict get $stronger $master]
      lappend resized $name
    }
  }
}
puts "eco: [llength $resized] clock leaf drivers sized up for slew"

# A leaf driver that is still too slow at its largest size stands too far
# from its loads: it moves to their centre, and its input wire, driven by a
# level of the tree above, takes the length
set moved {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  set x_sum 0
  set y_sum 0
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
    incr loads
  }
  if {$driver eq "" || $loads == 0 || [$driver getName] in $moved} {
    continue
  }
  $driver setLocation [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]
  $driver setPlacementStatus PLACED
  lappend moved [$driver getName]
}
puts "eco: [llength $moved] clock leaf drivers moved to their loads for slew"
detailed_placement
check_placement -verbose
global_route -end_incremental -guide_file $out/$::env(DESIGN).guide
detailed_route -output_drc $out/route_drc.rpt \
  -bottom_routing_layer $::env(DROUTE_BOTTOM_LAYER) \
  -top_routing_layer $::env(DROUTE_TOP_LAYER) \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

# Rerouted long nets can break the antenna rules again
if {[check_antennas -report_file $out/antenna_routed.rpt] > 0} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  detailed_route -output_drc $out/route_drc.rpt \
    -bottom_routing_layer $::env(DROUTE_BOTTOM_LAYER) \
    -top_routing_layer $::env(DROUTE_TOP_LAYER) \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}

# The repair above works on estimated wires. A net that the detailed route
# lengthens past the slew limit (a hold buffer left beside a bank, whose
# pins face the other way) is repaired again on the extracted wires.
extract_parasitics -for_timing
set slew_rounds 0
while {$slew_rounds < 2} {
  report_check_types -max_slew -violators > $out/slew_routed.txt
  set over 0
  set report [open $out/slew_routed.txt]
  while {[gets $report line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      incr over
    }
  }
  close $report
  if {$over == 0} {
    break
  }
  incr slew_rounds
  puts "eco: $over pins over the slew limit on the routed wires, round $slew_rounds"
  global_route -start_incremental
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -guide_file $out/$::env(DESIGN).guide
  detailed_route -output_drc $out/route_drc.rpt \
    -bottom_routing_layer $::env(DROUTE_BOTTOM_LAYER) \
    -top_routing_layer $::env(DROUTE_TOP_LAYER) \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  extract_parasitics -for_timing
}
source flow/check_route.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set supply_check_options {}
source flow/supply_check.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set antenna_violations [check_antennas -report_file $out/antenna.rpt]
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 20 -scenes slow > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -scenes fast > $out/hold_paths_fast.txt
report_checks -path_delay min -group_path_count 20 -scenes slow > $out/hold_paths_slow.txt
source flow/check_endpoints.tcl

set summary [open $out/eco.txt w]
puts $summary [format "before_setup_ns     %.3f" [lindex $before 0]]
puts $summary [format "before_hold_slow_ns %.3f" [lindex $before 1]]
puts $summary [format "before_hold_fast_ns %.3f" [lindex $before 2]]
foreach corner {slow fast} {
  puts $summary [format "%-5s wns_ns   %.3f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "%-5s tns_ns   %.3f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%-5s hold_ns  %.3f" $corner [worst_slack -min -corner $corner]]
}
puts $summary [format "antenna_violations  %d" $antenna_violations]
puts $summary [format "notch_markers       %d" $notch_markers]
close $summary

write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v

set summary_file $out/eco.txt
source flow/layout_report.tcl
puts "eco: [read [open $out/eco.txt]]"
