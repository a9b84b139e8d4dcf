# ============================================================================
# group_paths.tcl - worst setup path between unit groups, with its reach
# ============================================================================

set_thread_count 2

foreach name {GROUP_DEF GROUP_SDC GROUP_SPEF GROUP_REPORT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR  environment variable $name is not set"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Views, layout and parasitics at the slow corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_ref/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_ref/lib/${sram_master}_slow_1p08V_125C.lib
read_def $::env(GROUP_DEF)
read_spef $::env(GROUP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Name, start registers and end registers. The read data registers in the
# channels reach the lane inputs through the select's multiplexer in one
# cycle, steered by the select's registers; the zoom exchanges its seeds
# and scores with the lanes.
set groups {
  read_to_lanes    {u_bank*.u_bank.rd_data_q*}  {u_lane*}
  select_to_lanes  {u_select.*}                 {u_lane*}
  zoom_to_lanes    {u_zoom.*}                   {u_lane*}
  lanes_to_zoom    {u_lane*}                    {u_zoom.*}
  ingress_to_banks {u_ingress.*}                {u_bank*}
  fit_to_lanes     {u_fit.*}                    {u_lane*}
  lanes_to_fit     {u_lane*}                    {u_fit.*}
}

# The timer gives names with plain brackets, the database escapes them
proc centre {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set report [open $::env(GROUP_REPORT) w]
# The worst path with the distance between its registers, and the longest
# such distance over the group's 200 worst endpoints
puts $report [format "%-17s %9s %9s %9s  %-44s %s" group "slack ns" "reach um" "longest" start end]
set failures 0
foreach {name from to} $groups {
  set from_cells [get_cells -quiet $from]
  set to_cells [get_cells -quiet $to]
  if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
    puts $report [format "%-17s no cells match %s or %s" $name $from $to]
    incr failures
    continue
  }
  set paths [find_timing_paths -from $from_cells -to $to_cells -path_delay max -group_path_count 200 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-17s no timed path" $name]
    incr failures
    continue
  }
  set longest 0.0
  foreach path $paths {
    set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set end [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    lassign [centre $start] x0 y0
    lassign [centre $end] x1 y1
    set reach [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set longest [expr {max($longest, $reach)}]
    if {$path eq [lindex $paths 0]} {
      set worst [list [get_property $path slack] $reach $start $end]
    }
  }
  lassign $worst slack reach start end
  puts $report [format "%-17s %9.3f %9.0f %9.0f  %-44s %s" $name $slack $reach $longest \
    [string map {\\ {}} $start] [string map {\\ {}} $end]]
}
close $report
if {$failures > 0} {
  puts "group paths: $failures groups could not be timed"
  exit 1
}
puts "group paths: [expr {[llength $groups] / 3}] groups timed"
