# ============================================================================
# regions_rect.tcl - regions of the rectangle's strips and band
# ============================================================================

# ----------------------------------------------------------------------------
# Geometry of the bank columns
# ----------------------------------------------------------------------------

set die     [$block getDieArea]
set die_mid [um [expr {([$die xMin] + [$die xMax]) / 2}]]

set west_column_left  $right
set west_column_right $left
set east_column_left  $right
set east_column_right $left
set column_bottom     $top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  if {($x0 + $x1) / 2.0 < $die_mid} {
    set west_column_left  [expr {min($west_column_left, $x0)}]
    set west_column_right [expr {max($west_column_right, $x1)}]
  } else {
    set east_column_left  [expr {min($east_column_left, $x0)}]
    set east_column_right [expr {max($east_column_right, $x1)}]
  }
  set column_bottom [expr {min($column_bottom, [um [$box yMin]])}]
}

# Strips west of, between and east of the columns, and the band below both
set west_strip_right  [expr {$west_column_left - $halo}]
set middle_left       [expr {$west_column_right + $halo}]
set middle_right      [expr {$east_column_left - $halo}]
set middle_width      [expr {$middle_right - $middle_left}]
set east_strip_left   [expr {$east_column_right + $halo}]
set band_top          [expr {$column_bottom - $halo}]
set band_height       [expr {$band_top - $bottom}]

proc fill_note {name keys boxes density} {
  set needed [region_area $keys $density]
  set room [box_area $boxes]
  puts [format "regions: %-14s needs %8.0f um2 at the rule, has %8.0f um2 (%.0f%%)" \
    $name $needed $room [expr {100.0 * $needed / max($room, 1.0)}]]
}

# ----------------------------------------------------------------------------
# Ingress
# ----------------------------------------------------------------------------

# The east strip, beside the snapshot pins and the east mouths of the east
# column's channels
set ingress_boxes [list [list $east_strip_left $bottom $right $top]]
fill_note ingress [keys_of u_ingress] $ingress_boxes $::env(INGRESS_DENSITY)
make_region ingress [keys_of u_ingress] $ingress_boxes

# Placement density under the ingress stays low for the late change. The
# placer fills the room a partial blockage leaves to its own target density,
# so the blockage passes the ratio of the two.
set ingress_share [expr {round(100.0 * $::env(INGRESS_DENSITY) / $::env(PLACE_DENSITY))}]
set density_blockages {}
foreach box $ingress_boxes {
  lappend density_blockages [create_blockage -region $box -max_density $ingress_share]
}

# ----------------------------------------------------------------------------
# Select, array controller, lanes and zoom
# ----------------------------------------------------------------------------

# The strip between the columns holds lane 0, the select with the array
# controller, and lane 1, from north to south. The select then stands at
# the height of the channels, where the read buses of both columns meet.
# The band below the columns holds lane 2 under the west column, the zoom,
# and lane 3 under the east column, so that the zoom is below the select
# and within about 1 mm of every lane. Each box takes a share of its strip
# or band in proportion to its region area.
set array_keys [concat [keys_of u_select] [keys_of u_array_ctrl]]
set lane_keys [keys_of u_lane]
if {[llength $lane_keys] != 4} {
  error "regions: the rectangle's arrangement holds four lanes, the netlist has [llength $lane_keys]"
}
lassign $lane_keys lane0 lane1 lane2 lane3

set middle_groups [list [list $lane1] $array_keys [list $lane0]]
set middle_total 0.0
foreach keys $middle_groups {
  set middle_total [expr {$middle_total + [region_area $keys $util]}]
}
set middle_boxes {}
set y $band_top
foreach keys $middle_groups {
  set height [expr {($top - $band_top) * [region_area $keys $util] / $middle_total}]
  lappend middle_boxes [list $middle_left $y $middle_right [expr {$y + $height}]]
  set y [expr {$y + $height}]
}
lassign $middle_boxes lane1_box array_box lane0_box

set band_groups [list [list $lane2] [keys_of u_zoom] [list $lane3]]
set band_total 0.0
foreach keys $band_groups {
  set band_total [expr {$band_total + [region_area $keys $util]}]
}
set band_boxes {}
set x $west_strip_right
foreach keys $band_groups {
  set width [expr {($east_strip_left - $west_strip_right) * [region_area $keys $util] / $band_total}]
  lappend band_boxes [list $x $bottom [expr {$x + $width}] $band_top]
  set x [expr {$x + $width}]
}
lassign $band_boxes lane2_box zoom_box lane3_box

fill_note array $array_keys [list $array_box] $util
make_region array $array_keys [list $array_box]
foreach key $lane_keys box [list $lane0_box $lane1_box $lane2_box $lane3_box] {
  set name lane_[string map {: _} $key]
  fill_note $name [list $key] [list $box] $util
  make_region $name [list $key] [list $box] EXCLUSIVE
}
if {$::env(ZOOM_REGION)} {
  fill_note zoom [keys_of u_zoom] [list $zoom_box] $util
  make_region zoom [keys_of u_zoom] [list $zoom_box]
}

# ----------------------------------------------------------------------------
# Fitter, formatter and register file
# ----------------------------------------------------------------------------

# The formatter at the south end of the west edge under the target pins,
# the register file along the south edge under its port, the fitter north
# of both
set format_width [expr {[region_area [keys_of u_format] $util] / $band_height}]
set format_box [list $left $bottom [expr {$left + $format_width}] $band_top]
make_region format [keys_of u_format] [list $format_box]
set regs_left [expr {$left + $format_width}]
set regs_height [expr {[region_area [keys_of u_regs] $util] / ($west_strip_right - $regs_left)}]
make_region regs [keys_of u_regs] \
  [list [list $regs_left $bottom $west_strip_right [expr {$bottom + $regs_height}]]]
outer_region fit [keys_of u_fit] [list [list $left $band_top $west_strip_right $top]]
