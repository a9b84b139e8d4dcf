# ============================================================================
# cts.tcl - register clock trees, SRAM clock branch, repair
# ============================================================================

source flow/load_corners.tcl
source flow/feed_reach.tcl

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FUNC)
source flow/corner_rc.tcl
set_routing_layers -signal $::env(ROUTE_LAYERS)

set out   $::env(STAGE_OUT)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# SRAM clock pins leave the register tree
# ----------------------------------------------------------------------------

# The banks' clock pins get a branch of their own, built after the register
# tree so that it can lead the register leaves (plan, clock tree and scan)
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  if {[[$iterm getNet] getName] ne "clk_core"} {
    error "cts: [$inst getName] is clocked by [[$iterm getNet] getName], not clk_core"
  }
  lappend sram_pins $iterm
  $iterm disconnect
}
if {[llength $sram_pins] != 8} {
  error "cts: expected 8 SRAM clock pins, found [llength $sram_pins]"
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Clock slew at the registers: 0.2 ns at the slow corner keeps the typical
# corner under sign-off's 150 ps
set_max_transition $::env(CTS_CLOCK_SLEW) -clock_path [all_clocks]

# Leaves of at most CTS_LEAF_SINKS sinks. A bound on skew, where the grade
# sets one, makes the builder balance the gated branches against the rest
# instead of spending the spread on paths.
set skew_options {}
if {$::env(CTS_MAX_SKEW) ne ""} {
  lappend skew_options -max_skew $::env(CTS_MAX_SKEW)
}
# The builder keeps its buffers out of every region. Where the regions
# cover the strips that the tree spans, its buffers gathered in the one
# strip left free and a branch crossed the block up to four times, so the
# regions are taken away while it runs and made again after.
set hidden {}
if {$::env(CTS_HIDE_REGIONS)} {
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend hidden [list [$region getName] [$region getRegionType] $boxes [$region getRegionInsts]]
    odb::dbRegion_destroy $region
  }
}

clock_tree_synthesis -sink_clustering_size $::env(CTS_LEAF_SINKS) \
  -sink_clustering_max_diameter $::env(CTS_LEAF_DIAMETER) \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -apply_ndr $::env(CTS_NDR) \
  {*}$skew_options

foreach entry $hidden {
  lassign $entry name type boxes insts
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach inst $insts {
    $region addInst $inst
  }
}
if {[llength $hidden] > 0} {
  puts "cts: [llength $hidden] regions hidden from the tree builder and made again"
}

