# ============================================================================
# floorplan.tcl - outline, bank columns, pins and tracks by shape
# ============================================================================

source flow/load.tcl

read_verilog $::env(STAGE_IN)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

# Every endpoint of the synthesized netlist must be timed
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks

set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value step mode} {
  set count [expr {$value / $step}]
  if {$mode eq "up"} {
    set count [expr {ceil($count - 1e-9)}]
  } elseif {$mode eq "down"} {
    set count [expr {floor($count + 1e-9)}]
  } else {
    set count [expr {round($count)}]
  }
  return [expr {round($count) * $step}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set margin_x   $::env(CORE_MARGIN_X)
set margin_y   $::env(CORE_MARGIN_Y)
set halo       $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Banks by query
# ----------------------------------------------------------------------------

# Each bank is the SRAM instance under the unit path that holds "bank", and
# its wrapper's cells share that path.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set prefix {}
  set index {}
  foreach part [split $name .] {
    lappend prefix $part
    if {[string match *bank* $part]} {
      regexp {(\d+)} $part match index
      break
    }
  }
  if {$index eq ""} {
    error "no bank index in the instance name $name"
  }
  lappend banks [list $index $inst "[join $prefix .]."]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  error "expected 8 banks of $::env(SRAM_MASTER), found [llength $banks]"
}
set sram        [$db findMaster $::env(SRAM_MASTER)]
set sram_width  [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

# ----------------------------------------------------------------------------
# Channel width
# ----------------------------------------------------------------------------

foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  set scan_twin($plain) [$db findMaster $scan]
}

# Nets that leave each facing pair, counted on the netlist
foreach bank $banks {
  lassign $bank index inst prefix
  set pair_of($prefix) [expr {$index / 2}]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set leaving($pair) 0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set inside {}
  set outside [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    set owner {}
    foreach prefix [array names pair_of] {
      if {[string first $prefix $name] == 0} {
        set owner $pair_of($prefix)
        break
      }
    }
    if {$owner eq ""} {
      set outside 1
    } elseif {$owner ni $inside} {
      lappend inside $owner
    }
  }
  if {[llength $inside] > 1} {
    set outside 1
  }
  if {$outside} {
    foreach pair $inside {
      incr leaving($pair)
    }
  }
}
set demand 0
for {set pair 0} {$pair < 4} {incr pair} {
  set demand [expr {max($demand, $leaving($pair))}]
}

# The nets leave along the channel on Metal3 and Metal5
set tracks_per_um [expr {1.0 / [um [[$tech findLayer Metal3] getPitch]] \
  + 1.0 / [um [[$tech findLayer Metal5] getPitch]]}]
set track_width [expr {$demand / ($tracks_per_um * $::env(CHANNEL_TRACK_USE))}]

# A channel that opens at both ends also carries nets that only pass
# through it, between the strips on either side of its column
if {$::env(CHANNEL_PASS_NETS) > 0} {
  set track_width [expr {($demand + $::env(CHANNEL_PASS_NETS)) / ($tracks_per_um * $::env(CHANNEL_TRACK_USE))}]
  puts [format "floorplan: %d nets pass through each channel, %.1f um of tracks with those leaving" \
    $::env(CHANNEL_PASS_NETS) $track_width]
}

# The pair's own cells, as scan flops, must also fit the rows between halos
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_area($pair) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix [array names pair_of] {
    if {[string first $prefix $name] == 0} {
      if {[info exists scan_twin([$master getName])]} {
        set master $scan_twin([$master getName])
      }
      set pair $pair_of($prefix)
      set pair_area($pair) [expr {$pair_area($pair) + [um [$master getWidth]] * [um [$master getHeight]]}]
      break
    }
  }
}
set largest_pair 0.0
for {set pair 0} {$pair < 4} {incr pair} {
  set largest_pair [expr {max($largest_pair, $pair_area($pair))}]
}
set area_width [expr {$largest_pair / $::env(CHANNEL_DENSITY) / $sram_width + 2 * $halo}]

set channel [snap [expr {max($track_width, $area_width)}] $row_height up]
puts [format "floorplan: channel demand %d nets (pairs %d %d %d %d), %.1f um of tracks" $demand \
  $leaving(0) $leaving(1) $leaving(2) $leaving(3) $track_width]
puts [format "floorplan: channel cells %.0f um2 at most, %.1f um of rows; width %.2f um" \
  $largest_pair $area_width $channel]

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[info exists scan_twin([$master getName])]} {
    set twin $scan_twin([$master getName])
    set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}

# ----------------------------------------------------------------------------
# Steps that every shape takes
# ----------------------------------------------------------------------------

