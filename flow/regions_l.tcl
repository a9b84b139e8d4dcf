# ============================================================================
# regions_l.tcl - regions of the L's arms and quadrants
# ============================================================================

# ----------------------------------------------------------------------------
# Geometry of the L and the bank columns
# ----------------------------------------------------------------------------

set die     [$block getDieArea]
set side    [um [$die dx]]
set half    [expr {$side / 2.0}]
set quarter [expr {$half / 2.0}]

set west_column_right 0.0
set west_column_top   0.0
set east_column_left  $side
set east_column_bottom $side
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[um [$box xMin]] < $half} {
    set west_column_right [expr {max($west_column_right, [um [$box xMax]])}]
    set west_column_top   [expr {max($west_column_top, [um [$box yMax]])}]
  } else {
    set east_column_left   [expr {min($east_column_left, [um [$box xMin]])}]
    set east_column_bottom [expr {min($east_column_bottom, [um [$box yMin]])}]
  }
}

# Logic strips beside the columns
set west_strip_left  [expr {$west_column_right + $halo}]
set west_strip_width [expr {$half - $west_strip_left}]
set east_strip_right [expr {$east_column_left - $halo}]
set east_strip_width [expr {$east_strip_right - $half}]

# Ingress wraps the notch's inner corner beside the snapshot pins
set ingress_area [region_area [keys_of u_ingress] $::env(INGRESS_DENSITY)]
set reach [expr {sqrt($ingress_area / 3.0)}]
set ingress_boxes [list \
  [list [expr {$half - $reach}] [expr {$half - $reach}] $half [expr {$half + $reach}]] \
  [list $half [expr {$half - $reach}] [expr {$half + $reach}] $half]]
make_region ingress [keys_of u_ingress] $ingress_boxes

# Placement density under the ingress stays low for the late change. The
# placer fills the room a partial blockage leaves to its own target density,
# so the blockage passes the ratio of the two.
set ingress_share [expr {round(100.0 * $::env(INGRESS_DENSITY) / $::env(PLACE_DENSITY))}]
set density_blockages {}
foreach box [expr {$reach > 0 ? $ingress_boxes : {}}] {
  lassign $box x0 y0 x1 y1
  lappend density_blockages [create_blockage -region [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] \
    [expr {min($x1, $right)}] [expr {min($y1, $top)}]] \
    -max_density $ingress_share]
}

# Select and array controller just southwest of the ingress
set array_keys [concat [keys_of u_select] [keys_of u_array_ctrl]]
set array_side [expr {sqrt([region_area $array_keys $util])}]
set array_high [expr {$half - $reach}]
set array_low  [expr {$array_high - $array_side}]
make_region array $array_keys [list [list $array_low $array_low $array_high $array_high]]

# Lanes: two in the southwest quadrant beside the select, one at the inner
# end of each strip (two each at six lanes)
set lane_keys [keys_of u_lane]
set lane_count [llength $lane_keys]
set per_strip [expr {$lane_count >= 6 ? 2 : 1}]
set in_quadrant [expr {$lane_count - 2 * $per_strip}]
set quadrant_boxes [list \
  [list $left $quarter $quarter $half] \
  [list $quarter $bottom $half $quarter]]

set west_y [expr {$half + $reach}]
set east_y [expr {$half - $reach}]
set lane 0
foreach key $lane_keys {
  set area [region_area [list $key] $util]
  if {$lane < $in_quadrant} {
    set box [lindex $quadrant_boxes $lane]
  } elseif {$lane < $in_quadrant + $per_strip} {
    set height [expr {$area / $west_strip_width}]
    set box [list $west_strip_left $west_y $half [expr {$west_y + $height}]]
    set west_y [expr {$west_y + $height}]
  } else {
    set height [expr {$area / $east_strip_width}]
    set box [list $half [expr {$east_y - $height}] $east_strip_right $east_y]
    set east_y [expr {$east_y - $height}]
  }
  make_region lane_[string map {: _} $key] [list $key] [list $box] EXCLUSIVE
  incr lane
}

# Zoom and fitter take the outer end of a strip and the corner beyond its
# column
# The zoom takes the east strip's outer end and the corner below the east
# column, where it placed itself in every run that met timing, beside the
# fitter, two lanes and the array controller. Left free, it once went to
# the far end of the west strip, 1.5 mm from lanes 1 and 3 (runs, r25).
if {$::env(ZOOM_REGION)} {
  outer_region zoom [keys_of u_zoom] [list \
    [list $half $bottom $east_strip_right $east_y] \
    [list $east_strip_right $bottom $right [expr {$east_column_bottom - $halo}]]]
}
outer_region fit [keys_of u_fit] [list \
  [list $west_strip_left $west_y $half $top] \
  [list $left [expr {$west_column_top + $halo}] $west_strip_left $top]]

# Formatter along the west edge under the target pins, register file along
# the south edge under its port
set format_width [expr {[region_area [keys_of u_format] $util] / ($quarter - $bottom)}]
make_region format [keys_of u_format] \
  [list [list $left $bottom [expr {$left + $format_width}] $quarter]]
set regs_left [expr {$left + $format_width}]
set regs_height [expr {[region_area [keys_of u_regs] $util] / ($quarter - $regs_left)}]
make_region regs [keys_of u_regs] \
  [list [list $regs_left $bottom $quarter [expr {$bottom + $regs_height}]]]
