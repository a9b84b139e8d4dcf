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
write_verilog $::env(STAGE_OUT)/$::env(DESIGN)_equiv.v
