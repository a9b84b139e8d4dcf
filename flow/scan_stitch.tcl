# ============================================================================
# scan_stitch.tcl - scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Scan flops and their clock
# ----------------------------------------------------------------------------

# The clock port of a flop, traced back through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set iterm {}
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return {}
    }
  }
  return {}
}

set flops(clk_core) {}
set flops(clk_reg)  {}
set unclocked {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![info exists flops($port)]} {
    lappend unclocked [$inst getName]
    continue
  }
  set location [$inst getLocation]
  lappend flops($port) [list $inst [um [lindex $location 0]] [um [lindex $location 1]]]
}
if {[llength $unclocked] > 0} {
  error "scan: [llength $unclocked] flops on no known clock, such as [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Serpentine order over horizontal bands, so that neighbours in a chain are
# neighbours on the die
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Consecutive pieces of equal length, the first ones longer by one
proc split_even {items count} {
  set pieces {}
  set total [llength $items]
  set start 0
  for {set piece 0} {$piece < $count} {incr piece} {
    set length [expr {$total / $count + ($piece < $total % $count ? 1 : 0)}]
    lappend pieces [lrange $items $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $pieces
}

set band $::env(SCAN_BAND)
set chains [split_even [serpentine $flops(clk_core) $band] $::env(SCAN_CHAINS_CORE)]
foreach piece [split_even [serpentine $flops(clk_reg) $band] $::env(SCAN_CHAINS_REG)] {
  lappend chains $piece
}

# A chain must not end on a synchronizer's first stage, whose output would
# then drive a scan output straight: the last flop trades places with the
# nearest one before it that is not such a stage.
proc first_stage {inst} {
  return [string match {*meta_q*} [string map {\\ {}} [$inst getName]]]
}

set chain_index 0
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {[first_stage [lindex $chain $last]]} {
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {![first_stage [lindex $chain $other]]} {
        set moved [lindex $chain $other]
        set chain [lreplace $chain $other $other [lindex $chain $last]]
        set chain [lreplace $chain $last $last $moved]
        break
      }
    }
  }
  lset chains $chain_index $chain
  incr chain_index
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(STAGE_OUT)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length "first and last flop"]

set chain_index 0
foreach chain $chains {
  set scan_in  "scan_in\[$chain_index\]"
  set scan_out "scan_out\[$chain_index\]"
  if {[llength $chain] == 0} {
    error "scan: chain $chain_index is empty"
  }

  # Scan input to the first flop, each flop to the next
  set source [port_net $scan_in]
  foreach inst $chain {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $source
    set source [output_net $inst]
  }

  # The last flop's output takes over the scan output from its tie
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $source
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $old
      foreach tie $ties {
        if {[[$tie getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }

  set clock [expr {$chain_index < $::env(SCAN_CHAINS_CORE) ? "clk_core" : "clk_reg"}]
  puts $report [format "%-6d %-9s %7d  %s %s" $chain_index $clock [llength $chain] \
    [string map {\\ {}} [[lindex $chain 0] getName]] [string map {\\ {}} [[lindex $chain end] getName]]]
  incr chain_index
}
close $report

puts "scan: [llength $chains] chains stitched,\
  [llength $flops(clk_core)] flops on clk_core, [llength $flops(clk_reg)] on clk_reg"
