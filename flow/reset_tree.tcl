# ============================================================================
# reset_tree.tcl - buffer trees of the asynchronous resets
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Nets from a reset root down to the clear pins, through buffers only
proc reset_nets {} {
  set roots {}
  set tree {}
  foreach inst [$::block getInsts] {
    set clear [$inst findITerm RESET_B]
    if {$clear eq "NULL" || [$clear getNet] eq "NULL"} {
      continue
    }
    set net [$clear getNet]
    while {1} {
      if {[dict exists $tree [$net getId]]} {
        break
      }
      dict set tree [$net getId] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return [dict values $tree]
}

# The placer and repair string chains of small buffers on a net with
# thousands of clear pins. They are taken out first.
set chain {}
foreach net [reset_nets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend chain [$driver getInst]
  }
}
if {[llength $chain] > 0} {
  remove_buffers $chain
}

# ----------------------------------------------------------------------------
# Planned trees
# ----------------------------------------------------------------------------

# Each group of loads, split at the median of its longer side until no group
# has more than the limit, in groups as full as the limit allows
proc split_groups {points limit} {
  set count [llength $points]
  if {$count <= $limit} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set groups [expr {int(ceil($count / double($limit)))}]
  set first [expr {$limit * (($groups + 1) / 2)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_groups [lrange $sorted $first end] $limit]]
}

proc region_at {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# A buffer at the centre of each group drives it. The leaves group the clear
# pins inside each unit's region, the levels above group the buffers below
# them across the die, and the buffers grow one size a level up to a single
# buffer, which the root's own driver takes.
proc build_reset_tree {root_net name} {
  set limit   $::env(RESET_TREE_FANOUT)
  set sizes   $::env(RESET_TREE_BUFFERS)
  set by_region {}
  foreach iterm [$root_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "RESET_B"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set region [[$iterm getInst] getRegion]
    dict lappend by_region [expr {$region eq "NULL" ? "none" : [$region getName]}] [list $x $y $iterm]
  }
  set clears 0
  foreach points [dict values $by_region] {
    incr clears [llength $points]
  }
  set level 0
  set loads [dict values $by_region]
  set buffers 0
  while {1} {
    set groups {}
    foreach points $loads {
      set groups [concat $groups [split_groups $points $limit]]
    }
    if {$level > 0 && [llength $groups] == 1 && [llength [lindex $groups 0]] == 1} {
      break
    }
    set master [[ord::get_db] findMaster [lindex $sizes [expr {min($level, [llength $sizes] - 1)}]]]
    set next {}
    set index 0
    foreach group $groups {
      set x_sum 0
      set y_sum 0
      foreach point $group {
        incr x_sum [lindex $point 0]
        incr y_sum [lindex $point 1]
      }
      set x [expr {$x_sum / [llength $group]}]
      set y [expr {$y_sum / [llength $group]}]
      set inst [odb::dbInst_create $::block $master ${name}_reset_${level}_$index]
      set net [odb::dbNet_create $::block ${name}_reset_net_${level}_$index]
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm X] connect $net
      [$inst findITerm A] connect $root_net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set region [region_at $x $y]
      if {$region ne "NULL"} {
        $region addInst $inst
      }
      lappend next [list $x $y [$inst findITerm A]]
      incr index
      incr buffers
    }
    set loads [list $next]
    incr level
  }

  # The top buffer stands beside the root's driver, so that the strong cell
  # drives the long wires across the die and the weak one a short wire
  set top [[lindex [lindex $loads 0 0] 2] getInst]
  set root_driver [[$root_net getFirstOutput] getInst]
  lassign [$root_driver getLocation] x y
  $top setLocation $x $y
  set region [$top getRegion]
  if {$region ne "NULL"} {
    $region removeInst $top
  }
  set region [region_at $x $y]
  if {$region ne "NULL"} {
    $region addInst $top
  }
  puts [format "reset tree: %s reaches %d clear pins through %d levels of buffers, %d in all" \
    [$root_net getName] $clears $level $buffers]
  return [list $clears $level $buffers]
}

# Each reset port meets a buffer again, as every switching port does. The
# repair below buffers a reset net only for its loads, and the register
# port's reset, with its synchronizer and test bypass, has only three.
foreach port {rst_core_n rst_reg_n} {
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

if {$::env(RESET_TREE) eq "planned"} {
  set roots {}
  foreach net [reset_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
        || [string match rst_*_n_buffer* [[$driver getInst] getName]]} {
      continue
    }
    lappend roots $net
  }
  set summary [open $::env(STAGE_OUT)/reset_tree.txt w]
  foreach net $roots {
    set name [string map {/ _ \\ {} [ _ ] _ . _} [[[$net getFirstOutput] getInst] getName]]
    lassign [build_reset_tree $net $name] clears depth buffers
    puts $summary [format "%-40s clear_pins %d depth %d buffers %d" $name $clears $depth $buffers]
  }
  close $summary
}

# The repair-built trees are buffered for fanout, slew and load alone. The
# planned trees are left as built: repair strung repeaters and fanout
# buffers on them and sized their buffers down, fifteen cells deep.
if {$::env(RESET_TREE) ne "planned"} {
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
}

# Timing repair leaves the new trees alone: their nets, and in planned trees
# the buffers too, which sizing down would otherwise shrink
set kept 0
foreach net [reset_nets] {
  $net setDoNotTouch 1
  incr kept
  set driver [$net getFirstOutput]
  if {$::env(RESET_TREE) eq "planned" && $driver ne "NULL"
      && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] setDoNotTouch 1
  }
}
puts "reset tree: [llength $chain] buffers taken out, $kept nets kept from timing repair"
