# ============================================================================
# synth.tcl - gatesyn synthesis at the slow corner
# ============================================================================

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)

# Libraries, cells first since the first file sets the time unit
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_lef $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use sg13g2_slgcp_1

# Register policy
# Registers stay one for one with the RTL, so that the scan swap, the
# equivalence checker and sign-off pair them by name. Those that reset to 1
# hold the complement, since the kit has no plain flop with a set pin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each unit is built where it stands, with the timing of the whole design,
# and keeps its ports, so that it can be proved alone against its RTL and its
# cells carry its name in the flat netlist
set_keep_hierarchy -in_place {*}$::env(SYNTH_UNITS)

# Sources, without the assertions, which are for simulation
set rtl_options [list -top $::env(DESIGN) -ignore_assertions]
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend rtl_options -parameter LANES=$::env(LANES)
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design $::env(DESIGN)

# Constraints
read_sdc -read_dir $::env(SDC_SOURCE_DIR) $::env(SDC_FUNC)

# Synthesis
# Rewrites that the equivalence checker proves only slowly are left out: the
# fitter's proof fell from 14 minutes to seconds for 0.4% more area.
synthesize -stages $out_dir/stages -provable
write_netlist -flat -paths $out_dir/$::env(DESIGN).v
write_netlist $out_dir/$::env(DESIGN)_units.v

# Reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
