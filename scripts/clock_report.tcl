# ============================================================================
# clock_report.tcl - clock tree figures against the clock targets
# ============================================================================
#
#   CLOCK_DEF=tree.def CLOCK_CORNER=slow CLOCK_SDC=constraints/maglic_prf_func.sdc \
#   CLOCK_REPORT=clock_slow.txt [CLOCK_SPEF=slow.spef] \
#     openroad -no_init -no_splash -exit scripts/clock_report.tcl
#
# Self-test: CLOCK_SELFTEST lists the targets that must fail. With the placed
# layout, which has no tree, the run passes only when exactly these fail:
#
#   CLOCK_DEF=build/maglic_prf/place/maglic_prf.def CLOCK_CORNER=slow \
#   CLOCK_SDC=constraints/maglic_prf_func.sdc CLOCK_REPORT=clock_selftest.txt \
#   CLOCK_SELFTEST="leaf_sinks sram_lead sram_slew" \
#     openroad -no_init -no_splash -exit scripts/clock_report.tcl

set_thread_count 2

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Leaves of the grade's tree: CTS_LEAF_SINKS sinks at most
set leaf_sinks_limit $::env(CTS_LEAF_SINKS)
set lead_min_ns      0.8
set lead_max_ns      1.2
set lead_corner      slow
set sram_slew_max_ns 0.2

set clock_names {clk_core clk_reg}
set core_clock  clk_core
set gate_cells  {sg13g2_slgcp_* sg13g2_lgcp_*}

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
  if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    set out [open $::env(CLOCK_REPORT) w]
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

foreach name {CLOCK_DEF CLOCK_CORNER CLOCK_SDC CLOCK_REPORT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "environment variable $name is not set"
  }
}
foreach name {CLOCK_DEF CLOCK_SDC} {
  if {![file readable $::env($name)]} {
    give_up "$name file $::env($name) cannot be read"
  }
}

set corner $::env(CLOCK_CORNER)
switch -- $corner {
  slow    { set cell_view slow_1p08V_125C ; set sram_view slow_1p08V_125C }
  typ     { set cell_view typ_1p20V_25C   ; set sram_view typ_1p20V_25C }
  fast    { set cell_view fast_1p32V_m40C ; set sram_view fast_1p32V_m55C }
  default { give_up "corner '$corner' is not slow, typ or fast" }
}

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_ref/lef/$sram_master.lef

# The SRAM has no view at -40 C, so its -55 C view stands in at the fast corner
set cell_lib $platform/lib/sg13g2_stdcell_$cell_view.lib
set sram_lib $sram_ref/lib/${sram_master}_$sram_view.lib
read_liberty $cell_lib
read_liberty $sram_lib

read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Arrivals are compared as designed, so the SDC's on-chip variation derates
# are taken off again
unset_timing_derate

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
  if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
    set layer_rc $::env(LAYER_RC)
  } else {
    set layer_rc $platform/setRC.tcl
  }
  source $layer_rc
  estimate_parasitics -placement
  set parasitics "estimated from placement, [file tail $layer_rc]"
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

proc timed_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend ::problems "$property of [get_full_name $pin] is not timed ($value)"
    return ""
  }
  return $value
}

proc is_gate {cell} {
  set master [get_property $cell ref_name]
  foreach pattern $::gate_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# The network is traced from the clock port through buffers, inverters and
# clock gates. Every other load ends the trace: a register or SRAM clock pin
# is a sink, anything else is counted as another load.
foreach clock $clock_names {
  set registers($clock) {}
  set gates($clock) {}
  set srams($clock) {}
  set others($clock) {}
  set tree_cells($clock) 0
  set leaves($clock) {}

  set clock_object [get_clocks -quiet $clock]
  if {$clock_object eq ""} {
    lappend problems "clock $clock is not defined by the constraints"
    continue
  }
  set sources [get_property $clock_object sources]
  if {[llength $sources] != 1} {
    lappend problems "clock $clock has [llength $sources] source pins, one expected"
    continue
  }
  set root [[[lindex $sources 0] term] net]
  if {$root eq "NULL" || $root eq ""} {
    lappend problems "clock port $clock drives no net"
    continue
  }

  set pending [list $root]
  set seen [dict create]
  # Each net's branch: the clock gate above it, or the free tree
  set branch_of [dict create [get_full_name $root] free]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1

    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set sinks 0
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      set lib_pin [$pin liberty_port]
      if {[get_property $lib_cell is_memory]} {
        lappend srams($clock) $pin
        incr sinks
      } elseif {[is_gate $cell] && [get_property $lib_pin is_clock]} {
        lappend gates($clock) $pin
        incr sinks
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ni {"" NULL}} {
            lappend pending $next
            dict set branch_of [get_full_name $next] [get_full_name $cell]
          }
        }
      } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        incr tree_cells($clock)
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ni {"" NULL}} {
            lappend pending $next
            dict set branch_of [get_full_name $next] [dict get $branch_of $net_name]
          }
        }
      } elseif {[get_property $lib_pin is_register_clock]} {
        lappend registers($clock) $pin
        lappend branch_pins($clock,[dict get $branch_of $net_name]) $pin
        incr sinks
      } else {
        lappend others($clock) $pin
      }
    }

    # A leaf is a net with sinks. Its size counts every load on it, buffers
    # and dummy loads included, because each takes a place of the fanout.
    if {$sinks > 0} {
      lappend leaves($clock) [list $net_name [llength $loads]]
    }
  }

  # Every register that timing clocks on this clock must have been reached
  set traced [dict create]
  foreach pin [concat $registers($clock) $srams($clock)] {
    dict set traced [get_full_name $pin] 1
  }
  set timed [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set timed [get_full_name $pin] 1
  }
  set missed {}
  foreach name [dict keys $timed] {
    if {![dict exists $traced $name]} {
      lappend missed $name
    }
  }
  set extra {}
  foreach name [dict keys $traced] {
    if {![dict exists $timed $name]} {
      lappend extra $name
    }
  }
  if {[llength $missed] > 0} {
    lappend problems "$clock: [llength $missed] register clock pins are timed on the clock but were\
      not reached through buffers, inverters and clock gates, such as [lindex $missed 0]"
  }
  if {[llength $extra] > 0} {
    lappend problems "$clock: [llength $extra] register clock pins were reached but are not timed\
      on the clock, such as [lindex $extra 0]"
  }
  if {[llength $registers($clock)] == 0} {
    lappend problems "$clock reaches no register clock pin"
  }
}

