# ============================================================================
# eco.tcl - one pass of timing repair on the routed layout
# ============================================================================

source flow/load_corners.tcl
source flow/feed_reach.tcl

# Parasitics of this pass's layout at each corner, ahead of the constraints,
# which place the port budgets at the mean clock arrival
read_db $::env(STAGE_IN)
read_spef -corner slow $::env(ECO_SPEF)_slow.spef
read_spef -corner fast $::env(ECO_SPEF)_fast.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/corner_rc.tcl

set out   $::env(STAGE_OUT)
set block [ord::get_db_block]
set pass  $::env(ECO_PASS)

set_routing_layers -signal $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------

proc count_violations {option file} {
  report_check_types $option -violators > $file
  set found 0
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      incr found
    }
  }
  close $report
  return $found
}

proc slow_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max_rise] > $::env(ECO_CLOCK_SLEW)} {
      lappend pins $pin
    }
  }
  return $pins
}

set setup     [worst_slack -max -corner slow]
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
set slew_over [count_violations -max_slew $out/slew_before.txt]
set load_over [count_violations -max_capacitance $out/load_before.txt]
set clock_over [llength [slow_clock_pins]]
set met [expr {$setup >= $::env(ECO_SETUP_MARGIN) && $hold_slow >= $::env(ECO_HOLD_MARGIN)
  && $hold_fast >= $::env(ECO_HOLD_MARGIN) && $slew_over == 0 && $load_over == 0 && $clock_over == 0}]

set summary [open $out/pass.txt w]
puts $summary [format "pass                %d" $pass]
puts $summary [format "setup_ns            %.4f" $setup]
puts $summary [format "hold_slow_ns        %.4f" $hold_slow]
puts $summary [format "hold_fast_ns        %.4f" $hold_fast]
puts $summary [format "slew_violations     %d" $slew_over]
puts $summary [format "load_violations     %d" $load_over]
puts $summary [format "clock_pins_over_aim %d" $clock_over]
puts $summary [format "margins_met         %d" $met]
close $summary
puts "eco: pass $pass, [read [open $out/pass.txt]]"

# Where the grade asks for it, the first layout that meets every margin
# gives the slack over ECO_RECOVER_MARGIN back as smaller cells, once, and
# the next pass times the result on its own extraction. The tree stage's
# sizing down works on estimated wires, on which the netlist may not yet
# meet its setup; here the wires are extracted and every path has met.
set recovered [llength [glob -nocomplain [file dirname $out]/pass_*/recovered]]
set recover [expr {$met && $::env(ECO_RECOVER_MARGIN) ne "" && $recovered == 0
  && $pass < $::env(ECO_PASSES)}]

# A layout that meets every margin on its own extraction is the result
if {$met && !$recover} {
  close [open $out/met w]
  write_db $out/$::env(DESIGN).odb
  write_def $out/$::env(DESIGN).def
  return
}

# ----------------------------------------------------------------------------
# Repair, or sizing down, and incremental route
# ----------------------------------------------------------------------------

# Fill cells leave room for the new cells and come back after
remove_fillers
global_route -start_incremental

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {$area / $dbu / $dbu}]
}

if {$recover} {
  set before [cell_area]
  repair_timing -recover_power 100 -setup_margin $::env(ECO_RECOVER_MARGIN)
  set after [cell_area]
  set note [open $out/recovered w]
  puts $note [format "cell_area_before_um2 %.0f" $before]
  puts $note [format "cell_area_after_um2  %.0f" $after]
  close $note
  puts [format "eco: cells sized down over %s ns of setup slack, %.0f um2 to %.0f um2" \
    $::env(ECO_RECOVER_MARGIN) $before $after]
} else {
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
    set other_loads 0
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        incr other_loads
      }
      lassign [$iterm getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
      incr loads
    }
    if {$driver eq "" || $loads == 0 || [$driver getName] in $moved} {
      continue
    }
    # With ECO_LEAF_MOVE = registers only a driver whose loads are all clock
    # pins moves: one that also drives buffers of the tree would carry their
    # branches' insertion with it, and its nets are timed on estimates until
    # the route, so the hold repair of the same pass would pad paths against
    # a skew that the route does not keep
    if {$::env(ECO_LEAF_MOVE) eq "registers" && $other_loads > 0} {
      continue
    }
    $driver setLocation [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]
    # but not into a rail fed from one side
    if {$::env(CTS_FEED_REACH) ne ""} {
      feed_reach_clamp $driver $::env(CTS_FEED_REACH)
    }
    $driver setPlacementStatus PLACED
    lappend moved [$driver getName]
  }
  puts "eco: [llength $moved] clock leaf drivers moved to their loads for slew"

  # Setup, then hold, after the last change to the clocks, so that no later
  # step of the pass takes hold slack back. Hold cells can stand on a port's
  # net, far from the pin: the slew and load limits are repaired after them.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
}
join_regions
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
  join_regions
  detailed_placement
  detailed_route -output_drc $out/route_drc.rpt \
    -bottom_routing_layer $::env(DROUTE_BOTTOM_LAYER) \
    -top_routing_layer $::env(DROUTE_TOP_LAYER) \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}

source flow/check_route.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set supply_check_options {}
source flow/supply_check.tcl

# The next pass times this layout on its own extraction
write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
