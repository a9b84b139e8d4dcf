# ============================================================================
# regions.tcl - placement regions by unit, sized by area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set halo  $::env(MACRO_HALO)
set util  $::env(TARGET_UTIL)
set grow  $::env(AREA_GROWTH)

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Units by instance path
# ----------------------------------------------------------------------------

set units {u_ingress u_bank u_select u_lane u_array_ctrl u_zoom u_fit u_format u_regs}

# Returns {unit index} for a cell, or {} for the top level
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  for {set level 0} {$level < [llength $parts] - 1} {incr level} {
    set part [lindex $parts $level]
    foreach unit $::units {
      if {[regexp "^${unit}(\\\[(\\d+)\\\])?$" $part match bracket number]} {
        if {$number eq "" && $level > 0} {
          regexp {\[(\d+)\]$} [lindex $parts [expr {$level - 1}]] match number
        }
        return [list $unit $number]
      }
    }
  }
  return {}
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set owner [unit_of [$inst getName]]
  if {$owner eq ""} {
    continue
  }
  set key [join $owner :]
  lappend members($key) $inst
  if {![info exists cell_area($key)]} {
    set cell_area($key) 0.0
  }
  set cell_area($key) [expr {$cell_area($key) + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Region area of a group of keys at a density
proc region_area {keys density} {
  set total 0.0
  foreach key $keys {
    if {[info exists ::cell_area($key)]} {
      set total [expr {$total + $::cell_area($key)}]
    }
  }
  return [expr {$total * $::grow / $density}]
}

proc keys_of {unit} {
  return [lsort -dictionary [array names ::members "${unit}:*"]]
}

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set left    [um [$core xMin]]
set bottom  [um [$core yMin]]
set right   [um [$core xMax]]
set top     [um [$core yMax]]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set region_count 0

proc make_region {name keys boxes {type INCLUSIVE}} {
  set count 0
  foreach key $keys {
    if {[info exists ::members($key)]} {
      incr count [llength $::members($key)]
    }
  }
  if {$count == 0} {
    return
  }
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $::left)}]
    set y0 [expr {max($y0, $::bottom)}]
    set x1 [expr {min($x1, $::right)}]
    set y1 [expr {min($y1, $::top)}]
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
      [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    puts [format "regions: %-14s %8.1f %8.1f %8.1f %8.1f" $name $x0 $y0 $x1 $y1]
  }
  foreach key $keys {
    if {[info exists ::members($key)]} {
      foreach inst $::members($key) {
        $region addInst $inst
      }
    }
  }
  incr ::region_count
}

# A unit larger than the room given to it is left to the placer, which then
# fills what the other regions leave
proc box_area {boxes} {
  set total 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set total [expr {$total + max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
  }
  return $total
}

proc outer_region {name keys boxes} {
  set needed [region_area $keys $::util]
  set room [box_area $boxes]
  if {$needed > $room} {
    puts [format "regions: %s needs %.0f um2 and its outer end has %.0f um2, so it is placed freely" \
      $name $needed $room]
    return
  }
  make_region $name $keys $boxes
}

# ----------------------------------------------------------------------------
# Regions of the shape
# ----------------------------------------------------------------------------

source flow/regions_[string tolower $::env(OUTLINE_SHAPE)].tcl

# ----------------------------------------------------------------------------
# Channel registers
# ----------------------------------------------------------------------------

# The wrapper cells of a facing pair stand in the channel between them
set pairs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set owner [unit_of [$inst getName]]
  lassign $owner unit index
  set box [$inst getBBox]
  set pair [expr {$index / 2}]
  lappend pair_keys($pair) [join $owner :]
  lappend pair_boxes($pair) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach pair [lsort [array names pair_boxes]] {
  lassign [lindex $pair_boxes($pair) 0] ax0 ay0 ax1 ay1
  lassign [lindex $pair_boxes($pair) 1] bx0 by0 bx1 by1
  set low_top   [expr {min($ay1, $by1)}]
  set high_base [expr {max($ay0, $by0)}]
  make_region channel_$pair $pair_keys($pair) \
    [list [list [expr {min($ax0, $bx0)}] $low_top [expr {max($ax1, $bx1)}] $high_base]]
  lappend channel_mouths [list [expr {min($ax0, $bx0)}] $low_top [expr {max($ax1, $bx1)}] $high_base]
}

# Channel mouths: every net of the channel turns into the strip there, on the
# horizontal layers that the cells in front of the mouth also need. A band of
# low density in front of each mouth leaves those tracks to the channel. It
# reaches half its depth past the mouth on both sides, since the nets that
# run along a bank's edge turn into the channel at its corners.
set mouth_share [expr {round(100.0 * $::env(CHANNEL_MOUTH_DENSITY) / $::env(PLACE_DENSITY))}]
set mouth_depth $::env(CHANNEL_MOUTH_DEPTH)
set mouth_reach [expr {$mouth_depth / 2.0}]
set mouth_keepout $::env(CHANNEL_MOUTH_KEEPOUT)
foreach mouth $channel_mouths {
  lassign $mouth x0 y0 x1 y1
  set y0 [expr {$y0 - $mouth_reach}]
  set y1 [expr {$y1 + $mouth_reach}]

  # A channel of the L opens toward its arm's strip only; in the rectangle
  # neither column touches a side edge, so every channel opens at both ends
  if {$::env(OUTLINE_SHAPE) ne "L"} {
    set ends {west east}
  } elseif {$x0 - $left < $right - $x1} {
    set ends {east}
  } else {
    set ends {west}
  }
  foreach end $ends {
    if {$end eq "east"} {
      set band [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $mouth_depth}] $y1]
      set strip [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $mouth_keepout}] $y1]
    } else {
      set band [list [expr {$x0 - $halo - $mouth_depth}] $y0 [expr {$x0 - $halo}] $y1]
      set strip [list [expr {$x0 - $halo - $mouth_keepout}] $y0 [expr {$x0 - $halo}] $y1]
    }
    lappend density_blockages [create_blockage -region $band -max_density $mouth_share]
    puts [format "regions: mouth band     %8.1f %8.1f %8.1f %8.1f at %d%%" {*}$band $mouth_share]

    # Where the grade asks for it, the strip of the band next to the mouth
    # holds no cell through the whole flow, so that the wires that leave the
    # channel and turn along the bank's edge find its tracks free
    if {$mouth_keepout > 0} {
      create_blockage -region $strip
      puts [format "regions: mouth keepout  %8.1f %8.1f %8.1f %8.1f" {*}$strip]
    }
  }
}

puts "regions: $region_count regions made"
