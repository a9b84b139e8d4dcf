# ============================================================================
# equiv_copy.tcl - netlist copy without the scan outputs
# ============================================================================

# No end checks: this session holds no constraints

source flow/load.tcl
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_verilog $::env(STAGE_IN)
  link_design $::env(DESIGN)
} else {
  read_db $::env(STAGE_IN)
}

# The RTL ties the scan outputs low, and the chains drive them in the
# layout, so both sides of the comparison leave them out
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
# Spare flops that hold no register (data input on a spare tie) leave the
# copy, with their chain closed over them, since a register-by-register
# proof pairs every flop by name. A spare that holds a register of the
# changed revision takes that register's name, as the assignment gives it.
set register_of [dict create]
if {[info exists ::env(EQUIV_SPARES)] && $::env(EQUIV_SPARES) ne ""} {
  set assignment [open $::env(EQUIV_SPARES)]
  while {[gets $assignment line] >= 0} {
    if {[regexp {^use (\S+) register \S+ \S+ (\S+)} $line match spare register]} {
      dict set register_of $spare $register
    }
  }
  close $assignment
}
set spliced 0
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[dict exists $register_of $name]} {
    $inst rename [string map {[ \\[ ] \\]} [dict get $register_of $name]]
    incr renamed
    continue
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || ![string match spare_tie_net_* [$data getName]]} {
    error "equiv copy: spare flop $name holds logic but no register of the assignment"
  }
  set chain_in [[$inst findITerm SCD] getNet]
  set chain_out [[$inst findITerm Q] getNet]
  foreach iterm [$chain_out getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $chain_in
    }
  }
  # The clear and clock nets are kept from repair, and odb refuses to
  # disconnect a pin from such a net while it is so marked
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  odb::dbInst_destroy $inst
  incr spliced
}
puts "equiv copy: $spliced spare flops taken out of the chains, $renamed named after their registers"
write_verilog $::env(STAGE_OUT)/$::env(DESIGN)_equiv.v
