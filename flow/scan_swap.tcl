# ============================================================================
# scan_swap.tcl - replace every flop by its scan twin
# ============================================================================

source flow/load.tcl
# No end checks: this session holds no constraints
read_db $::env(STAGE_IN)

set db    [ord::get_db]
set block [ord::get_db_block]

foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  set scan_master($plain) [$db findMaster $scan]
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# A plain flop is rebuilt under its own name with the scan master. The scan
# data pins stay open until the chains are stitched after global placement.
set swapped 0
set ready 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[info exists scan_master($master_name)]} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master($master_name) $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {$master_name in $::env(SCAN_READY)} {
    # Already a scan flop: its enable and data pins were tied by synthesis
    foreach pin {SCE SCD} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    [$inst findITerm SCE] connect $scan_enable
    incr ready
  }
}

# Tie cells that lost every load go
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}

puts "scan swap: $swapped flops swapped, $ready scan flops reconnected, $removed idle tie cells removed"

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
