# ============================================================================
# floorplan_rect.tcl - rectangle, strips by region area, columns, pins
# ============================================================================

proc row_snap {y mode} {
  return [snap $y $::row_height $mode]
}

# ----------------------------------------------------------------------------
# Height and width
# ----------------------------------------------------------------------------

# The slot's height, snapped down to whole rows inside the core margins
set core_rows [expr {int(floor(($::env(OUTLINE_HEIGHT_MAX) - 2 * $margin_y) / $row_height + 1e-9))}]
set height [expr {2 * $margin_y + $core_rows * $row_height}]
set track_rows [expr {$height / $::env(TRACK_PITCH_Y)}]
if {abs($track_rows - round($track_rows)) > 1e-6} {
  error [format "floorplan: the height %.2f um is not on the %.2f um track grid" $height $::env(TRACK_PITCH_Y)]
}

# Once frozen, the die, banks and pins come from the frozen outline; until
# then the width is the flow's setting and the rest is derived here
if {[file exists $::env(FROZEN_OUTLINE)]} {
  read_frozen $::env(FROZEN_OUTLINE)
  if {[llength $die_x] ni {2 4}} {
    error "floorplan: the die of $::env(FROZEN_OUTLINE) is not a rectangle"
  }
  set width [expr {[tcl::mathfunc::max {*}$die_x] / double($frozen_units)}]
  set frozen_height [expr {[tcl::mathfunc::max {*}$die_y] / double($frozen_units)}]
  if {abs($frozen_height - $height) > 0.001} {
    error [format "floorplan: frozen height %.2f um, the slot gives %.2f um" $frozen_height $height]
  }
  set outline_source "frozen"
} else {
  set width $::env(OUTLINE_WIDTH)
  set outline_source "trial"
}
if {abs($width / $site_width - round($width / $site_width)) > 1e-6} {
  error [format "floorplan: the width %.2f um is not a whole number of sites" $width]
}

set core_right [snap [expr {$width - $margin_x}] $site_width down]
set core_top   [snap [expr {$height - $margin_y}] $row_height down]
set core_width  [expr {$core_right - $margin_x}]
set core_height [expr {$core_top - $margin_y}]
set core_area  [expr {$core_width * $core_height}]

# ----------------------------------------------------------------------------
# Column stack
# ----------------------------------------------------------------------------

# Two columns of four banks against the north edge, each pair facing pin
# edge to pin edge across a channel (R0 above MX)
set gap [expr {2 * $halo}]
set y0 [row_snap [expr {$core_top - $sram_height}] down]
set y1 [row_snap [expr {$y0 - $channel - $sram_height}] down]
set y2 [row_snap [expr {$y1 - $gap - $sram_height}] down]
set y3 [row_snap [expr {$y2 - $channel - $sram_height}] down]
set band_height [expr {$y3 - $halo - $margin_y}]

# ----------------------------------------------------------------------------
# Strips beside the columns
# ----------------------------------------------------------------------------

# Region areas by unit, as the placement regions size them: cell area with
# scan flops, grown, at the target density (the ingress at its own)
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  regsub {\[\d+\]$} $unit {} unit
  if {![string match u_* $unit] || $unit eq "u_bank"} {
    continue
  }
  if {[info exists scan_twin([$master getName])]} {
    set master $scan_twin([$master getName])
  }
  set density [expr {$unit eq "u_ingress" ? $::env(INGRESS_DENSITY) : $::env(TARGET_UTIL)}]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] \
    + [um [$master getWidth]] * [um [$master getHeight]] * $::env(AREA_GROWTH) / $density}]
}
set west_area 0.0
set east_area 0.0
set middle_area 0.0
dict for {unit area} $unit_area {
  if {$unit in $::env(STRIP_WEST_UNITS)} {
    set west_area [expr {$west_area + $area}]
  } elseif {$unit in $::env(STRIP_EAST_UNITS)} {
    set east_area [expr {$east_area + $area}]
  } else {
    set middle_area [expr {$middle_area + $area}]
  }
}

# The east strip holds its units at their full area. The west strip and the
# strip between the columns, with the band below both columns, share the
# rest in proportion to their units' areas.
set column_width [expr {$sram_width + 2 * $halo}]
set east_strip [snap [expr {$east_area / $core_height}] $site_width up]
set shared_width [expr {$core_width - 2 * $column_width - $east_strip}]
set shared_area [expr {$shared_width * $core_height + 2 * $column_width * $band_height}]
set west_strip [snap [expr {$shared_area * $west_area / ($west_area + $middle_area) / $core_height}] \
  $site_width near]
