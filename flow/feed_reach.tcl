# ============================================================================
# feed_reach.tcl - clock cells out of rails fed from one side
# ============================================================================

# A Metal1 rail that ends at a bank's halo or the notch is fed by the straps
# on one side of its end only. The clock cells switch every cycle, and where
# several of them stand in such a stretch, all of their current runs along
# the one rail to the one via stack: four clock buffers of about 180 uW
# together at the end of the rail west of bank 5 gave a drop of 1.55%, three
# times that of any rail fed from both sides (runs, r43). The clock cells
# (cells that drive a clock net: tree buffers, clock gates, the SRAM branch)
# are kept out of every such stretch farther than the reach from its strap.
#
# feed_reach_place reach_um moves the clock cells out of those stretches and
# legalizes them alone, with the other cells held and the stretches blocked,
# and returns the count moved. feed_reach_clamp inst reach_um moves one cell
# out before the caller legalizes it. feed_reach_worst returns how far the
# deepest clock cell stands inside such a stretch, in um, and its name.

namespace eval feed_reach {}

# Stretches of rail fed from one side, as boxes over the two rows that share
# the rail, each with the x of the strap that feeds it
proc feed_reach::stretches {block reach} {
  set vias [dict create]
  set boxes [dict create]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} {
            continue
          }
          dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
          dict lappend boxes [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set stretches {}
  dict for {y segments} $boxes {
    set on_rail [expr {[dict exists $vias $y] ? [dict get $vias $y] : {}}]
    foreach segment $segments {
      lassign $segment x0 x1
      set feeds {}
      foreach x $on_rail {
        if {$x >= $x0 && $x <= $x1} {
          lappend feeds $x
        }
      }
      set feeds [lsort -integer $feeds]
      if {[llength $feeds] == 0} {
        error "feed reach: a rail from x [expr {$x0 / 1000.0}] to [expr {$x1 / 1000.0}] um at y [expr {$y / 1000.0}] um has no via to a strap"
      }
      set west [expr {[lindex $feeds 0] - $reach}]
      set east [expr {[lindex $feeds end] + $reach}]
      if {$west > $x0} {
        lappend stretches [list $x0 [expr {$y - $row_height}] $west [expr {$y + $row_height}] $west]
      }
      if {$east < $x1} {
        lappend stretches [list $east [expr {$y - $row_height}] $x1 [expr {$y + $row_height}] $east]
      }
    }
  }
  return $stretches
}

proc feed_reach::clock_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# The x to which a cell's left edge must go so that it clears every stretch
# that it overlaps, toward the feeding strap; its own x where it clears all
proc feed_reach::clear_x {stretches inst} {
  set box [$inst getBBox]
  set x [$box xMin]
  set width [expr {[$box xMax] - [$box xMin]}]
  foreach stretch $stretches {
    lassign $stretch sx0 sy0 sx1 sy1 feed
    if {$x + $width <= $sx0 || $x >= $sx1 || [$box yMax] <= $sy0 || [$box yMin] >= $sy1} {
      continue
    }
    set x [expr {$feed == $sx1 ? $sx1 : $sx0 - $width}]
  }
  return $x
}

proc feed_reach_place {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set stretches [feed_reach::stretches $block [expr {round($reach_um * $dbu)}]]
  set clocks [feed_reach::clock_cells $block]
  set moved 0
  foreach inst $clocks {
    set x [feed_reach::clear_x $stretches $inst]
    if {$x != [[$inst getBBox] xMin]} {
      if {[$inst isFixed]} {
        error "feed reach: [$inst getName] is fixed in a rail fed from one side"
      }
      $inst setLocation $x [[$inst getBBox] yMin]
      incr moved
    }
  }
  # The clock cells alone are legalized, around the other cells held where
  # they stand and out of the stretches
  set is_clock [dict create]
  foreach inst $clocks {
    dict set is_clock $inst 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_clock $inst]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set blockages {}
  foreach stretch $stretches {
    lassign $stretch x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $moved
}

proc feed_reach_clamp {inst reach_um} {
  set block [ord::get_db_block]
  set stretches [feed_reach::stretches $block [expr {round($reach_um * [$block getDefUnits])}]]
  $inst setLocation [feed_reach::clear_x $stretches $inst] [[$inst getBBox] yMin]
}

proc feed_reach_worst {} {
  set block [ord::get_db_block]
  set stretches [feed_reach::stretches $block 0]
  set worst [list 0.0 none]
  foreach inst [feed_reach::clock_cells $block] {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach stretch $stretches {
      lassign $stretch x0 y0 x1 y1 feed
      if {$centre > $x0 && $centre < $x1 && $y > $y0 && $y < $y1} {
        set depth [expr {abs($centre - $feed) / double([$block getDefUnits])}]
        if {$depth > [lindex $worst 0]} {
          set worst [list $depth [$inst getName]]
        }
      }
    }
  }
  return $worst
}
