# ============================================================================
# place.tcl - regions, global placement, scan chains, repair, legalization
# ============================================================================

source flow/load.tcl

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FUNC)
source flow/corner_rc.tcl

set out $::env(STAGE_OUT)
set derate $::env(TIMING_DERATE)
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
set_routing_layers -signal $::env(ROUTE_LAYERS)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Tie cells: one beside each load, so that tied SRAM pins and unreset flops
# draw no wires along the channels. Buffers behind ties go first.
set block [ord::get_db_block]
set tie_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
          lappend tie_buffers $load_inst
          lappend pending $load_inst
        }
      }
    }
  }
}
if {[llength $tie_buffers] > 0} {
  remove_buffers $tie_buffers
}
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

source flow/regions.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# Read data registers at their pins
# The placer can pull a read data register toward the select and leave a
# long wire from the SRAM's output, whose capacitance limit the routed repair
# then buffers past the period (run r43). Where the level sets a reach, each
# such register farther than that from its pin goes to the pin's front, and
# the legalizer below finds it a site.
if {[info exists ::env(READ_REGISTER_REACH)]} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(READ_REGISTER_REACH)]
  set halo [ord::microns_to_dbu 6]
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      dict set macros $bank $inst
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_bank\\?\[(\d+)\\?\]\.u_bank\.rd_data_q\\?\[(\d+)\\?\]} [$inst getName] -> bank bit]} {
      continue
    }
    set pin [[dict get $macros $bank] findITerm "A_DOUT\[$bit\]"]
    if {$pin eq "NULL"} {
      error "place: bank $bank has no pin A_DOUT\[$bit\]"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
      continue
    }
    set box [[$pin getInst] getBBox]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $halo - [[$inst getMaster] getHeight]}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    $inst setLocation $pin_x $y
    incr moved
  }
  puts "place: $moved read data registers moved to their SRAM pins"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The pools go in once the cells are spread and after the tie step above,
# which would give each tied spare input a tie cell of its own. Spare flops
# are stitched into the chains below like every other flop.
source flow/spares.tcl

# The legalizer takes a partial blockage for a full one, so the density
# blockages go once the cells are spread
foreach blockage $density_blockages {
  odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

# Every endpoint must be timed, the scan data pins now included
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $out/check_setup.txt
set findings [open $out/check_setup.txt]
set unconstrained [string trim [read $findings]]
close $findings
if {$unconstrained ne ""} {
  puts $unconstrained
  error "placement: the constraints leave endpoints or registers untimed"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer first, so the chip's wires see one
# known cell and the block's loads stay behind it. buffer_ports leaves out
# the clocks, and inputs under case analysis (scan_en, test_mode), which get
# theirs here.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {clk_core clk_reg}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
  }
}
puts "placement: $port_buffers ports buffered beside buffer_ports"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
source flow/reset_tree.tcl

# Legal places first: a cell of a unit placed freely can land in another
# unit's region, and the legalizer then moves it out to the region's edge,
# hundreds of um from its neighbours. Repair must see those places.
join_regions
detailed_placement
estimate_parasitics -placement
repair_timing -setup
join_regions
detailed_placement
check_placement -verbose

set supply_check_options {}
source flow/supply_check.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 > $out/hold_paths.txt

# Worst setup slack and failing endpoints by unit, for the RTL owners
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $out/endpoints.txt
set endpoints [open $out/endpoints.txt]
while {[gets $endpoints line] >= 0} {
  if {![regexp {^(\S+)\s.*\s(-?[\d.]+) \((VIOLATED|MET)\)} $line match pin slack]} {
    continue
  }
  set name [string map {\\ {}} $pin]
  set unit [lindex [split $name ./] 0]
  regsub {\[\d+\]$} $unit {[*]} unit
  if {[string first / $name] < 0} {
    set unit ports
  } elseif {![string match u_* $unit]} {
    set unit top
  }
  if {![info exists unit_worst($unit)] || $slack < $unit_worst($unit)} {
    set unit_worst($unit) $slack
    set unit_pin($unit) $pin
  }
  if {![info exists unit_failing($unit)]} {
    set unit_failing($unit) 0
  }
  if {$slack < 0} {
    incr unit_failing($unit)
  }
}
close $endpoints
set by_unit [open $out/paths_by_unit.txt w]
puts $by_unit [format "%-16s %9s %8s  %s" unit "worst ns" failing "worst endpoint"]
set ranked {}
foreach unit [lsort [array names unit_worst]] {
  lappend ranked [list $unit $unit_worst($unit)]
}
foreach entry [lsort -real -index 1 $ranked] {
  set unit [lindex $entry 0]
  puts $by_unit [format "%-16s %9.3f %8d  %s" $unit $unit_worst($unit) $unit_failing($unit) \
    [string map {\\ {}} $unit_pin($unit)]]
}
close $by_unit

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set verdict [expr {$wns >= $::env(SETUP_WNS_LIMIT) ? "met" : "missed"}]

set placed_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set summary [open $out/place.txt w]
puts $summary [format "wns_ns         %.3f" $wns]
puts $summary [format "tns_ns         %.3f" $tns]
puts $summary [format "hold_ns        %.3f" $hold]
puts $summary [format "wns_limit_ns   %.3f" $::env(SETUP_WNS_LIMIT)]
puts $summary [format "setup          %s" $verdict]
puts $summary [format "cells          %d" $cells]
puts $summary [format "cell_area_um2  %.0f" $placed_area]
close $summary
puts [format "placement: WNS %.3f ns (limit %.3f, %s), TNS %.1f ns, hold %.3f ns, %d cells" \
  $wns $::env(SETUP_WNS_LIMIT) $verdict $tns $hold $cells]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v