set middle_strip [expr {$shared_width - $west_strip}]
puts [format "floorplan: east strip %.2f um for %.0f um2 (%s)" $east_strip $east_area $::env(STRIP_EAST_UNITS)]
puts [format "floorplan: west strip %.2f um for %.0f um2 (%s), %.0f%% of it" $west_strip $west_area \
  $::env(STRIP_WEST_UNITS) [expr {100.0 * $west_strip * $core_height / $west_area}]]
puts [format "floorplan: %.2f um between the columns and the band for %.0f um2, %.0f%% of it" \
  $middle_strip $middle_area \
  [expr {100.0 * ($middle_strip * $core_height + 2 * $column_width * $band_height) / $middle_area}]]
if {$middle_strip < $column_width / 2.0} {
  error [format "floorplan: %.2f um left between the columns" $middle_strip]
}

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------

# Banks 0 to 3 stand west and 4 to 7 east. Neither column touches a side
# edge, so every channel opens at both ends.
set west_x [snap [expr {$margin_x + $west_strip + $halo}] $site_width up]
set east_x [snap [expr {$core_right - $east_strip - $halo - $sram_width}] $site_width down]
set derived_places [list \
  [list $west_x $y0 R0] [list $west_x $y1 MX] [list $west_x $y2 R0] [list $west_x $y3 MX] \
  [list $east_x $y0 R0] [list $east_x $y1 MX] [list $east_x $y2 R0] [list $east_x $y3 MX]]

if {$outline_source eq "frozen"} {
  set places [frozen_places]
} else {
  set places $derived_places
}

check_channels $places ""

# Free area: the core less the banks with their halos inside it
set blocked 0.0
foreach place $places {
  lassign $place x y
  set x0 [expr {max($x - $halo, $margin_x)}]
  set y0_box [expr {max($y - $halo, $margin_y)}]
  set x1 [expr {min($x + $sram_width + $halo, $core_right)}]
  set y1_box [expr {min($y + $sram_height + $halo, $core_top)}]
  set blocked [expr {$blocked + ($x1 - $x0) * ($y1_box - $y0_box)}]
}
set free_area [expr {$core_area - $blocked}]

# The width that the area alone would give, for the record
set cell_target [expr {($cell_area + $scan_area) * $::env(AREA_GROWTH) / $::env(TARGET_UTIL)}]
set derived_width [snap [expr {($cell_target + $blocked) / $core_height + 2 * $margin_x}] $site_width up]

set column_top [expr {[lindex $places 0 1] + $sram_height}]
set column_bottom [lindex $places 3 1]
puts [format "floorplan: W = %.2f um (%s), H = %.2f um, core %.0f um2, banks with halos %.0f um2" \
  $width $outline_source $height $core_area $blocked]
puts [format "floorplan: strips west %.2f, between %.2f, east %.2f um; column centres at %.3f W and %.3f W" \
  [expr {$west_x - $halo - $margin_x}] [expr {$east_x - $west_x - $sram_width - 2 * $halo}] \
  [expr {$core_right - $east_x - $sram_width - $halo}] \
  [expr {($west_x + $sram_width / 2.0) / $width}] [expr {($east_x + $sram_width / 2.0) / $width}]]
puts [format "floorplan: columns %.2f um tall, band below them %.2f um (%d rows)" \
  [expr {$column_top - $column_bottom}] [expr {$column_bottom - $margin_y}] \
  [expr {round(($column_bottom - $margin_y) / $row_height)}]]

set projected [expr {($cell_area + $scan_area) * $::env(AREA_GROWTH) / $free_area}]
puts [format "floorplan: the area alone would give W = %.2f um; projected utilization %.2f%%" \
  $derived_width [expr {100.0 * $projected}]]
check_window $projected core

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_polygon [list 0 0  $width 0  $width $height  0 $height]
set core_polygon [list $margin_x $margin_y  $core_right $margin_y  $core_right $core_top  $margin_x $core_top]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $::env(PLACE_SITE)

make_layer_tracks

place_banks $places

# Neither column touches a side edge, which would close its channels there
proc side_rule {index x0 y0 x1 y1} {
  if {$x0 - $::halo < $::margin_x + 0.001 || $x1 + $::halo > $::core_right - 0.001} {
    error "bank $index stands against a side edge, which closes its channel"
  }
}
check_banks $core_right $core_top side_rule

# Rows around the banks; the kit has no well-tap cell, so no taps are placed
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_depth 1.0
set pin_width 0.3

