# ============================================================================
# clip_eco.tcl - clip marking on the base's spares, in metal only
# ============================================================================

source flow/load_corners.tcl

# The base's parasitics at each corner, ahead of the constraints, which
# place the port budgets at the mean clock arrival
read_db $::env(STAGE_IN)
read_spef -corner slow $::env(ECO_BASE_SPEF)_slow.spef
read_spef -corner fast $::env(ECO_BASE_SPEF)_fast.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/corner_rc.tcl

set out   $::env(STAGE_OUT)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_routing_layers -signal $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Names in the assignment are plain; the layout escapes the brackets of
# names that were escaped in the netlist
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "clip eco: no cell $name in the layout"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL" && [string match spare_eco_net_* $name]} {
    set net [odb::dbNet_create $::block $name]
  }
  if {$net eq "NULL"} {
    error "clip eco: no net $name in the layout"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

set before [list [worst_slack -max -corner slow] [worst_slack -min -corner slow] \
  [worst_slack -min -corner fast]]
puts [format "clip eco: base, setup %.3f ns, hold %.3f ns slow and %.3f ns fast" {*}$before]

# Every cell as it stands, fill included: none may be added, moved, resized
# or removed
foreach inst [$block getInsts] {
  set base_cell([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

set uses {}
set frees {}
set joins {}
set dead {}
set assignment [open $::env(ECO_CLIP_ASSIGNMENT)]
while {[gets $assignment line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    use  { lappend uses [lrange $words 1 end] }
    free { lappend frees [lrange $words 1 end] }
    join { lappend joins [lrange $words 1 end] }
    dead { lappend dead [lindex $words 1] }
  }
}
close $assignment

set touched [dict create]

# Spares, ties and the reset, scan enable and clock nets are kept from
# repair, and odb refuses pin changes on them while they are so marked
proc with_touch {inst net body} {
  set kept_inst [$inst isDoNotTouch]
  set kept_net [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$kept_net} {
    $net setDoNotTouch 0
  }
  uplevel 1 $body
  $inst setDoNotTouch $kept_inst
  if {$kept_net} {
    $net setDoNotTouch 1
  }
}

global_route -start_incremental

foreach entry $frees {
  lassign $entry name pin
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clip eco: $name/$pin is not connected"
  }
  with_touch $inst $net {
    $iterm disconnect
  }
  dict set touched [$net getId] $net
}

foreach entry $joins {
  lassign $entry name pin net_name
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "clip eco: $name/$pin is still connected to [$iterm getNet]"
  }
  set net [find_net $net_name]
  with_touch $inst $net {
    $iterm connect $net
  }
  dict set touched [$net getId] $net
}
puts "clip eco: [llength $uses] spares used, [llength $frees] pins freed,\
  [llength $joins] pins joined, [llength $dead] dead gates tied, [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Every net whose pins changed is routed anew; the rest keep their wires
set rerouted 0
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -guide_file $out/$::env(DESIGN).guide

# The output nets of the dead gates keep their driver alone: nothing to
# route, so no guide either
set lone_nets 0
dict for {id net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    $net clearGuides
    incr lone_nets
  }
}
puts "clip eco: $lone_nets nets left with one pin"
detailed_route -output_drc $out/route_drc.rpt \
  -bottom_routing_layer $::env(DROUTE_BOTTOM_LAYER) \
  -top_routing_layer $::env(DROUTE_TOP_LAYER) \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

# Antennas on the new wires are mended with metal bridges alone, since no
# diode may be added
set antenna_rounds 0
while {[check_antennas -report_file $out/antenna_routed.rpt] > 0 && $antenna_rounds < 2} {
  incr antenna_rounds
  repair_antennas $::env(ANTENNA_DIODE) -jumper_only -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $out/route_drc.rpt \
    -bottom_routing_layer $::env(DROUTE_BOTTOM_LAYER) \
    -top_routing_layer $::env(DROUTE_TOP_LAYER) \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}
source flow/check_route.tcl

set supply_check_options {}
source flow/supply_check.tcl

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

# The cells, their places and the fill are the base's
set changed_cells {}
set current [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  if {![info exists base_cell($name)]} {
    lappend changed_cells "added [plain $name]"
  } elseif {$base_cell($name) ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend changed_cells "moved or resized [plain $name]"
  }
}
foreach name [array names base_cell] {
  if {![dict exists $current $name]} {
    lappend changed_cells "removed [plain $name]"
  }
}
if {[llength $changed_cells] > 0} {
  error "clip eco: [llength $changed_cells] cells changed, such as [lrange $changed_cells 0 4]"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Timing and limits come from the changed layout's own extraction
# (flow/routed_report.tcl)

# Spares put to use by type and role
set by_type [dict create]
set by_role [dict create]
foreach entry $uses {
  lassign $entry name role kind pool
  dict incr by_type $kind
  dict incr by_role $role
}

set summary [open $out/clip_eco.txt w]
puts $summary [format "spares_used         %d" [llength $uses]]
dict for {role count} $by_role {
  puts $summary [format "  %-17s %d" $role $count]
}
dict for {kind count} $by_type {
  puts $summary [format "  %-17s %d" $kind $count]
}
puts $summary [format "cells_added         %d" 0]
puts $summary [format "cells_moved         %d" 0]
puts $summary [format "dead_gates_tied     %d" [llength $dead]]
puts $summary [format "nets_rerouted       %d" $rerouted]
puts $summary [format "antenna_rounds      %d" $antenna_rounds]
puts $summary [format "base_setup_ns       %.3f" [lindex $before 0]]
puts $summary [format "base_hold_slow_ns   %.3f" [lindex $before 1]]
puts $summary [format "base_hold_fast_ns   %.3f" [lindex $before 2]]
puts $summary [format "notch_markers       %d" $notch_markers]
close $summary

write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v

puts "clip eco: [read [open $out/clip_eco.txt]]"
