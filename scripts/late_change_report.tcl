# ============================================================================
# late_change_report.tcl - room left for the clip-marking change
# ============================================================================
#
#   LATE_DEF=final.def LATE_SDC=constraints/maglic_prf_func.sdc \
#   LATE_SPEF=maglic_prf_slow.spef LATE_REPORT=late_change.txt \
#     openroad -no_init -no_splash -exit scripts/late_change_report.tcl
#
# Without LATE_SPEF the wires are estimated from placement. Self-test: with
# LATE_SELFTEST=1 every limit is set out of reach, and the run passes only
# when each target then fails.

set_thread_count 2

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set data_slack_min_ns 2.0
# From every startpoint, the write enable's copies among them: the grade's
# provision (specification, sections 9.1 and 10.7)
set pin_slack_min_ns  $::env(LATE_PIN_SLACK_MIN)
set data_levels_max   2
set density_max       0.45
set leaf_loads_max    $::env(CTS_LEAF_SINKS)
# The change's new flops: eight clip flags and the record bit's flop
set spare_flops_min   9

set data_source   u_ingress.in_data_q
set data_register u_ingress.wr_data
set region_name   ingress
set unit_prefix   u_ingress.
set leaf_units    {u_ingress. u_format. spare_ingress_flags_ spare_format_record_}
set clock_name    clk_core
set clip_pools    {ingress_data ingress_flags format_record regs_rdata}
set flop_pools    {ingress_flags format_record}

set selftest [expr {[info exists ::env(LATE_SELFTEST)] && $::env(LATE_SELFTEST) eq "1"}]
if {$selftest} {
  set data_slack_min_ns 100.0
  set pin_slack_min_ns  100.0
  # The gated write data register has no hold mux, so its path can have
  # no level at all: only a negative limit is out of reach
  set data_levels_max   -1
  set density_max       0.01
  set leaf_loads_max    1
  set spare_flops_min   100000
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set problems {}
set lines {}

proc emit {text} {
  lappend ::lines $text
  puts $text
}

proc finish {code} {
  if {[info exists ::env(LATE_REPORT)] && $::env(LATE_REPORT) ne ""} {
    set out [open $::env(LATE_REPORT) w]
    puts $out [join $::lines "\n"]
    close $out
  }
  exit $code
}

proc give_up {text} {
  emit "ERROR  $text"
  emit "Result  ERROR"
  finish 1
}

foreach name {LATE_DEF LATE_SDC LATE_REPORT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "environment variable $name is not set"
  }
}
set spef [expr {[info exists ::env(LATE_SPEF)] ? $::env(LATE_SPEF) : ""}]
foreach file [list $::env(LATE_DEF) $::env(LATE_SDC) $spef] {
  if {$file ne "" && ![file readable $file]} {
    give_up "$file cannot be read"
  }
}

# ----------------------------------------------------------------------------
# Views and layout, slow corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_ref/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_ref/lib/${sram_master}_slow_1p08V_125C.lib
read_def $::env(LATE_DEF)

# Parasitics first: the constraints place the port budgets at the mean
# clock arrival, which is only right once the wires are known
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_sdc $::env(LATE_SDC)

# ----------------------------------------------------------------------------
# Write data paths
# ----------------------------------------------------------------------------

# Each bit's path from the boundary register, where the detector and the
# zeroing gates will go
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}

source [file join [file dirname [info script]] logic_levels.tcl]

# Registers by bit, from their flat names such as u_ingress.wr_data[5]$_DFFE_PN0P_
proc by_bit {prefix} {
  set found [dict create]
  foreach cell [get_cells -quiet -filter "full_name =~ ${prefix}*" *] {
    set name [get_full_name $cell]
    set tail [string range $name [string length $prefix] end]
    if {[regexp {^\[([0-9]+)\]} $tail -> bit]} {
      dict lappend found $bit $cell
    }
  }
  return $found
}
set targets [by_bit $data_register]
set sources [by_bit $data_source]

