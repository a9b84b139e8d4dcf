# ============================================================================
# reset_tree.tcl - buffer trees of the asynchronous resets
# ============================================================================

set block [ord::get_db_block]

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

# The placer and repair string chains of small buffers on a net with some
# five thousand clear pins. They are taken out, and the nets are buffered
# again for fanout, slew and load alone.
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
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# Timing repair leaves the new trees alone
set kept 0
foreach net [reset_nets] {
  $net setDoNotTouch 1
  incr kept
}
puts "reset tree: [llength $chain] buffers taken out, $kept nets kept from timing repair"
