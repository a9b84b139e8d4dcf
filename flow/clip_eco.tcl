# ============================================================================
# clip_eco.tcl - clip-marking logic patch on the routed layout
# ============================================================================

source flow/load_corners.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(LAYER_RC)

set out   $::env(STAGE_OUT)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_routing_layers -signal $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
set_extraction_rules_file $::env(RCX_RULES)

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

extract_parasitics -for_timing
set before [list [worst_slack -max -corner slow] [worst_slack -min -corner slow] \
  [worst_slack -min -corner fast]]
puts [format "clip eco: base, setup %.3f ns, hold %.3f ns slow and %.3f ns fast" {*}$before]

# Fill cells leave room for the new cells and come back at the end
remove_fillers

# Every other cell as it stands, to count moves and size changes
set fill_masters $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  set base_cell([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] \
    [$inst getPlacementStatus]]
}
puts "clip eco: [array size base_cell] cells in the base layout, fill removed"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Connection helpers
# ----------------------------------------------------------------------------

set touched_nets [dict create]
set old_nets [dict create]
set net_count 0

proc touch {net} {
  dict set ::touched_nets [$net getId] $net
}

# Reset, scan enable and clock nets are kept from timing repair, and odb
# refuses new pins on them while they are so marked
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  if {$kept} {
    $net setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    detach $iterm
  }
  $iterm connect $net
  if {$kept} {
    $net setDoNotTouch 1
  }
  touch $net
}

proc detach {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  if {$kept} {
    $net setDoNotTouch 0
  }
  $iterm disconnect
  if {$kept} {
    $net setDoNotTouch 1
  }
  touch $net
  dict set ::old_nets [$net getId] $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    incr ::net_count
    set net [odb::dbNet_create $::block "clip_eco_net_$::net_count"]
    $iterm connect $net
  }
  touch $net
  return $net
}

# An input port's net ends on its port buffer, whose output is taken
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "clip eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [output_net [$inst findITerm X]]
    }
  }
  return $net
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "clip eco: no cell $name in the layout"
  }
  return $inst
}

proc resolve {ref} {
  set kind [lindex [split $ref :] 0]
  set pin  [lindex [split $ref :] end]
  set name [join [lrange [split $ref :] 1 end-1] :]
  switch $kind {
    port { return [port_net [join [lrange [split $ref :] 1 end] :]] }
    pin -
    new { return [output_net [[find_inst $name] findITerm $pin]] }
  }
  error "clip eco: unknown reference $ref"
}

# ----------------------------------------------------------------------------
# Logic patch
# ----------------------------------------------------------------------------

foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain_master scan_master
  set scan_twin($plain_master) $scan_master
}