if {[llength $srams($core_clock)] == 0} {
  lappend problems "$core_clock reaches no SRAM clock pin"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc summary {values} {
  if {[llength $values] == 0} {
    return {"" "" ""}
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

proc ns {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

foreach clock $clock_names {
  set arrivals {}
  set slews {}
  foreach pin $registers($clock) {
    set arrival [timed_value $pin arrival_max_rise]
    set slew [timed_value $pin slew_max]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
    if {$slew ne ""} {
      lappend slews $slew
    }
  }
  lassign [summary $arrivals] figure($clock,insertion_min_ns) figure($clock,insertion_mean_ns) \
    figure($clock,insertion_max_ns)
  set figure($clock,skew_ns) ""
  if {$arrivals ne ""} {
    set figure($clock,skew_ns) [expr {$figure($clock,insertion_max_ns) - $figure($clock,insertion_min_ns)}]
  }
  set figure($clock,register_slew_max_ns) [lindex [summary $slews] 2]

  set sram_rows($clock) {}
  set sram_arrivals {}
  set leads {}
  set sram_slews {}
  foreach pin $srams($clock) {
    set arrival [timed_value $pin arrival_max_rise]
    set slew [timed_value $pin slew_max]
    set lead ""
    if {$arrival ne "" && $figure($clock,insertion_mean_ns) ne ""} {
      set lead [expr {$figure($clock,insertion_mean_ns) - $arrival}]
      lappend sram_arrivals $arrival
      lappend leads $lead
    }
    if {$slew ne ""} {
      lappend sram_slews $slew
    }
    lappend sram_rows($clock) [list [get_full_name $pin] $arrival $lead $slew]
  }
  lassign [summary $sram_arrivals] figure($clock,sram_arrival_min_ns) - figure($clock,sram_arrival_max_ns)
  lassign [summary $leads] figure($clock,sram_lead_min_ns) - figure($clock,sram_lead_max_ns)
  set figure($clock,sram_slew_max_ns) [lindex [summary $sram_slews] 2]

  set largest {"" 0}
  set over 0
  foreach leaf $leaves($clock) {
    if {[lindex $leaf 1] > [lindex $largest 1]} {
      set largest $leaf
    }
    if {[lindex $leaf 1] > $leaf_sinks_limit} {
      incr over
    }
  }
  set largest_leaf($clock) $largest
  set figure($clock,register_pins) [llength $registers($clock)]
  set figure($clock,gate_pins) [llength $gates($clock)]
  set figure($clock,sram_pins) [llength $srams($clock)]
  set figure($clock,other_loads) [llength $others($clock)]
  set figure($clock,tree_cells) $tree_cells($clock)
  set figure($clock,leaf_nets) [llength $leaves($clock)]
  set figure($clock,leaf_sinks_max) [lindex $largest 1]
  set figure($clock,leaf_nets_over_$leaf_sinks_limit) $over
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

emit "Clock tree report, generated by scripts/clock_report.tcl"
emit [format "%-12s %s" layout $::env(CLOCK_DEF)]
emit [format "%-12s %s" corner $corner]
emit [format "%-12s %s" liberty "[file tail $cell_lib], [file tail $sram_lib]"]
emit [format "%-12s %s" parasitics $parasitics]
emit [format "%-12s %s" arrivals "propagated, rising edge, without derates"]
emit ""

emit [format "%-24s %12s %12s" Figure {*}$clock_names]
set rows [list register_pins gate_pins sram_pins other_loads tree_cells \
  insertion_min_ns insertion_mean_ns insertion_max_ns skew_ns register_slew_max_ns \
  sram_arrival_min_ns sram_arrival_max_ns sram_lead_min_ns sram_lead_max_ns sram_slew_max_ns \
  leaf_nets leaf_sinks_max leaf_nets_over_$leaf_sinks_limit]
foreach name $rows {
  set row [format "%-24s" $name]
  foreach clock $clock_names {
    set value $figure($clock,$name)
    if {[string match *_ns $name]} {
      set value [ns $value]
    }
    append row [format " %12s" $value]
  }
  emit $row
}
emit ""

foreach clock $clock_names {
  if {[lindex $largest_leaf($clock) 0] ne ""} {
    emit "Largest leaf of $clock: [lindex $largest_leaf($clock) 0], [lindex $largest_leaf($clock) 1] loads"
  }
  foreach pin [lrange $others($clock) 0 4] {
    emit "Other load of $clock: [get_full_name $pin]"
  }
}
emit ""

emit "SRAM clock pins of $core_clock"
emit [format "%-48s %10s %10s %10s" Pin "Arrival ns" "Lead ns" "Slew ns"]
foreach row [lsort -dictionary -index 0 $sram_rows($core_clock)] {
  lassign $row pin arrival lead slew
  emit [format "%-48s %10s %10s %10s" $pin [ns $arrival] [ns $lead] [ns $slew]]
}
emit ""

# Register arrivals by branch: the free tree and each clock gate's branch
emit "Register arrivals of $core_clock by branch"
emit [format "%-48s %9s %9s %9s %9s" Branch Registers "Min ns" "Mean ns" "Max ns"]
foreach key [lsort -dictionary [array names branch_pins $core_clock,*]] {
  set arrivals {}
  foreach pin $branch_pins($key) {
    set arrival [timed_value $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  lassign [summary $arrivals] low mean high
  emit [format "%-48s %9d %9s %9s %9s" [string range $key [string length $core_clock,] end] \
    [llength $branch_pins($key)] [ns $low] [ns $mean] [ns $high]]
}
emit ""

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set failed {}

proc judge {name good text} {
  if {$good} {
    emit "PASS  [format %-11s $name] $text"
  } else {
    emit "FAIL  [format %-11s $name] $text"
    lappend ::failed $name
  }
}

emit "Targets at the $corner corner"

set largest $figure($core_clock,leaf_sinks_max)
set over $figure($core_clock,leaf_nets_over_$leaf_sinks_limit)
if {$figure($core_clock,leaf_nets) == 0} {
  lappend problems "$core_clock has no leaf net"
} else {
  judge leaf_sinks [expr {$over == 0}] \
    "$core_clock leaves up to $largest sinks, $over above the limit of $leaf_sinks_limit"
}

set lead_low $figure($core_clock,sram_lead_min_ns)
set lead_high $figure($core_clock,sram_lead_max_ns)
if {$lead_low eq ""} {
  lappend problems "the SRAM clock lead could not be measured"
} elseif {$corner eq $lead_corner} {
  judge sram_lead [expr {$lead_low >= $lead_min_ns && $lead_high <= $lead_max_ns}] \
    "SRAM clock lead [ns $lead_low] to [ns $lead_high] ns, limits $lead_min_ns to $lead_max_ns ns"
} else {
  emit "note  [format %-11s sram_lead] SRAM clock lead [ns $lead_low] to [ns $lead_high] ns,\
    judged at the $lead_corner corner only"
}

set slew $figure($core_clock,sram_slew_max_ns)
if {$slew eq ""} {
  lappend problems "the SRAM clock slew could not be measured"
} else {
  judge sram_slew [expr {$slew <= $sram_slew_max_ns}] \
    "SRAM clock pin slew up to [ns $slew] ns, limit $sram_slew_max_ns ns"
}

foreach problem $problems {
  emit "ERROR  $problem"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[info exists ::env(CLOCK_SELFTEST)]} {
  set expected [lsort $::env(CLOCK_SELFTEST)]
  if {[llength $problems] == 0 && [llength $expected] > 0 && [lsort $failed] eq $expected} {
    emit "Result  SELFTEST PASS: the input failed exactly $expected"
    finish 0
  }
  emit "Result  SELFTEST FAIL: expected $expected to fail, got [lsort $failed]\
    with [llength $problems] errors"
  finish 1
}

if {[llength $problems] > 0} {
  emit "Result  ERROR: [llength $problems] figures or checks could not be measured"
  finish 1
}
if {[llength $failed] > 0} {
  emit "Result  FAIL: [join $failed {, }]"
  finish 1
}
emit "Result  PASS"
finish 0
