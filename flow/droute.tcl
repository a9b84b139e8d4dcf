# ============================================================================
# droute.tcl - antenna repair, detailed route, fill cells
# ============================================================================

source flow/load_corners.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/corner_rc.tcl

set out   $::env(STAGE_OUT)
set block [ord::get_db_block]

set_routing_layers -signal $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

# ----------------------------------------------------------------------------
# Global route and antennas
# ----------------------------------------------------------------------------

# The global stage's guides are made again here from its placement, which
# it did not change
global_route -guide_file $out/$::env(DESIGN).guide

# Diodes where the global routes break the antenna rules; the router then
# routes the new cells' nets in its own incremental pass
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
join_regions
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out/route_drc.rpt \
  -bottom_routing_layer $::env(DROUTE_BOTTOM_LAYER) \
  -top_routing_layer $::env(DROUTE_TOP_LAYER) \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

# Antennas left by the detailed routes get diodes and a second route
if {[check_antennas -report_file $out/antenna_routed.rpt] > 0} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  join_regions
  detailed_placement
  detailed_route -output_drc $out/route_drc.rpt \
    -bottom_routing_layer $::env(DROUTE_BOTTOM_LAYER) \
    -top_routing_layer $::env(DROUTE_TOP_LAYER) \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}

# ----------------------------------------------------------------------------
# Route violations
# ----------------------------------------------------------------------------

source flow/check_route.tcl

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Fill cells only: the kit's decap cells break the Metal1 spacing rule
# beside routed wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set supply_check_options {}
source flow/supply_check.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The routed layout is timed on its own extraction by the first pass of
# the routed repair (flow/eco.tcl)
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
source flow/check_endpoints.tcl

set summary [open $out/droute.txt w]
puts $summary [format "antenna_violations  %d" $antenna_violations]
puts $summary [format "notch_markers       %d" $notch_markers]
close $summary
puts "detailed route: [read [open $out/droute.txt]]"

write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v
