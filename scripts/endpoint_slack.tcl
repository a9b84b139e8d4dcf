# ============================================================================
# endpoint_slack.tcl - slack of every endpoint as the flow times it
# ============================================================================

# Setup at the slow corner and hold at the slow and fast corners, one line an
# endpoint, for the comparison with the sign-off command's slack check.
# With ENDPOINT_SPEF_SLOW and ENDPOINT_SPEF_FAST the corners read those
# files; without them the layout tool's own extraction is timed, as the
# routed repair of releases 1.0 to 1.3 did.
source flow/load_corners.tcl

read_db $::env(STAGE_IN)
set out $::env(STAGE_OUT)

# Parasitics ahead of the constraints, which place the port budgets at the
# mean clock arrival
set spef_given [expr {[info exists ::env(ENDPOINT_SPEF_SLOW)] && $::env(ENDPOINT_SPEF_SLOW) ne ""}]
if {$spef_given} {
  read_spef -corner slow $::env(ENDPOINT_SPEF_SLOW)
  read_spef -corner fast $::env(ENDPOINT_SPEF_FAST)
  set parasitics "corner SPEF files"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {!$spef_given} {
  source $::env(LAYER_RC)
  set_extraction_rules_file $::env(RCX_RULES)
  extract_parasitics -for_timing
  set parasitics "layout tool's extraction, nominal at both corners"
}

# Every endpoint once, worst path first
foreach {file check corner} {setup_slow max slow  hold_slow min slow  hold_fast min fast} {
  report_checks -path_delay $check -scenes $corner -format end -digits 4 \
    -group_path_count 100000 -endpoint_path_count 1 > $out/$file.txt
}

set summary [open $out/worst.txt w]
puts $summary "parasitics          $parasitics"
puts $summary [format "setup_slow_ns       %.4f" [worst_slack -max -corner slow]]
puts $summary [format "hold_slow_ns        %.4f" [worst_slack -min -corner slow]]
puts $summary [format "hold_fast_ns        %.4f" [worst_slack -min -corner fast]]
close $summary
puts "endpoint slack: [read [open $out/worst.txt]]"