set patch_lines {}
set patch [open $::env(ECO_CLIP_PATCH)]
while {[gets $patch line] >= 0} {
  if {$line ne "" && ![string match #* $line]} {
    lappend patch_lines $line
  }
}
close $patch

# Cells and registers first, since connections may name later ones
set new_cells {}
set new_flops {}
foreach line $patch_lines {
  set words [split $line]
  set verb [lindex $words 0]
  if {$verb eq "peers"} {
    set peers([lindex $words 1]) [lrange $words 2 end]
    continue
  }
  if {$verb ni {cell register}} {
    continue
  }
  lassign $words verb name master
  if {$verb eq "register"} {
    if {![info exists scan_twin($master)]} {
      error "clip eco: register $name has no scan twin for $master"
    }
    set master $scan_twin($master)
  }
  set master_db [$db findMaster $master]
  if {$master_db eq "NULL"} {
    error "clip eco: no master $master"
  }
  # Names are kept in the layout's own form, with brackets escaped
  set inst [odb::dbInst_create $block $master_db [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "clip eco: cannot create $name"
  }
  lappend new_cells $inst
  if {$verb eq "register"} {
    lappend new_flops $inst
  }
}

set reconnected {}
set control {}
foreach line $patch_lines {
  set words [split $line]
  switch [lindex $words 0] {
    pin {
      lassign $words verb name pin ref
      attach [[find_inst $name] findITerm $pin] [resolve $ref]
    }
    connect {
      lassign $words verb name pin ref
      if {[string match peers:* $ref]} {
        lappend control [list $name $pin [string range $ref 6 end]]
      } else {
        attach [[find_inst $name] findITerm $pin] [resolve $ref]
      }
    }
    reconnect {
      lassign $words verb name pin ref
      set iterm [[find_inst $name] findITerm $pin]
      attach $iterm [resolve $ref]
      lappend reconnected "$name/$pin"
    }
    port {
      # A changed output keeps its port buffer, which takes the new source;
      # one without a buffer gets one, as every switching port has
      lassign $words verb name ref
      set source [resolve $ref]
      set net [[$block findBTerm $name] getNet]
      set driver [leaf_driver $net]
      if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]
          && [llength [$net getITerms]] == 1} {
        attach [$driver findITerm A] $source
      } else {
        set buffer [odb::dbInst_create $block [$db findMaster $::env(PORT_BUFFER)] \
          "clip_eco_port_buffer_[llength $new_cells]"]
        lappend new_cells $buffer
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            detach $iterm
          }
        }
        attach [$buffer findITerm A] $source
        attach [$buffer findITerm X] $net
      }
      lappend reconnected $name
    }
  }
}
global_connect
puts "clip eco: [llength $new_cells] cells added, [llength $new_flops] of them flops,\
  [llength $reconnected] pins and ports reconnected"

# ----------------------------------------------------------------------------
# Sweep of the old cones
# ----------------------------------------------------------------------------

# A cell goes once none of its outputs has a load; antenna diodes on a
# dead net go with it
proc antenna {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![antenna [$iterm getInst]]} {
      incr loads
    }
  }
  return $loads
}

set removed [dict create]
set destroyed [dict create]
set pending [dict keys $old_nets]
while {[llength $pending] > 0} {
  set id [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $destroyed $id]} {
    continue
  }
  set net [odb::dbNet_getNet $block $id]
  if {[net_loads $net] > 0} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"
      || [$driver getPlacementStatus] eq "FIRM" || [$driver isDoNotTouch]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal] && [$input_net getSigType] eq "SIGNAL"} {
      lappend inputs $input_net
    }
  }
  foreach iterm [$net getITerms] {
    if {[antenna [$iterm getInst]]} {
      dict set removed [$iterm getInst] [[[$iterm getInst] getMaster] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  dict set removed [$driver getName] [[$driver getMaster] getName]
  odb::dbInst_destroy $driver
  dict set destroyed $id 1
  odb::dbNet_destroy $net
  foreach input_net $inputs {
    touch $input_net
    lappend pending [$input_net getId]
  }
}
set touched_nets [dict remove $touched_nets {*}[dict keys $destroyed]]
puts "clip eco: [dict size $removed] cells of the old cones removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells of its own unit that it
# connects to, new ones included once they have a place, inside the unit's
# region, and is legalized with every other cell locked where it stands
proc unit_of {name} {
  return [lindex [split [plain $name] .] 0]
}

set unit_region [dict create]
foreach inst [$block getInsts] {
  set region [$inst getRegion]
  if {$region ne "NULL" && ![dict exists $unit_region [unit_of [$inst getName]]]} {
    dict set unit_region [unit_of [$inst getName]] $region
  }
}

proc neighbours_xy {inst placed same_unit} {
  set unit [unit_of [$inst getName]]
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      if {$same_unit && [unit_of [$other_inst getName]] ne $unit} {
        continue
      }
      lassign [inst_xy $other_inst] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The nearest point of a region to a location
proc into_region {region xy} {
  lassign $xy x y
  set best {}
  foreach box [$region getBoundaries] {
    set inner_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set inner_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set gap [expr {abs($inner_x - $x) + abs($inner_y - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inner_x $inner_y]
    }
  }
  return [lrange $best 1 2]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
set unplaced $new_cells
for {set round 0} {$round < 40 && [llength $unplaced] > 0} {incr round} {
  set later {}
  set located {}
  foreach inst $unplaced {
    set xy [neighbours_xy $inst $placed 1]
    if {$xy eq "" && $round >= 20} {
      set xy [neighbours_xy $inst $placed 0]
    }
    if {$xy eq ""} {
      lappend later $inst
      continue
    }
    lappend located [list $inst $xy]
  }
  foreach entry $located {
    lassign $entry inst xy
    set unit [unit_of [$inst getName]]
    if {[dict exists $unit_region $unit]} {
      set region [dict get $unit_region $unit]
      set xy [into_region $region $xy]
      $region addInst $inst
    }
    $inst setLocation [lindex $xy 0] [lindex $xy 1]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set unplaced $later
}
if {[llength $unplaced] > 0} {
  error "clip eco: [llength $unplaced] new cells have no placed neighbour"
}

# Cells that may move in the next legalization: those added or resized
# since the last route. Every other cell is locked where it stands.
set movable [dict create]
foreach inst $new_cells {
  dict set movable [$inst getName] 1
}

# Repair on a routed layout may shift neighbours to make room for a larger
# cell, so a cell that moved counts as changed as well
proc snapshot {} {
  set ::known [dict create]
  foreach inst [$::block getInsts] {
    dict set ::known [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

proc take_changes {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::known $name]
        && [dict get $::known $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    dict set ::movable $name 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        touch $net
      }
    }
  }
  snapshot
}

proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst [$inst getLocation]]
    }
  }
  detailed_placement
  set shifted {}
  foreach entry $locked {
    lassign $entry inst location
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      lappend shifted [plain [$inst getName]]
    }
  }
  if {[llength $shifted] > 0} {
    puts "clip eco: the legalizer shifted [llength $shifted] locked cells: [lrange $shifted 0 9]"
  }
  check_placement -verbose
}
legalize_new

# ----------------------------------------------------------------------------
# Clock leaves and clears
# ----------------------------------------------------------------------------

# Sinks of a clock net: register and SRAM clock pins
proc clock_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK}} {
      incr sinks
    }
  }
  return $sinks
}