set data_rows {}
set data_slack_worst ""
set data_levels_worst ""
set any_slack_worst ""
for {set bit 0} {$bit < 32} {incr bit} {
  set target [expr {[dict exists $targets $bit] ? [dict get $targets $bit] : {}}]
  set source [expr {[dict exists $sources $bit] ? [dict get $sources $bit] : {}}]
  if {[llength $target] != 1 || [llength $source] != 1} {
    lappend problems "bit $bit: [llength $source] source and [llength $target] write data registers found, one each expected"
    continue
  }
  set d_pin [get_pins -quiet "[get_full_name $target]/D"]
  if {$d_pin eq ""} {
    lappend problems "[get_full_name $target] has no D pin"
    continue
  }
  set ends [find_timing_paths -from $source -to $d_pin -path_delay max -group_path_count 1]
  if {[llength $ends] != 1} {
    lappend problems "bit $bit: no timed path from [get_full_name $source] to its write data register"
    continue
  }
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e9}]
  set levels [logic_levels [$end path]]
  if {$levels < 0} {
    lappend problems "a write data path has no launching register"
    continue
  }
  set any_slack [get_property $d_pin slack_max]
  if {![string is double -strict $any_slack] || abs($any_slack) > 1e6} {
    lappend problems "[get_full_name $d_pin] is not timed ($any_slack)"
    continue
  }
  lappend data_rows [list $bit $slack $levels $any_slack]
  if {$data_slack_worst eq "" || $slack < $data_slack_worst} {
    set data_slack_worst $slack
  }
  if {$data_levels_worst eq "" || $levels > $data_levels_worst} {
    set data_levels_worst $levels
  }
  if {$any_slack_worst eq "" || $any_slack < $any_slack_worst} {
    set any_slack_worst $any_slack
  }
}

# ----------------------------------------------------------------------------
# Density in the ingress region
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion $region_name]
set boxes {}
if {$region eq "NULL" || $region eq ""} {
  lappend problems "region $region_name is not in the layout"
} else {
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    lappend problems "region $region_name has no boxes"
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# Fill cells are counted free, since the change takes their place, and so
# are the clip pool's spares and ties, which the change puts to use
set region_area 0.0
foreach box $boxes {
  set region_area [expr {$region_area + [overlap $box $box]}]
}
# Repeater stations, as many as the level's pools have
set stations {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(station[0-9]+)_[0-9]+$} [$inst getName] match station] && $station ni $stations} {
    lappend stations $station
  }
}
set clip_pools [concat $clip_pools [lsort -dictionary $stations]]
set clip_pattern "^spare_(?:tie_)?([join $clip_pools |])_\[0-9\]+\$"
set pool_cells [dict create]
foreach pool $clip_pools {
  dict set pool_cells $pool 0
}
set spare_flops {}
set cell_area 0.0
set spare_area 0.0
set spare_inside 0
set macro_area 0.0
set unit_cells 0
set unit_inside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set spare [regexp $clip_pattern [$inst getName] -> pool]
  if {$spare} {
    dict incr pool_cells $pool
    if {$pool in $flop_pools && [$inst findITerm CLK] ne "NULL"} {
      lappend spare_flops [$inst getName]
    }
  }
  set bbox [$inst getBBox]
  set rect [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  set inside 0.0
  foreach box $boxes {
    set inside [expr {$inside + [overlap $rect $box]}]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inside}]
  } else {
    set cell_area [expr {$cell_area + $inside}]
  }
  if {$spare && $inside > 0} {
    set spare_area [expr {$spare_area + $inside}]
    incr spare_inside
  }
  if {[string match $unit_prefix* [$inst getName]]} {
    incr unit_cells
    if {$inside > 0} {
      incr unit_inside
    }
  }
}
dict for {pool count} $pool_cells {
  if {$count == 0} {
    lappend problems "spare pool $pool has no cell in the layout"
  }
}
set free_area [expr {$region_area - $macro_area}]
set density ""
set density_spares ""
if {$free_area > 0} {
  set density [expr {($cell_area - $spare_area) / $free_area}]
  set density_spares [expr {$cell_area / $free_area}]
} elseif {$boxes ne ""} {
  lappend problems "region $region_name has no free area"
}

# ----------------------------------------------------------------------------
# Clock leaves of the ingress and formatter registers and spare flops
# ----------------------------------------------------------------------------

