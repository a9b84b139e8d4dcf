# ============================================================================
# supply_check.tcl - every supply pin on its net and grid
# ============================================================================

set block [ord::get_db_block]

global_connect

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "supply: $open_pins supply pins are unconnected"
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name {*}$supply_check_options
}
puts "supply: every supply pin connected, grid of VDD and VSS whole"