set leaf_limit $::env(CTS_LEAF_SINKS)
set leaves_joined {}
set clears_joined {}
foreach entry $control {
  lassign $entry name pin group
  set inst [find_inst $name]
  set here [inst_xy $inst]
  set best {}
  set best_distance {}
  if {$pin eq "CLK"} {
    # The nearest leaf with room among the leaves of the peers, which the
    # flop's clock reaches through buffers alone
    set seen [dict create]
    foreach peer $peers($group) {
      set peer_inst [$block findInst $peer]
      if {$peer_inst eq "NULL"} {
        continue
      }
      set net [[$peer_inst findITerm CLK] getNet]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      set driver [leaf_driver $net]
      if {$driver eq "" || [clock_sinks $net] >= $leaf_limit} {
        continue
      }
      set gap [distance $here [inst_xy $driver]]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      error "clip eco: no clock leaf with room for $name"
    }
    attach [$inst findITerm CLK] $best
    lappend leaves_joined [list $name [$best getName] [um $best_distance]]
  } else {
    # The clear net of the nearest peer whose net has room under the
    # fanout limit; the clear trees are kept from repair
    foreach peer $peers($group) {
      set peer_inst [$block findInst $peer]
      if {$peer_inst eq "NULL"} {
        continue
      }
      set net [[$peer_inst findITerm $pin] getNet]
      if {[llength [$net getITerms]] - 1 >= $::env(ECO_CLIP_CLEAR_FANOUT)} {
        continue
      }
      set gap [distance $here [inst_xy $peer_inst]]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      error "clip eco: no clear net with room for $name"
    }
    attach [$inst findITerm $pin] $best
    lappend clears_joined [list $name [$best getName]]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains as they run from each scan input, through buffers, delay cells
# and inverters that repair may have put between two flops
proc scan_next {net} {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf_|dlygate|inv_)} [[$load getMaster] getName]] && $pin eq "A"} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set chain_file [open $::env(ECO_CLIP_CHAINS)]
set chain_header [gets $chain_file]
set chain_clock {}
while {[gets $chain_file line] >= 0} {
  if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)} $line match index clock length]} {
    dict set chain_clock $index $clock
  }
}
close $chain_file