# The builder clusters register clock pins, but a net that drives clock
# gates, or gates and buffers together, can hold more loads. Such a net's
# loads are split, by position, into groups within the limit, each behind a
# copy of the net's driver, so that every leaf can take two more flops.
# The spare flops are sinks already, so their leaves need no more room.
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driver {}
  set sinks 0
  set limit $::env(CTS_LEAF_SINKS)
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
      continue
    }
    lappend loads $iterm
    if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
      incr sinks
    }
  }
  if {$sinks == 0 || [llength $loads] <= $limit || $driver eq ""} {
    continue
  }
  set cell [[[$driver getInst] getMaster] getName]
  set ordered {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend ordered [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set ordered [lsort -real -index 0 $ordered]
  set groups [expr {int(ceil([llength $ordered] / double($limit)))}]
  set size [expr {int(ceil([llength $ordered] / double($groups)))}]
  set name [$net getName]
  for {set group 0} {$group < $groups} {incr group} {
    set pins {}
    foreach load [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      lappend pins [lindex $load 2]
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -buffer_name ${name}_split$group -net_name ${name}_split$group
  }
  incr split_nets
  puts "cts: $name drove [llength $loads] loads, $sinks of them clock sinks; now $groups copies of $cell"
}
puts "cts: $split_nets clock nets split to at most $::env(CTS_LEAF_SINKS) sinks"
join_clock_buffers

# ----------------------------------------------------------------------------
# Useful skew at the banks
# ----------------------------------------------------------------------------

# The registers that drive the SRAM inputs can stand early on the tree, and
# the macro's input hold then takes cells in the channels. Where the grade
# asks for it, their clock pins get buffers of their own behind their leaf,
# so that the SRAM branch leads them as planned. Their paths into the macro
# have over 3 ns of setup to spare at 6.667 ns.
set delayed 0
if {$::env(CTS_SRAM_INPUT_STAGES) > 0} {
  set leaf_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set flop [[$net getFirstOutput] getInst]
      set clock [$flop findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      dict set leaf_pins [[$clock getNet] getName] "[$flop getName]/CLK" 1
    }
  }
  foreach name [dict keys $leaf_pins] {
    set pins [dict keys [dict get $leaf_pins $name]]
    for {set stage 0} {$stage < $::env(CTS_SRAM_INPUT_STAGES)} {incr stage} {
      insert_buffer -buffer_cell $::env(CTS_SRAM_INPUT_BUFFER) -load_pins [get_pins $pins] \
        -buffer_name sram_input_clk_$delayed -net_name sram_input_clk_net_$delayed
      incr delayed
    }
  }
  puts "cts: $delayed buffers behind [dict size $leaf_pins] leaves of the SRAM input registers"
}

# ----------------------------------------------------------------------------
# SRAM clock branch
# ----------------------------------------------------------------------------

# The branch starts at the clock port, so that it is not delayed by the
# register tree's root: a buffer there drives one buffer beside each bank
# column, in the logic strip that the column faces, and that buffer drives
# the column's four clock pins in its two channels. Two levels keep the
# branch about 1 ns ahead of the register leaves.
set port_net [[$block findBTerm clk_core] getNet]
foreach iterm $sram_pins {
  $iterm connect $port_net
}

proc pin_xy {iterm} {
  set bbox [$iterm getBBox]
  return [list [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] \
    [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]]
}

set die      [$block getDieArea]
set die_mid  [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set buffer   $::env(CTS_SRAM_BUFFER)
set side_gap [expr {$::env(MACRO_HALO) + 8.0}]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x   [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y   [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# Columns by side of the die
set columns {}
foreach iterm $sram_pins {
  lassign [pin_xy $iterm] x y
  dict lappend columns [expr {$x < $die_mid ? "west" : "east"}] $iterm
}
if {[dict size $columns] != 2 || [llength [dict get $columns west]] != 4} {
  error "cts: expected two bank columns of four clock pins"
}

set branch    {}
set root_loads {}
foreach side {west east} {
  set pins [dict get $columns $side]
  set names {}
  set y_sum 0.0
  foreach iterm $pins {
    lappend names "[[$iterm getInst] getName]/A_CLK"
    set y_sum [expr {$y_sum + [lindex [pin_xy $iterm] 1]}]
    set box [[$iterm getInst] getBBox]
    set x [expr {$side eq "west" ? [um [$box xMax]] + $side_gap : [um [$box xMin]] - $side_gap}]
  }
  set y [expr {$y_sum / [llength $pins]}]
  set inst [insert_buffer -buffer_cell $buffer -load_pins [get_pins $names] \
    -location [list $x $y] -buffer_name sram_clk_$side -net_name sram_clk_${side}_net]
  set planned([get_full_name $inst]) [list $x $y]
  lappend branch $inst
  lappend root_loads "[get_full_name $inst]/A"
}
set inst [insert_buffer -buffer_cell $buffer -load_pins [get_pins $root_loads] \
  -location [list $port_x [expr {$port_y + 10.0}]] -buffer_name sram_clk_root \
  -net_name sram_clk_root_net]
set planned([get_full_name $inst]) [list $port_x [expr {$port_y + 10.0}]]
lappend branch $inst

# Where the level's legs are short, a delay cell between the port and the
# root buffer holds the lead inside its window
if {$::env(CTS_SRAM_DELAY_CELL) ne ""} {
  set root_input "[get_full_name $inst]/A"
  set inst [insert_buffer -buffer_cell $::env(CTS_SRAM_DELAY_CELL) -load_pins [get_pins $root_input] \
    -location [list $port_x [expr {$port_y + 20.0}]] -buffer_name sram_clk_delay \
    -net_name sram_clk_delay_net]
  set planned([get_full_name $inst]) [list $port_x [expr {$port_y + 20.0}]]
  lappend branch $inst
}

# The branch is built by hand: each buffer goes where it was planned, and
# once legal it stays there through the later repair
foreach inst $branch {
  set name [get_full_name $inst]
  set_dont_touch $inst
  set db_inst [$block findInst $name]
  lassign $planned($name) x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  $db_inst setLocation $x $y
  $db_inst setPlacementStatus PLACED
  # Cells of no region are kept out of the regions, as the channels are
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $db_inst
      }
    }
  }
}
join_regions
detailed_placement
# Clock cells leave the stretches of rail fed from one side, the branch's
# buffers too
if {$::env(CTS_FEED_REACH) ne ""} {
  puts "cts: [feed_reach_place $::env(CTS_FEED_REACH)] clock cells moved out of rails fed from one side"
}
check_placement -verbose
foreach inst $branch {
  [$block findInst [get_full_name $inst]] setPlacementStatus FIRM
}

proc report_branch {title} {
  foreach inst [get_cells sram_clk_*] {
    set location [[[ord::get_db_block] findInst [get_full_name $inst]] getLocation]
    puts [format "%s: %-32s at %8.1f %8.1f" $title [get_full_name $inst] \
      [um [lindex $location 0]] [um [lindex $location 1]]]
  }
}
report_branch "sram branch placed"

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_max_transition $::env(CTS_CLOCK_SLEW) -clock_path [all_clocks]
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $out/latency_before_repair.txt

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# Where the grade asks for it, cells on paths with slack to spare are sized
# down, which pays for the faster logic inside the utilization window
if {$::env(CTS_RECOVER_POWER) ne ""} {
  repair_timing -recover_power $::env(CTS_RECOVER_POWER) -setup_margin $::env(CTS_RECOVER_MARGIN)
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
join_regions
detailed_placement
check_placement -verbose
report_branch "sram branch repaired"

set supply_check_options {}
source flow/supply_check.tcl
source flow/check_endpoints.tcl

# Legalization after the repair may shift a clock cell by a few sites
if {$::env(CTS_FEED_REACH) ne ""} {
  lassign [feed_reach_worst] distance name
  puts [format "cts: deepest clock cell in a rail fed from one side: %.1f um from its strap, %s" $distance $name]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -include_internal_latency > $out/latency.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out/hold_paths.txt

set summary [open $out/cts.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s wns_ns   %.3f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "%-5s tns_ns   %.3f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%-5s hold_ns  %.3f" $corner [worst_slack -min -corner $corner]]
}
close $summary
puts "clock tree: [read [open $out/cts.txt]]"

write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v
