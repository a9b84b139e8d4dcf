# ============================================================================
# spares.tcl - spare cell pools and their shared ties
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Pool table
# ----------------------------------------------------------------------------

set pools {}
set table [open $::env(SPARE_POOLS)]
while {[gets $table line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lappend pools [regexp -all -inline {\S+} $line]
}
close $table

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------

set cell_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cell_places [list [plain [$inst getName]] $x $y]
}

# Centre and bounding box of the cells that a pattern names
proc anchor_box {pattern} {
  set xs {}
  set ys {}
  foreach entry $::cell_places {
    lassign $entry name x y
    if {[regexp -- $pattern $name]} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "spares: anchor $pattern names no cell"
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  return [list $mean_x $mean_y [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# ----------------------------------------------------------------------------
# Sites of the general pool
# ----------------------------------------------------------------------------

# A regular pattern over the rows, kept clear of the banks and their
# channels, so that a later fix anywhere finds spares within half a pitch
set core  [$block getCoreArea]
set pitch [expr {round($::env(SPARE_GRID_PITCH) * $dbu)}]
set clearance [expr {round($::env(SPARE_GRID_CLEARANCE) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
# Middle of the band below the bank columns, for stations placed along it
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] - round($::env(MACRO_HALO) * $dbu))}]
  }
}
set band_y [expr {([$core yMin] + $band_top) / 2}]

set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set grid_sites {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[inside $x $y $row_boxes] && ![inside $x $y $macro_boxes]} {
      lappend grid_sites [list $x $y]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock, clear and scan enable of the spare flops
# ----------------------------------------------------------------------------

# The clock port of a register, through clock gates and buffers
proc clock_port_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set iterm [[$driver getInst] findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [[$driver getInst] findITerm A]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# A spare flop clears with the registers around it: the clear net of the
# nearest register of its clock whose clear is driven by logic, not a tie
set clear_places {}
foreach inst [$block getInsts] {
  set clear [$inst findITerm RESET_B]
  if {$clear eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$clear getNet] eq "NULL"} {
    continue
  }
  set driver [[$clear getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend clear_places [list [clock_port_of $inst] $x $y [$clear getNet]]
}

proc nearest_clear {clock x y} {
  set best {}
  foreach entry $::clear_places {
    lassign $entry port cx cy net
    if {$port ne $clock} {
      continue
    }
    set gap [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    error "spares: no cleared register on $clock"
  }
  return [lindex $best 1]
}

set scan_enable [$block findNet scan_en]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Types taken in turn, so that every part of a pool holds a mix
proc interleave {counts} {
  set cells {}
  set left $counts
  while {[llength $left] > 0} {
    set next {}
    foreach {kind count} $left {
      lappend cells $kind
      if {$count > 1} {
        lappend next $kind [expr {$count - 1}]
      }
    }
    set left $next
  }
  return $cells
}

# Places in rows and columns over a box, or packed around a point at one
# cell in two rows
proc layout {count x0 y0 x1 y1} {
  set width  [expr {max($x1 - $x0, 1)}]
  set height [expr {max($y1 - $y0, 1)}]
  set columns [expr {max(1, int(ceil(sqrt($count * $width / double($height)))))}]
  set rows [expr {int(ceil($count / double($columns)))}]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    lappend places [list [expr {round($x0 + ($column + 0.5) * $width / $columns)}] \
      [expr {round($y0 + ($row + 0.5) * $height / $rows)}]]
  }
  return $places
}

proc packed {count x y} {
  set columns [expr {max(1, int(ceil(sqrt($count))))}]
  set rows [expr {int(ceil($count / double($columns)))}]
  set step_x [expr {round(7.68 * $::dbu)}]
  set step_y [expr {round(7.56 * $::dbu)}]
  set half_x [expr {$columns * $step_x / 2}]
  set half_y [expr {$rows * $step_y / 2}]
  return [layout $count [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] \
    [expr {$y + $half_y}]]
}

set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_output {}
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set tie_output [$mterm getName]
  }
}

set spare_cells {}
set spare_ties {}
set spare_area 0.0
set tie_count 0
set report [open $::env(STAGE_OUT)/spares.txt w]
puts $report [format "%-15s %6s %6s %6s %10s" pool cells flops ties "area um2"]

# A cell of a pool marked '*' joins the region it stands in, so that the
# legalizer keeps it there rather than moving it out of an exclusive region
proc region_at {inst x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        return
      }
    }
  }
}

