# ============================================================================
# floorplan_l.tcl - L outline, bank columns and pins as frozen
# ============================================================================

# ----------------------------------------------------------------------------
# Outline size
# ----------------------------------------------------------------------------

# Each column stands against an outer core edge, so a bank keeps its halo on
# three sides only.
set blocked [expr {8 * ($sram_width + $halo) * ($sram_height + 2 * $halo)}]
set cell_target [expr {($cell_area + $scan_area) * $::env(AREA_GROWTH) / $::env(TARGET_UTIL)}]
set core_needed [expr {$cell_target + $blocked}]

# The core is the L inset by the margin: (S - 2m)^2 - S^2/4 = core_needed
set margin [expr {max($margin_x, $margin_y)}]
set side [expr {(4 * $margin + sqrt(16 * $margin * $margin - 3 * (4 * $margin * $margin - $core_needed))) / 1.5}]

# Each arm must also hold its column of four banks
set column [expr {4 * $sram_height + 2 * $channel + 3 * $halo + 4 * $row_height + $margin}]
if {2 * $column > $side} {
  puts [format "floorplan: the bank column (%.1f um) sets the side, not the cell area" $column]
  set side [expr {2 * $column}]
}

# Half the side stays a whole number of both track pitches and sites
set side_step [expr {2 * 8 * $::env(TRACK_PITCH_Y)}]
set derived_side [snap $side $side_step up]

puts [format "floorplan: cells %.0f um2, scan swap +%.0f um2, growth %.2f, target %.2f" \
  $cell_area $scan_area $::env(AREA_GROWTH) $::env(TARGET_UTIL)]

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

# The die, rows, banks and pins were frozen with the RTL and hold for every
# speed grade. The side derived above from the cell area would move them,
# so it only checks the area: the logic, grown as the flow projects, must
# fill the frozen core's free area within the utilization window, compared
# in tenths of a point as printed. The spare cells come with placement, and
# the floorplan check judges them there.
set frozen [open $::env(FROZEN_OUTLINE)]
set frozen_banks {}
set frozen_pins {}
while {[gets $frozen line] >= 0} {
  switch -- [lindex $line 0] {
    units {
      set frozen_units [lindex $line 1]
    }
    die {
      set die_x {}
      foreach point [lrange $line 1 end] {
        lappend die_x [lindex [split $point ,] 0]
      }
    }
    bank {
      lappend frozen_banks [lrange $line 1 end]
    }
    pin {
      lappend frozen_pins [lrange $line 1 end]
    }
  }
}
close $frozen
if {![info exists frozen_units] || ![info exists die_x] || [llength $frozen_banks] != 8} {
  error "floorplan: $::env(FROZEN_OUTLINE) lacks the units, the die or the eight banks"
}
set side [expr {[tcl::mathfunc::max {*}$die_x] / double($frozen_units)}]
set half [expr {$side / 2.0}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Core corners lie on the site grid in x and the row grid in y
set core_right  [snap [expr {$side - $margin_x}] $site_width down]
set core_top    [snap [expr {$side - $margin_y}] $row_height down]
set inner_x     [snap [expr {$half - $margin_x}] $site_width down]
set inner_y     [snap [expr {$half - $margin_y}] $row_height down]
set die_polygon [list 0 0  $side 0  $side $half  $half $half  $half $side  0 $side]
set core_polygon [list $margin_x $margin_y  $core_right $margin_y  $core_right $inner_y \
  $inner_x $inner_y  $inner_x $core_top  $margin_x $core_top]
set core_area [expr {($core_right - $margin_x) * ($core_top - $margin_y) \
  - ($core_right - $inner_x) * ($core_top - $inner_y)}]
puts [format "floorplan: S = %.2f um (frozen), core %.0f um2, banks with halos %.0f um2" \
  $side $core_area $blocked]

set projected [expr {($cell_area + $scan_area) * $::env(AREA_GROWTH) / ($core_area - $blocked)}]
puts [format "floorplan: the area alone would give S = %.2f um; projected utilization %.2f%%" \
  $derived_side [expr {100.0 * $projected}]]
set projected_tenths [expr {round(1000.0 * $projected)}]
set window_tenths [list [expr {round(1000.0 * ($::env(TARGET_UTIL) - $::env(UTIL_TOLERANCE)))}] \
  [expr {round(1000.0 * ($::env(TARGET_UTIL) + $::env(UTIL_TOLERANCE)))}]]
if {$projected_tenths < [lindex $window_tenths 0] || $projected_tenths > [lindex $window_tenths 1]} {
  error [format "floorplan: projected utilization %.2f%% lies outside %.1f%% +- %.1f%% of the frozen core" \
    [expr {100.0 * $projected}] [expr {100.0 * $::env(TARGET_UTIL)}] [expr {100.0 * $::env(UTIL_TOLERANCE)}]]
}

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $::env(PLACE_SITE)

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) \
    -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------