proc port_bits {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Pins on a horizontal edge use the vertical layer, pins on a vertical edge
# the horizontal one, each reaching inward from the edge
proc pins_along_x {names x_start y_edge inward step} {
  set x $x_start
  foreach name $names {
    set x_pin [snap $x $::env(TRACK_PITCH_X) near]
    set y_pin [expr {$y_edge + $inward * $::pin_depth / 2.0}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER_VER) -location [list $x_pin $y_pin] \
      -pin_size [list $::pin_width $::pin_depth]
    set x [expr {$x + $step}]
  }
}

proc pins_along_y {names x_edge y_start inward step} {
  set y $y_start
  foreach name $names {
    set y_pin [snap $y $::env(TRACK_PITCH_Y) near]
    set x_pin [expr {$x_edge + $inward * $::pin_depth / 2.0}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER_HOR) -location [list $x_pin $y_pin] \
      -pin_size [list $::pin_depth $::pin_width]
    set y [expr {$y + $step}]
  }
}

set band_top [expr {$column_bottom - $halo}]
set step $::env(PIN_STEP)

if {$outline_source eq "frozen"} {
  place_frozen_pins
} else {
  # Snapshot stream on the east edge beside the ingress, centred on the
  # core's height so that its way to every channel mouth of the east
  # column is short
  set snap_names [concat [port_bits snap_tvalid] [port_bits snap_tlast] [port_bits snap_tready] \
    [port_bits snap_tdata*]]
  set snap_span [expr {([llength $snap_names] - 1) * $::env(SNAP_PIN_STEP)}]
  pins_along_y $snap_names $width [expr {$height / 2.0 - $snap_span / 2.0}] -1 $::env(SNAP_PIN_STEP)

  # Target stream on the west edge beside the formatter, which takes the
  # west strip's south end
  set tgt_names [concat [port_bits tgt_tvalid] [port_bits tgt_tlast] [port_bits tgt_tready] \
    [port_bits tgt_tdata*]]
  set tgt_span [expr {([llength $tgt_names] - 1) * $step}]
  set tgt_start [expr {max(2 * $step, ($margin_y + $band_top) / 2.0 - $tgt_span / 2.0)}]
  pins_along_y $tgt_names 0 $tgt_start 1 $step

  # South edge: the register port under the register file in the west
  # strip; clk_core under the middle of the strip between the columns,
  # where the SRAM branch has the same length to both columns; test and
  # core reset beside it
  set reg_names [concat [port_bits clk_reg] [port_bits rst_reg_n] [port_bits reg_req] \
    [port_bits reg_we] [port_bits reg_addr*] [port_bits reg_wdata*] [port_bits reg_ack] \
    [port_bits reg_rdata*] [port_bits reg_irq]]
  set reg_span [expr {([llength $reg_names] - 1) * $step}]
  set reg_start [expr {max(2 * $step, $margin_x + ($west_x - $halo - $margin_x) / 2.0 - $reg_span / 2.0)}]
  pins_along_x $reg_names $reg_start 0 1 $step
  set clock_x [snap [expr {($west_x + $sram_width + $east_x) / 2.0}] $::env(TRACK_PITCH_X) near]
  pins_along_x [port_bits clk_core] $clock_x 0 1 $step
  set test_names [concat [port_bits rst_core_n] [port_bits test_mode] [port_bits scan_en] \
    [port_bits scan_in*] [port_bits scan_out*]]
  pins_along_x $test_names [expr {$clock_x + 2 * $step}] 0 1 $step
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set out $::env(STAGE_OUT)
set summary [open $out/floorplan.txt w]
puts $summary [format "width_um       %.2f" $width]
puts $summary [format "height_um      %.2f" $height]
puts $summary [format "outline        %s" $outline_source]
puts $summary [format "core_polygon   %s" $core_polygon]
puts $summary [format "core_area_um2  %.0f" $core_area]
puts $summary [format "free_area_um2  %.0f" $free_area]
puts $summary [format "cell_area_um2  %.0f" $cell_area]
puts $summary [format "scan_area_um2  %.0f" $scan_area]
puts $summary [format "growth         %.3f" $::env(AREA_GROWTH)]
puts $summary [format "projected_pct  %.2f" [expr {100.0 * $projected}]]
puts $summary [format "derived_w_um   %.2f" $derived_width]
puts $summary [format "channel_um     %.2f" $channel]
puts $summary [format "channel_nets   %d" $demand]
close $summary