proc place_cell {inst x y} {
  set core $::core
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach pool $pools {
  set cells_text [lassign $pool name clock region_name place anchor]
  set region [expr {$region_name in {- *} ? "NULL" : [$block findRegion $region_name]}]
  if {$region_name ni {- *} && $region eq "NULL"} {
    error "spares: pool $name names no region $region_name"
  }
  set counts {}
  set every {}
  foreach item $cells_text {
    lassign [split $item :] kind count
    if {[string first / $count] >= 0} {
      lassign [split $count /] count step
      dict set every $kind $step
    }
    lappend counts $kind $count
  }

  # Groups of places: one for a pool, one a site for the pattern
  set groups {}
  switch $place {
    box {
      lassign [anchor_box $anchor] mean_x mean_y x0 y0 x1 y1
      set total [tcl::mathop::+ {*}[dict values $counts]]
      lappend groups [list [interleave $counts] [layout $total $x0 $y0 $x1 $y1]]
    }
    point {
      lassign [anchor_box $anchor] mean_x mean_y
      set kinds [interleave $counts]
      lappend groups [list $kinds [packed [llength $kinds] $mean_x $mean_y]]
    }
    between {
      lassign [split $anchor >@] first second fraction
      lassign [anchor_box $first] ax ay
      lassign [anchor_box $second] bx by
      set x [expr {$ax + $fraction * ($bx - $ax)}]
      set y [expr {$ay + $fraction * ($by - $ay)}]
      set kinds [interleave $counts]
      lappend groups [list $kinds [packed [llength $kinds] $x $y]]
    }
    band {
      # Along the band below the bank columns: south from the first anchor
      # to the band's middle, along it, and north to the second, so that no
      # station stands in a channel or its mouth
      lassign [split $anchor >@] first second fraction
      lassign [anchor_box $first] ax ay
      lassign [anchor_box $second] bx by
      set path_length [expr {abs($ay - $band_y) + abs($bx - $ax) + abs($by - $band_y)}]
      set along [expr {$fraction * $path_length}]
      if {$along <= abs($ay - $band_y)} {
        set x $ax
        set y [expr {$ay + ($band_y < $ay ? -$along : $along)}]
      } elseif {$along <= abs($ay - $band_y) + abs($bx - $ax)} {
        set run [expr {$along - abs($ay - $band_y)}]
        set x [expr {$ax + ($bx < $ax ? -$run : $run)}]
        set y $band_y
      } else {
        set rise [expr {$along - abs($ay - $band_y) - abs($bx - $ax)}]
        set x $bx
        set y [expr {$band_y + ($by < $band_y ? -$rise : $rise)}]
      }
      puts $report [format "# %s at %.0f%% of the %.0f um band path, (%.1f, %.1f)" $name \
        [expr {100.0 * $fraction}] [um $path_length] [um $x] [um $y]]
      set kinds [interleave $counts]
      lappend groups [list $kinds [packed [llength $kinds] $x $y]]
    }
    grid {
      set site_index 0
      foreach site $grid_sites {
        set site_counts {}
        foreach {kind count} $counts {
          if {[dict exists $every $kind] && $site_index % [dict get $every $kind] != 0} {
            continue
          }
          lappend site_counts $kind $count
        }
        set kinds [interleave $site_counts]
        lappend groups [list $kinds [packed [llength $kinds] {*}$site]]
        incr site_index
      }
    }
    default {
      error "spares: pool $name has no placement '$place'"
    }
  }

  set index 0
  set pool_flops 0
  set pool_ties 0
  set pool_area 0.0
  foreach group $groups {
    lassign $group kinds places
    set tied {}
    set kept {}
    foreach kind $kinds xy $places {
      set master [$db findMaster sg13g2_$kind]
      if {$master eq "NULL"} {
        error "spares: no cell sg13g2_$kind"
      }
      set inst [odb::dbInst_create $block $master spare_${name}_$index]
      incr index
      place_cell $inst {*}$xy
      lappend spare_cells $inst
      if {$region ne "NULL"} {
        $region addInst $inst
      } elseif {$region_name eq "*"} {
        region_at $inst {*}$xy
      }
      set pool_area [expr {$pool_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$inst findITerm CLK] ne "NULL"} {
        incr pool_flops
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm RESET_B] connect [nearest_clear $clock {*}$xy]
        [$inst findITerm SCE] connect $scan_enable
        lappend tied [list [$inst findITerm D] $xy]
        continue
      }
      lappend kept $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend tied [list $iterm $xy]
        }
      }
    }

    # Shared ties of at most SPARE_TIE_LOADS inputs each, beside their loads
    for {set start 0} {$start < [llength $tied]} {incr start $::env(SPARE_TIE_LOADS)} {
      set chunk [lrange $tied $start [expr {$start + $::env(SPARE_TIE_LOADS) - 1}]]
      set sum_x 0
      set sum_y 0
      foreach entry $chunk {
        lassign [lindex $entry 1] x y
        incr sum_x $x
        incr sum_y $y
      }
      set tie [odb::dbInst_create $block $tie_master spare_tie_${name}_$pool_ties]
      set net [odb::dbNet_create $block spare_tie_net_${name}_$pool_ties]
      [$tie findITerm $tie_output] connect $net
      foreach entry $chunk {
        [lindex $entry 0] connect $net
      }
      lappend spare_ties $tie
      if {$region ne "NULL"} {
        $region addInst $tie
      }
      place_cell $tie [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
      if {$region eq "NULL" && $region_name eq "*"} {
        region_at $tie {*}[$tie getLocation]
      }
      lappend kept $tie
      set pool_area [expr {$pool_area + [um [$tie_master getWidth]] * [um [$tie_master getHeight]]}]
      incr pool_ties
    }

    # Spare gates and ties are kept from repair and buffer removal
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
  }
  incr tie_count $pool_ties
  set spare_area [expr {$spare_area + $pool_area}]
  puts $report [format "%-15s %6d %6d %6d %10.0f" $name $index $pool_flops $pool_ties $pool_area]
}
puts $report [format "%-15s %6d %6s %6d %10.0f" total [llength $spare_cells] "" $tie_count $spare_area]
puts $report "general pool sites: [llength $grid_sites]"
close $report
global_connect
puts [format "spares: %d cells and %d ties in %d pools, %.0f um2, %d sites of the general pool" \
  [llength $spare_cells] $tie_count [llength $pools] $spare_area [llength $grid_sites]]
