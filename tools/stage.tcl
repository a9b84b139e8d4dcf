# ============================================================================
# stage.tcl - run a layout stage under the router's end checks
# ============================================================================

# The checks by which each stage's run ends, by stage script. Timing is
# judged in the stages' own reports.
set stage_checks [dict create \
  floorplan.tcl  {clocked} \
  scan_swap.tcl  {} \
  pdn.tcl        {power_grid} \
  place.tcl      {clocked timed placement power_grid} \
  cts.tcl        {clocked placement power_grid} \
  groute.tcl     {clocked placement power_grid} \
  droute.tcl     {clocked placement power_grid routed route_violations antennas} \
  final.tcl      {} \
  views.tcl      {} \
  equiv_copy.tcl {}]

# From the clock tree on, two corners are loaded, and the unread register
# data inputs (reg_wdata[31:16]) then count as ends that are not timed. The
# check 'timed' is left to flow/check_endpoints.tcl, which sets those inputs
# aside by their connections and stops the stage on any other.
#
# Messages that do not stop a stage, each with its reason:
# STA-1556  stages that load the slow and fast corners name the corner in
#           each report that depends on it; the end checks name none.
# STA-9764  the message that lists the unread inputs above.
set stage_allow [dict create \
  cts.tcl    {STA-1556 STA-9764} \
  groute.tcl {STA-1556 STA-9764} \
  droute.tcl {STA-1556 STA-9764} \
  final.tcl  {STA-1556 STA-9764}]

set stage_name [file tail $::env(STAGE_SCRIPT)]
if {![dict exists $stage_checks $stage_name]} {
  error "stage: no end checks are listed for $stage_name"
}
set stage_allowed {}
if {[dict exists $stage_allow $stage_name]} {
  set stage_allowed [dict get $stage_allow $stage_name]
}
if {[llength $stage_allowed] > 0} {
  check_run -allow $stage_allowed [dict get $stage_checks $stage_name]
} else {
  check_run [dict get $stage_checks $stage_name]
}
source $::env(STAGE_SCRIPT)
