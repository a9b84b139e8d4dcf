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

# The ingress's region holds its cells at the growth measured inside it, the
# tree's and repair's cells among them, and the spares of its pools with
# their ties, at the late-change provision's density (specification,
# section 13.12)
proc pool_spare_area {region} {
  set total 0.0
  set tied 0
  set table [open $::env(SPARE_POOLS)]
  while {[gets $table line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 2] ne $region} {
      continue
    }
    foreach item [lrange $fields 5 end] {
      lassign [split $item :] type count
      set master [[ord::get_db] findMaster sg13g2_$type]
      if {$master eq "NULL" || ![string is integer -strict $count]} {
        close $table
        error "regions: spare pool entry $item of region $region is not a cell count"
      }
      set total [expr {$total + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
      # A spare flop ties its data input alone
      if {[$master findMTerm CLK] ne "NULL"} {
        set inputs 1
      }
      incr tied [expr {$count * $inputs}]
    }
  }
  close $table
  set tie [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
  set ties [expr {($tied + $::env(SPARE_TIE_LOADS) - 1) / $::env(SPARE_TIE_LOADS)}]
  return [expr {$total + $ties * [um [$tie getWidth]] * [um [$tie getHeight]]}]
}

set ingress_cells 0.0
foreach key [keys_of u_ingress] {
  set ingress_cells [expr {$ingress_cells + $cell_area($key)}]
}
set ingress_spares [pool_spare_area ingress]
set ingress_need [expr {($ingress_cells * $::env(INGRESS_GROWTH) + $ingress_spares) / $::env(INGRESS_DENSITY)}]
puts [format "regions: ingress cells %.0f um2, grown %.0f um2, spares %.0f um2, needs %.0f um2" \
  $ingress_cells [expr {$ingress_cells * $::env(INGRESS_GROWTH)}] $ingress_spares $ingress_need]

# Top of the snapshot pins on the east edge
set snap_top $bottom
foreach term [$block getBTerms] {
  if {[string match snap_* [$term getName]]} {
    foreach pin [$term getBPins] {
      set snap_top [expr {max($snap_top, [um [[$pin getBBox] yMax]])}]
    }
  }
}

# strip:  the east strip's whole height, with a box of the band at its foot
#         for the rest of the area
# corner: the east strip from the south edge to the top of the snapshot
#         pins, with a box of the band's east end beside it for the rest;
#         the band gives at most INGRESS_BAND_MAX um of its width, and the
#         strip rises above the pins for the rest
# band:   a box of the band's east end alone, below the east column
set strip_width [expr {$right - $east_strip_left}]
set band_depth  [expr {$band_top - $bottom}]
set strip_top $top
if {$::env(INGRESS_ARRANGEMENT) eq "corner"} {
  set strip_top $snap_top
  set foot_area [expr {$ingress_need - $strip_width * ($snap_top - $bottom)}]
  if {$foot_area > $::env(INGRESS_BAND_MAX) * $band_depth} {
    set foot_area [expr {$::env(INGRESS_BAND_MAX) * $band_depth}]
    set strip_top [expr {min($top, $bottom + ($ingress_need - $foot_area) / $strip_width)}]
  }
}
switch -- $::env(INGRESS_ARRANGEMENT) {
  strip - corner {
    set strip_area [expr {$strip_width * ($strip_top - $bottom)}]
    set foot_width [expr {max(0.0, $ingress_need - $strip_area) / $band_depth}]
    set band_east [expr {$east_strip_left - $foot_width}]
    set ingress_boxes [list [list $east_strip_left $bottom $right $strip_top]]
    if {$foot_width > 0} {
      lappend ingress_boxes [list $band_east $bottom $east_strip_left $band_top]
    }
  }
  band {
    set band_east [expr {$right - $ingress_need / $band_depth}]
    set ingress_boxes [list [list $band_east $bottom $right $band_top]]
  }
  default {
    error "regions: INGRESS_ARRANGEMENT is strip, corner or band, not $::env(INGRESS_ARRANGEMENT)"
  }
}
puts [format "regions: ingress %s arrangement, %.0f um2 in %d boxes, band to x = %.1f um, strip to y = %.1f um" \
  $::env(INGRESS_ARRANGEMENT) [box_area $ingress_boxes] [llength $ingress_boxes] $band_east $strip_top]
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
  set width [expr {($band_east - $west_strip_right) * [region_area $keys $util] / $band_total}]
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