# Loads are held to the plan's six sinks a leaf, not the library's fanout
# limit of 8, with the spare flops counted. A spare flop counts as room only
# on a leaf of the built tree, since one left on the clock port's net would
# have to be moved onto a leaf by the change.
set leaf_nets [dict create]
set spare_flops_on_leaves 0
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $spare_flops} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_pins -quiet -of_objects $net -filter "direction == output"] ne ""} {
      incr spare_flops_on_leaves
    }
  }
  set owned 0
  foreach prefix $leaf_units {
    if {[string match $prefix* [get_full_name $cell]]} {
      set owned 1
    }
  }
  if {!$owned} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    lappend problems "[get_full_name $pin] has no clock net"
    continue
  }
  dict set leaf_nets [get_full_name $net] [llength [get_pins -of_objects $net -filter "direction == input"]]
}
set leaf_loads_worst ""
dict for {net loads} $leaf_nets {
  if {$leaf_loads_worst eq "" || $loads > $leaf_loads_worst} {
    set leaf_loads_worst $loads
  }
}
if {[dict size $leaf_nets] == 0} {
  lappend problems "no $clock_name register of $leaf_units found"
}
if {[llength $spare_flops] == 0} {
  lappend problems "no spare flop of pools [join $flop_pools { and }] in the layout"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc ns {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

proc percent {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f%% [expr {100.0 * $value}]]
}

emit "Late-change provisions, generated by scripts/late_change_report.tcl"
emit [format "%-12s %s" layout $::env(LATE_DEF)]
emit [format "%-12s %s" parasitics $parasitics]
emit [format "%-12s %s" corner "slow, setup, with the constraints' derates"]
if {$selftest} {
  emit [format "%-12s %s" mode "self-test, every limit out of reach"]
}
emit ""

emit "Write data paths from ${data_source} to ${data_register}"
emit [format "%-6s %14s %8s %16s" Bit "Data slack ns" Levels "Pin slack ns"]
foreach row $data_rows {
  lassign $row bit slack levels any_slack
  emit [format "%-6s %14s %8s %16s" $bit [ns $slack] $levels [ns $any_slack]]
}
emit ""
emit [format "Region %s: %.0f um2, macros %.0f um2; %d of %d %s cells inside" \
  $region_name [expr {$region_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  $unit_inside $unit_cells [string trimright $unit_prefix .]]
emit [format "%-34s %8s %10s %8s" Cells Count "Area um2" Density]
emit [format "%-34s %8s %10.0f %8s" "all but fill" - [expr {$cell_area / $dbu / $dbu}] \
  [percent $density_spares]]
emit [format "%-34s %8d %10.0f %8s" "clip-pool spares and ties" $spare_inside [expr {$spare_area / $dbu / $dbu}] \
  -]
emit [format "%-34s %8s %10.0f %8s" "all but fill and clip-pool spares" - \
  [expr {($cell_area - $spare_area) / $dbu / $dbu}] [percent $density]]
emit ""
emit [format "Clock leaves of %s: %d nets, up to %s loads a leaf" \
  [join [lmap prefix $leaf_units {string trimright $prefix ._}] ", "] [dict size $leaf_nets] \
  [expr {$leaf_loads_worst eq "" ? "-" : $leaf_loads_worst}]]
emit [format "Spare flops of %s: %d in the layout, %d on %s leaves" [join $flop_pools " and "] \
  [llength $spare_flops] $spare_flops_on_leaves $clock_name]
emit ""

set failed {}
set results {}
proc judge {name figure limit passed} {
  lappend ::results [format "%-14s %-28s %-14s %s" $name $figure $limit [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    lappend ::failed $name
  }
}

if {$data_slack_worst ne ""} {
  judge data_slack "[ns $data_slack_worst] ns" ">= $data_slack_min_ns ns" \
    [expr {$data_slack_worst >= $data_slack_min_ns}]
  judge data_levels $data_levels_worst "<= $data_levels_max" [expr {$data_levels_worst <= $data_levels_max}]
  judge pin_slack "[ns $any_slack_worst] ns" ">= $pin_slack_min_ns ns" \
    [expr {$any_slack_worst >= $pin_slack_min_ns}]
} else {
  lappend problems "no write data path was timed"
}
# Density is judged without the clip pool's spares
if {$density ne ""} {
  judge density "[percent $density], [percent $density_spares] with spares" \
    [format "< %.0f%%" [expr {100.0 * $density_max}]] [expr {$density < $density_max}]
}
if {$leaf_loads_worst ne ""} {
  judge leaf_loads $leaf_loads_worst "<= $leaf_loads_max" [expr {$leaf_loads_worst <= $leaf_loads_max}]
}
judge spare_flops "$spare_flops_on_leaves flops" ">= $spare_flops_min flops" \
  [expr {$spare_flops_on_leaves >= $spare_flops_min}]

emit "Targets"
emit [format "%-14s %-28s %-14s %s" Target Figure Limit Result]
foreach row $results {
  emit $row
}
foreach problem $problems {
  emit "ERROR  $problem"
}

set expected {data_slack data_levels pin_slack density leaf_loads spare_flops}
if {[llength $problems] > 0} {
  emit "Result  ERROR"
  finish 1
}
if {$selftest} {
  if {[lsort $failed] eq [lsort $expected]} {
    emit "Result  PASS (self-test: every target failed its unreachable limit)"
    finish 0
  }
  emit "Result  FAIL (self-test: only [join $failed {, }] failed)"
  finish 1
}
if {[llength $failed] > 0} {
  emit "Result  FAIL ([join $failed {, }])"
  finish 1
}
emit "Result  PASS"
finish 0
