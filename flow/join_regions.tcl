# ============================================================================
# join_regions.tcl - new cells join the region they were placed in
# ============================================================================

# Cells that repair, the clock tree or the antenna step add belong to no
# region, and the legalizer keeps such cells out of every region. Where the
# regions cover a whole strip, it then moves them out of it, across a bank
# column if need be. Where the level asks for it, each such cell joins the
# region that holds its centre before legalizing, and stays by its loads.
proc join_regions {} {
  if {!$::env(NEW_CELLS_JOIN_REGIONS)} {
    return
  }
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Repair places its cells on free rows at once, and beside a full region
  # those lie outside it: the read data's hold and repair buffers of a
  # channel then stood at its far mouth, and their nets ran the channel's
  # length twice (run r36). Each such cell first moves to the centre of the
  # cells it connects to when that centre lies in a region.
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || ![regexp {^(rebuffer|remap|load_slew|hold|fanout)\d} [$inst getName]]} {
      continue
    }
    set x_sum 0.0
    set y_sum 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set other_box [[$other getInst] getBBox]
        set x_sum [expr {$x_sum + ([$other_box xMin] + [$other_box xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$other_box yMin] + [$other_box yMax]) / 2.0}]
        incr pins
      }
    }
    if {$pins == 0} {
      continue
    }
    set x [expr {round($x_sum / $pins)}]
    set y [expr {round($y_sum / $pins)}]
    foreach entry $boxes {
      lassign $entry region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $region addInst $inst
        incr moved
        break
      }
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $region addInst $inst
        incr joined
        break
      }
    }
  }
  puts "regions: $moved repair cells moved to their nets' region, $joined cells joined the one they stand in"
}

# The tree builder also keeps its buffers out of the regions, so a buffer
# whose loads all lie in one region stands outside it, up to a column's
# width away. Each such buffer moves to the centre of its loads and joins
# their region, leaves first and then each level above them.
proc join_clock_buffers {} {
  if {!$::env(NEW_CELLS_JOIN_REGIONS)} {
    return
  }
  set block [ord::get_db_block]
  set moved 0
  for {set level 0} {$level < 16} {incr level} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver {}
      set regions {}
      set x_sum 0
      set y_sum 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          continue
        }
        set region [[$iterm getInst] getRegion]
        if {$region eq "NULL"} {
          set regions {}
          break
        }
        if {$region ni $regions} {
          lappend regions $region
        }
        lassign [$iterm getAvgXY] found x y
        incr x_sum $x
        incr y_sum $y
        incr loads
      }
      if {$driver eq "" || [llength $regions] != 1 || [$driver getRegion] ne "NULL"
          || [[$driver getMaster] isBlock] || [$driver isFixed]} {
        continue
      }
      $driver setLocation [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]
      [lindex $regions 0] addInst $driver
      incr moved
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  puts "regions: $moved clock buffers moved to their loads' region"
}
