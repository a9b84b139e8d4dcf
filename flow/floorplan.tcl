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