proc trace_chains {} {
  set chains [dict create]
  dict for {index clock} $::chain_clock {
    set order {}
    set net [port_net "scan_in\[$index\]"]
    while {1} {
      set iterm [scan_next $net]
      if {$iterm eq ""} {
        break
      }
      set flop [$iterm getInst]
      lappend order $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL" || [llength $order] > 100000} {
        break
      }
    }
    dict set chains $index $order
  }
  return $chains
}

# Clock port of a flop, through buffers and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [leaf_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

set chains [trace_chains]
set lengths_before [dict create]
dict for {index order} $chains {
  dict set lengths_before $index [llength $order]
}

# Each new flop goes in ahead of the flop that lengthens the chain least,
# among the shortest chains of its own clock, so that the chains stay
# balanced within one flop
set scan_enable [$block findNet scan_en]
set chain_joins {}
foreach inst $new_flops {
  set here [inst_xy $inst]
  set clock [clock_port $inst]
  set shortest {}
  dict for {index order} $chains {
    if {[dict get $chain_clock $index] eq $clock
        && ($shortest eq "" || [llength $order] < $shortest)} {
      set shortest [llength $order]
    }
  }
  set best {}
  dict for {index order} $chains {
    if {[dict get $chain_clock $index] ne $clock || [llength $order] > $shortest} {
      continue
    }
    set previous {}
    set position 0
    foreach flop $order {
      set next_xy [inst_xy $flop]
      if {$previous eq ""} {
        set added [distance $here $next_xy]
      } else {
        set previous_xy [inst_xy $previous]
        set added [expr {[distance $previous_xy $here] + [distance $here $next_xy] \
          - [distance $previous_xy $next_xy]}]
      }
      if {$best eq "" || $added < [lindex $best 0]} {
        set best [list $added $index $position $flop]
      }
      set previous $flop
      incr position
    }
  }
  if {$best eq ""} {
    error "clip eco: no scan chain on [plain [$inst getName]]'s clock $clock"
  }
  lassign $best added index position next
  set next_data [$next findITerm SCD]
  set feed [$next_data getNet]
  attach [$inst findITerm SCD] $feed
  attach $next_data [output_net [$inst findITerm Q]]
  attach [$inst findITerm SCE] [[$next findITerm SCE] getNet]
  dict set chains $index [linsert [dict get $chains $index] $position $inst]
  lappend chain_joins [list [plain [$inst getName]] $index $position [um $added]]
}

