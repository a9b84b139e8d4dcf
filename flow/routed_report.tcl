# ============================================================================
# routed_report.tcl - timing and limits of a routed layout
# ============================================================================

source flow/load_corners.tcl

# Parasitics of the layout as written, ahead of the constraints
read_db $::env(STAGE_IN)
read_spef -corner slow $::env(REPORT_SPEF)_slow.spef
read_spef -corner fast $::env(REPORT_SPEF)_fast.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/corner_rc.tcl

set out   $::env(STAGE_OUT)
set block [ord::get_db_block]

set_routing_layers -signal $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -scenes slow > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -scenes fast > $out/hold_paths_fast.txt
report_checks -path_delay min -group_path_count 20 -scenes slow > $out/hold_paths_slow.txt
source flow/check_endpoints.tcl

set summary_file $out/$::env(REPORT_SUMMARY)
set summary [open $summary_file a]
foreach corner {slow fast} {
  puts $summary [format "%-5s wns_ns   %.3f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "%-5s tns_ns   %.3f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%-5s hold_ns  %.3f" $corner [worst_slack -min -corner $corner]]
}

# Paths into the flops that the clip-marking change feeds: the spare flops
# put to use and the registers whose data pins were rewired
if {[info exists ::env(ECO_CLIP_ASSIGNMENT)] && $::env(ECO_CLIP_ASSIGNMENT) ne ""} {
  set new_pins {}
  set assignment [open $::env(ECO_CLIP_ASSIGNMENT)]
  while {[gets $assignment line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "join" && [lindex $words 2] eq "D"} {
      set name [lindex $words 1]
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      lappend new_pins [get_pins "[$inst getName]/D"]
    }
  }
  close $assignment
  report_checks -path_delay max -to $new_pins -group_path_count 10 -scenes slow > $out/new_setup_paths.txt
  report_checks -path_delay min -to $new_pins -group_path_count 10 -scenes fast > $out/new_hold_paths.txt
  set new_setup [get_property [lindex [find_timing_paths -path_delay max -to $new_pins -scenes slow] 0] slack]
  set new_hold [get_property [lindex [find_timing_paths -path_delay min -to $new_pins -scenes fast] 0] slack]
  puts $summary [format "changed_setup_ns    %.3f" $new_setup]
  puts $summary [format "changed_hold_ns     %.3f" $new_hold]
}

puts $summary [format "antenna_violations  %d" [check_antennas -report_file $out/antenna.rpt]]
close $summary

source flow/layout_report.tcl
puts "routed report: [read [open $summary_file]]"
