# ============================================================================
# spef.tcl - extract a routed layout once, one SPEF per corner
# ============================================================================

# Runs in an OpenROAD session of its own. The layout is extracted once at
# nominal with the kit's rules; each corner's file holds the same values
# with that corner's capacitance factor in its unit line, resistance
# unscaled, which is how the sign-off command states its corners.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(SPEF_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(SPEF_PREFIX)_nominal.spef
write_spef $nominal

# Corner files, named PREFIX_CORNER.spef
foreach {corner factor} $::env(SPEF_CORNERS) {
  set source [open $nominal]
  set target [open $::env(SPEF_PREFIX)_$corner.spef w]
  fconfigure $source -buffersize 1048576
  fconfigure $target -buffersize 1048576
  set units 0
  while {[gets $source line] >= 0} {
    if {$units == 0 && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $factor PF"
      incr units
    }
    puts $target $line
  }
  close $source
  close $target
  if {$units != 1} {
    error "spef: no line '*C_UNIT 1 PF' in $nominal"
  }
  puts "spef: $corner, capacitance at $factor of nominal"
}
file delete $nominal