set chains [trace_chains]
set chain_report [open $out/scan_chains.txt w]
puts $chain_report $chain_header
dict for {index order} $chains {
  puts $chain_report [format "%-6d %-9s %7d  %s %s" $index [dict get $chain_clock $index] [llength $order] \
    [plain [[lindex $order 0] getName]] [plain [[lindex $order end] getName]]]
}
close $chain_report

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Every net whose pins changed is routed anew
proc reroute_touched {} {
  set count 0
  dict for {id net} $::touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc route_round {} {
  puts "clip eco: [reroute_touched] wires taken up"
  global_route -end_incremental -guide_file $::out/$::env(DESIGN).guide
  detailed_route -output_drc $::out/route_drc.rpt \
    -bottom_routing_layer $::env(DROUTE_BOTTOM_LAYER) \
    -top_routing_layer $::env(DROUTE_TOP_LAYER) \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

  # Rerouted long nets can break the antenna rules again
  if {[check_antennas -report_file $::out/antenna_routed.rpt] > 0} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    take_changes
    legalize_new
    detailed_route -output_drc $::out/route_drc.rpt \
      -bottom_routing_layer $::env(DROUTE_BOTTOM_LAYER) \
      -top_routing_layer $::env(DROUTE_TOP_LAYER) \
      -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  }
}
# Base cells are kept from repair, so that none of them is resized or moved:
# a base net that the patch loads too much gets a buffer instead. Repair
# legalizes around a cell that it sizes up, so the base cells are locked too.
proc keep_base {} {
  set kept {}
  foreach inst [$::block getInsts] {
    if {![info exists ::base_cell([$inst getName])] || [$inst isDoNotTouch]
        || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
  return $kept
}

proc release_base {kept} {
  foreach inst $kept {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
}

# The new cones load existing nets, and one enable drives all the write data
# gates, so slew, load and fanout are repaired before the route
snapshot
set kept [keep_base]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
release_base $kept
take_changes
legalize_new
route_round
set movable [dict create]

# ----------------------------------------------------------------------------
# Timing of the new paths
# ----------------------------------------------------------------------------

extract_parasitics -for_timing
set routed [list [worst_slack -max -corner slow] [worst_slack -min -corner slow] \
  [worst_slack -min -corner fast]]
puts [format "clip eco: patched, setup %.3f ns, hold %.3f ns slow and %.3f ns fast" {*}$routed]

# Data pins of the new flops and of the changed registers
proc changed_pins {} {
  set pins {}
  foreach inst $::new_flops {
    lappend pins [get_pins "[$inst getName]/D"] [get_pins "[$inst getName]/SCD"]
  }
  foreach name $::reconnected {
    if {[string first / $name] >= 0} {
      lappend pins [get_pins "[[find_inst [file dirname $name]] getName]/D"]
    }
  }
  return $pins
}

proc path_slack {kind scene pins} {
  set path [lindex [find_timing_paths -path_delay $kind -to $pins -scenes $scene] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# Repair runs when a new or changed path is under the margins of the base's
# own repair, or any path fails. A base path whose slack moved by a few
# picoseconds with its rerouted neighbours is left alone: base cells are kept
# from the repair, which works on the patch's cells and nets only.
set pins [changed_pins]
set changed [list [path_slack max slow $pins] [path_slack min slow $pins] [path_slack min fast $pins]]
puts [format "clip eco: changed paths, setup %.3f ns, hold %.3f ns slow and %.3f ns fast" {*}$changed]
set repair_rounds 0
if {[lindex $changed 0] < $::env(ECO_SETUP_MARGIN) || [lindex $changed 1] < $::env(ECO_HOLD_MARGIN)
    || [lindex $changed 2] < $::env(ECO_HOLD_MARGIN) || [lindex $routed 0] < 0
    || [lindex $routed 1] < 0 || [lindex $routed 2] < 0} {
  incr repair_rounds
  set kept [keep_base]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  release_base $kept
  take_changes
  legalize_new
  route_round
  extract_parasitics -for_timing
}
source flow/check_route.tcl

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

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

# Paths through the new cells and the changed registers
set new_pins {}
foreach inst $new_flops {
  lappend new_pins [get_pins "[$inst getName]/D"] [get_pins "[$inst getName]/SCD"]
}
foreach name $reconnected {
  if {[string first / $name] >= 0} {
    lappend new_pins [get_pins "[[find_inst [file dirname $name]] getName]/D"]
  }
}
report_checks -path_delay max -to $new_pins -group_path_count 10 -scenes slow > $out/new_setup_paths.txt
report_checks -path_delay min -to $new_pins -group_path_count 10 -scenes fast > $out/new_hold_paths.txt

# Cells by kind against the base, fill cells aside
proc kind {master} {
  if {[regexp {^sg13g2_s?df} $master]} {
    return flops
  }
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return buffers
  }
  if {[regexp {^sg13g2_antenna} $master]} {
    return diodes
  }
  if {[regexp {^sg13g2_tie} $master]} {
    return ties
  }
  return logic
}

foreach group {added moved resized removed} {
  foreach what {flops logic buffers diodes ties} {
    set tally($group,$what) 0
  }
}
set current [dict create]
set changed_base {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    continue
  }
  dict set current $name 1
  if {![info exists base_cell($name)]} {
    incr tally(added,[kind $master])
    continue
  }
  lassign $base_cell($name) location base_master
  if {$location ne [$inst getLocation]} {
    incr tally(moved,[kind $master])
    lappend changed_base [list moved $name $master]
  }
  if {$master ne $base_master} {
    incr tally(resized,[kind $master])
    lappend changed_base [list resized $name "$base_master to $master"]
  }
}
foreach name [array names base_cell] {
  set master [lindex $base_cell($name) 1]
  if {$master ni $fill_masters && ![dict exists $current $name]} {
    incr tally(removed,[kind $master])
  }
}

proc region_of {inst} {
  set region [$inst getRegion]
  return [expr {$region eq "NULL" ? "none" : [$region getName]}]
}

set summary [open $out/clip_eco.txt w]
puts $summary [format "%-8s %6s %6s %8s %7s %5s %6s" cells flops logic buffers diodes ties total]
foreach group {added moved resized removed} {
  set total 0
  foreach what {flops logic buffers diodes ties} {
    incr total $tally($group,$what)
  }
  puts $summary [format "%-8s %6d %6d %8d %7d %5d %6d" $group $tally($group,flops) $tally($group,logic) \
    $tally($group,buffers) $tally($group,diodes) $tally($group,ties) $total]
}
puts $summary ""
puts $summary "Base cells moved or resized"
foreach entry $changed_base {
  puts $summary [format "  %-8s %-40s %s" [lindex $entry 0] [plain [lindex $entry 1]] [lindex $entry 2]]
}
puts $summary ""
puts $summary "New flops"
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  puts $summary [format "  %-34s %-18s at %8.2f %8.2f  region %s" [plain [$inst getName]] \
    [[$inst getMaster] getName] [um $x] [um $y] [region_of $inst]]
}
puts $summary ""
puts $summary "New cells by region"
set by_region [dict create]
foreach inst [$block getInsts] {
  if {![info exists base_cell([$inst getName])] && [[$inst getMaster] getName] ni $fill_masters} {
    dict lappend by_region [region_of $inst] $inst
  }
}
dict for {region insts} $by_region {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  puts $summary [format "  %-10s %4d cells within %8.2f %8.2f to %8.2f %8.2f" $region [llength $insts] \
    [um $x0] [um $y0] [um $x1] [um $y1]]
}
puts $summary ""
puts $summary "Clock leaves joined, with the clock slew at the slow corner"
foreach entry $leaves_joined {
  lassign $entry name leaf gap
  set net [$block findNet $leaf]
  set slew [get_property [get_pins "[[find_inst $name] getName]/CLK"] slew_max_rise]
  puts $summary [format "  %-34s %-28s %2d sinks, driver %5.1f um away, slew %.3f ns" \
    $name $leaf [clock_sinks $net] $gap $slew]
}
puts $summary ""
puts $summary "Clear nets joined"
foreach entry $clears_joined {
  puts $summary [format "  %-34s %s" {*}$entry]
}
puts $summary ""
puts $summary "Scan chains"
dict for {index order} $chains {
  puts $summary [format "  chain %d  %-8s %5d flops, %d before" $index [dict get $chain_clock $index] \
    [llength $order] [dict get $lengths_before $index]]
}
foreach entry $chain_joins {
  lassign $entry name index position added
  puts $summary [format "  %-34s chain %d place %4d, %.1f um more" $name $index $position $added]
}
puts $summary ""
puts $summary [format "base_setup_ns       %.3f" [lindex $before 0]]
puts $summary [format "base_hold_slow_ns   %.3f" [lindex $before 1]]
puts $summary [format "base_hold_fast_ns   %.3f" [lindex $before 2]]
foreach corner {slow fast} {
  puts $summary [format "%-5s wns_ns   %.3f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "%-5s tns_ns   %.3f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%-5s hold_ns  %.3f" $corner [worst_slack -min -corner $corner]]
}
puts $summary [format "repair_rounds       %d" $repair_rounds]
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
puts $summary [format "antenna_violations  %d" $antenna_violations]
puts $summary [format "notch_markers       %d" $notch_markers]
close $summary
puts "clip eco: [read [open $out/clip_eco.txt]]"

write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v
