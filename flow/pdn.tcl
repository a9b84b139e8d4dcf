# ============================================================================
# pdn.tcl - Metal1 rails, TopMetal1 straps and the bank grids
# ============================================================================

source flow/load.tcl

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Supply nets; the SRAM's periphery and array supplies both join VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; the TopMetal1 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) \
  -pitch $::env(STRAP_TM1_PITCH) -offset $::env(STRAP_TM1_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Bank grid: Metal5 across the macro's Metal4 supply pins, up to TopMetal1
define_pdn_grid -name bank -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -halo $::env(MACRO_HALO)
add_pdn_stripe -grid bank -layer Metal5 -width $::env(STRAP_M5_WIDTH) \
  -pitch $::env(STRAP_M5_PITCH) -offset $::env(STRAP_M5_OFFSET)
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen

# Nothing of the grid may enter the L's notch
if {$::env(OUTLINE_SHAPE) eq "L"} {
  set die [$block getDieArea]
  set half [expr {[$die dx] / 2}]
  set notch_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] > $half && [$box yMax] > $half} {
          incr notch_shapes
        }
      }
    }
  }
  if {$notch_shapes > 0} {
    error "power grid: $notch_shapes shapes reach into the notch"
  }
}

set supply_check_options {-floorplanning}
source flow/supply_check.tcl

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