set gap [expr {2 * $halo}]

# Banks 0 to 3 stand in the northwest arm and 4 to 7 in the southeast arm,
# each pair facing across a channel, as frozen
set places {}
foreach bank $banks {
  lassign $bank index inst
  set name [string map {\\ {}} [$inst getName]]
  set place {}
  foreach entry $frozen_banks {
    if {[lindex $entry 0] eq $name} {
      lassign $entry name x y orient
      set place [list [expr {$x / double($frozen_units)}] [expr {$y / double($frozen_units)}] \
        [dict get {N R0 FS MX} $orient]]
    }
  }
  if {$place eq ""} {
    error "floorplan: bank $name is not in $::env(FROZEN_OUTLINE)"
  }
  lappend places $place
}

# The channels between facing banks must still hold the nets that leave
# each pair and the pair's own cells
for {set pair 0} {$pair < 4} {incr pair} {
  set upper [lindex $places [expr {2 * $pair}] 1]
  set lower [lindex $places [expr {2 * $pair + 1}] 1]
  set frozen_channel [expr {$upper - $lower - $sram_height}]
  puts [format "floorplan: pair %d channel %.2f um as frozen, %.2f um needed" $pair $frozen_channel $channel]
  if {$frozen_channel < $channel - 0.001} {
    error [format "floorplan: the frozen channel of pair %d is narrower than the %.2f um needed" $pair $channel]
  }
}

foreach bank $banks place $places {
  lassign $bank index inst
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %d at (%.2f, %.2f) %s" $index $x $y $orient]
}

# Macro legality: inside the core, out of the notch, halos apart
set boxes {}
foreach bank $banks {
  lassign $bank index inst
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set tolerance 0.001
  if {$x0 < $margin_x - $tolerance || $y0 < $margin_y - $tolerance
      || $x1 > $core_right + $tolerance || $y1 > $core_top + $tolerance} {
    error "bank $index lies outside the core"
  }
  if {$x1 > $inner_x + $tolerance && $y1 > $inner_y + $tolerance} {
    error "bank $index reaches into the notch"
  }
  foreach other $boxes {
    lassign $other other_index ox0 oy0 ox1 oy1
    if {$x0 < $ox1 + $gap && $ox0 < $x1 + $gap && $y0 < $oy1 + $gap && $oy0 < $y1 + $gap} {
      error "banks $index and $other_index are closer than their halos"
    }
  }
  lappend boxes [list $index $x0 $y0 $x1 $y1]
}

# Rows around the banks; the kit has no well-tap cell, so no taps are placed
cut_rows -halo_width_x $halo -halo_width_y $halo

set notch_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] > $inner_x + 0.001 && [um [$box yMax]] > $inner_y + 0.001} {
    incr notch_rows
  }
}
if {$notch_rows > 0} {
  error "$notch_rows rows reach into the notch"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each pin's layer, size and centre, as frozen
foreach entry $frozen_pins {
  lassign $entry name layer x0 y0 x1 y1 x y
  set width  [expr {($x1 - $x0) / double($frozen_units)}]
  set height [expr {($y1 - $y0) / double($frozen_units)}]
  place_pin -pin_name $name -layer $layer -pin_size [list $width $height] \
    -location [list [expr {$x / double($frozen_units)}] [expr {$y / double($frozen_units)}]]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set out $::env(STAGE_OUT)
set summary [open $out/floorplan.txt w]
puts $summary [format "side_um        %.2f" $side]
puts $summary [format "half_um        %.2f" $half]
puts $summary [format "core_polygon   %s" $core_polygon]
puts $summary [format "core_area_um2  %.0f" $core_area]
puts $summary [format "cell_area_um2  %.0f" $cell_area]
puts $summary [format "scan_area_um2  %.0f" $scan_area]
puts $summary [format "growth         %.2f" $::env(AREA_GROWTH)]
puts $summary [format "channel_um     %.2f" $channel]
puts $summary [format "channel_nets   %d" $demand]
close $summary
