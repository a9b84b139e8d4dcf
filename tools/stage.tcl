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
  droute.tcl     {clocked placement power_grid routed antennas} \
  eco.tcl        {clocked placement power_grid routed antennas} \
  clip_eco.tcl   {clocked placement power_grid routed antennas} \
  routed_report.tcl  {clocked placement power_grid routed antennas} \
  endpoint_slack.tcl {} \
  views.tcl      {} \
  abstract.tcl   {} \
  mode_sdc.tcl   {} \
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
# DRT-9890  the router names the technology's rules that none of its steps
#           keeps: via enclosure preferences, metal density (the GDS fill's
#           concern) and current density (not judged).
# DRT-9950, DRT-9910
#           the router counts the die's notch as an obstruction, so each pin
#           on a notch edge leaves a marker. flow/droute.tcl then checks
#           every marker itself (flow/check_route.tcl) and stops on any
#           other, in place of the check 'route_violations'.
# STA-3192  the clip-marking patch joins new pins to nets whose extracted
#           parasitics lack them; those nets are routed and extracted anew.
# LPN-0006  the timing model leaves out exceptions that end inside the block
#           (the crossing bounds into the synchronizers); none reaches a
#           port, so the model's port arcs are unchanged by them.
set stage_allow [dict create \
  views.tcl    {LPN-0006} \
  cts.tcl      {STA-1556 STA-9764} \
  groute.tcl   {STA-1556 STA-9764} \
  droute.tcl   {STA-1556 STA-9764 DRT-9890 DRT-9950 DRT-9910} \
  eco.tcl      {STA-1556 STA-9764 DRT-9890 DRT-9950 DRT-9910} \
  clip_eco.tcl {STA-1556 STA-9764 STA-3192 DRT-9890 DRT-9950 DRT-9910} \
  routed_report.tcl  {STA-1556 STA-9764} \
  endpoint_slack.tcl {STA-1556 STA-9764}]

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