# Units, die corners, banks and pins of a frozen outline file
proc read_frozen {path} {
  global frozen_units die_x die_y frozen_banks frozen_pins
  set die_x {}
  set die_y {}
  set frozen_banks {}
  set frozen_pins {}
  set frozen [open $path]
  while {[gets $frozen line] >= 0} {
    switch -- [lindex $line 0] {
      units {
        set frozen_units [lindex $line 1]
      }
      die {
        foreach point [lrange $line 1 end] {
          lappend die_x [lindex [split $point ,] 0]
          lappend die_y [lindex [split $point ,] 1]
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
  if {![info exists frozen_units] || [llength $die_x] == 0 || [llength $frozen_banks] != 8} {
    error "floorplan: $path lacks the units, the die or the eight banks"
  }
}

# The logic, grown as the flow projects, must fill the free area within the
# utilization window, compared in tenths of a point as printed
proc check_window {projected core} {
  set projected_tenths [expr {round(1000.0 * $projected)}]
  set window_tenths [list [expr {round(1000.0 * ($::env(TARGET_UTIL) - $::env(UTIL_TOLERANCE)))}] \
    [expr {round(1000.0 * ($::env(TARGET_UTIL) + $::env(UTIL_TOLERANCE)))}]]
  if {$projected_tenths < [lindex $window_tenths 0] || $projected_tenths > [lindex $window_tenths 1]} {
    error [format "floorplan: projected utilization %.2f%% lies outside %.1f%% +- %.1f%% of the %s" \
      [expr {100.0 * $projected}] [expr {100.0 * $::env(TARGET_UTIL)}] [expr {100.0 * $::env(UTIL_TOLERANCE)}] \
      $core]
  }
}

proc make_layer_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) \
      -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
  }
  make_tracks TopMetal1
}

# Each bank's place and orientation in the frozen outline
proc frozen_places {} {
  set places {}
  foreach bank $::banks {
    lassign $bank index inst
    set name [string map {\\ {}} [$inst getName]]
    set place {}
    foreach entry $::frozen_banks {
      if {[lindex $entry 0] eq $name} {
        lassign $entry name x y orient
        set place [list [expr {$x / double($::frozen_units)}] [expr {$y / double($::frozen_units)}] \
          [dict get {N R0 FS MX} $orient]]
      }
    }
    if {$place eq ""} {
      error "floorplan: bank $name is not in $::env(FROZEN_OUTLINE)"
    }
    lappend places $place
  }
  return $places
}

# The channels between facing banks must still hold the nets that leave
# each pair and the pair's own cells
proc check_channels {places how} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set upper [lindex $places [expr {2 * $pair}] 1]
    set lower [lindex $places [expr {2 * $pair + 1}] 1]
    set pair_channel [expr {$upper - $lower - $::sram_height}]
    puts [format "floorplan: pair %d channel %.2f um%s, %.2f um needed" $pair $pair_channel $how $::channel]
    if {$pair_channel < $::channel - 0.001} {
      error [format "floorplan: the channel of pair %d is narrower than the %.2f um needed" $pair $::channel]
    }
  }
}

proc place_banks {places} {
  foreach bank $::banks place $places {
    lassign $bank index inst
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: bank %d at (%.2f, %.2f) %s" $index $x $y $orient]
  }
}

# Macro legality: inside the core, halos apart, and the shape's own rule,
# which the command names
proc check_banks {core_right core_top shape_rule} {
  set gap [expr {2 * $::halo}]
  set tolerance 0.001
  set boxes {}
  foreach bank $::banks {
    lassign $bank index inst
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {$x0 < $::margin_x - $tolerance || $y0 < $::margin_y - $tolerance
        || $x1 > $core_right + $tolerance || $y1 > $core_top + $tolerance} {
      error "bank $index lies outside the core"
    }
    {*}$shape_rule $index $x0 $y0 $x1 $y1
    foreach other $boxes {
      lassign $other other_index ox0 oy0 ox1 oy1
      if {$x0 < $ox1 + $gap && $ox0 < $x1 + $gap && $y0 < $oy1 + $gap && $oy0 < $y1 + $gap} {
        error "banks $index and $other_index are closer than their halos"
      }
    }
    lappend boxes [list $index $x0 $y0 $x1 $y1]
  }
}

# Each pin's layer, size and centre, as frozen
proc place_frozen_pins {} {
  foreach entry $::frozen_pins {
    lassign $entry name layer x0 y0 x1 y1 x y
    set width  [expr {($x1 - $x0) / double($::frozen_units)}]
    set height [expr {($y1 - $y0) / double($::frozen_units)}]
    place_pin -pin_name $name -layer $layer -pin_size [list $width $height] \
      -location [list [expr {$x / double($::frozen_units)}] [expr {$y / double($::frozen_units)}]]
  }
}

# ----------------------------------------------------------------------------
# Outline, banks and pins of the shape
# ----------------------------------------------------------------------------

source flow/floorplan_[string tolower $::env(OUTLINE_SHAPE)].tcl

# ----------------------------------------------------------------------------
# Pin check
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# The scan swap follows in a session of its own, without constraints
set out $::env(STAGE_OUT)
write_db $out/outline.odb
