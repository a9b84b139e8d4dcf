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
read_frozen $::env(FROZEN_OUTLINE)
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
check_window $projected "frozen core"

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $::env(PLACE_SITE)

make_layer_tracks

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------

# Banks 0 to 3 stand in the northwest arm and 4 to 7 in the southeast arm,
# each pair facing across a channel, as frozen
set places [frozen_places]
check_channels $places " as frozen"
place_banks $places

# No bank reaches into the notch
proc notch_rule {index x0 y0 x1 y1} {
  if {$x1 > $::inner_x + 0.001 && $y1 > $::inner_y + 0.001} {
    error "bank $index reaches into the notch"
  }
}
check_banks $core_right $core_top notch_rule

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
place_frozen_pins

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
