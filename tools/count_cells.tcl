# ============================================================================
# count_cells.tcl - logic cells per unit of a synthesized netlist
# ============================================================================

read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_rtl -top $::env(DESIGN) $::env(COUNT_NETLIST)
link_design -as_written $::env(DESIGN)

# Units in placement order, matched on the instance path
set units {u_ingress u_bank u_select u_lane u_array_ctrl u_zoom u_fit u_format u_regs}

foreach unit [concat $units top] {
  set cells($unit) 0
  set area($unit) 0.0
  set instances($unit) {}
}
set buffers 0
set ties 0
set registers 0

# Buffers, ties and macros are left out of the logic count
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {[string match sg13g2_buf_* $master]} {
    incr buffers
    continue
  }
  if {$master in {sg13g2_tiehi sg13g2_tielo}} {
    incr ties
    continue
  }
  if {[string match sg13g2_*df* $master]} {
    incr registers
  }

  # The unit is the first level of the path that bears its name. Its index
  # is on that level (u_lane[2]) or on the generate scope above it.
  set parts [split [get_full_name $cell] .]
  set owner top
  for {set level 0} {$level < [llength $parts] - 1 && $owner eq "top"} {incr level} {
    set part [lindex $parts $level]
    foreach unit $units {
      if {![regexp "^${unit}(\\\[(\\d+)\\\])?$" $part match bracket number]} {
        continue
      }
      set owner $unit
      if {$number eq "" && $level > 0} {
        regexp {\[(\d+)\]$} [lindex $parts [expr {$level - 1}]] match number
      }
      if {$number ni $instances($unit)} {
        lappend instances($unit) $number
      }
      break
    }
  }
  incr cells($owner)
  set area($owner) [expr {$area($owner) + [get_property $cell area]}]
}

# Table
set out [open $::env(COUNT_REPORT) w]
puts $out "# Written by make count from the synthesis scripts; do not edit."
puts $out "# Logic cells per unit (buffers, ties and macros aside), LANES = $::env(COUNT_LANES)"
puts $out ""
puts $out [format "%-14s %9s %12s %14s %14s" unit instances "logic cells" "per instance" "area um2"]
set total 0
set total_area 0.0
foreach unit [concat $units top] {
  set count [llength $instances($unit)]
  if {$count == 0} {
    set count 1
  }
  puts $out [format "%-14s %9d %12d %14d %14.0f" $unit $count $cells($unit) \
    [expr {$cells($unit) / $count}] $area($unit)]
  incr total $cells($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $out [format "%-14s %9s %12d %14s %14.0f" total "" $total "" $total_area]
puts $out ""
puts $out [format "%-24s %8d" "registers" $registers]
puts $out [format "%-24s %8d" "buffers (not counted)" $buffers]
puts $out [format "%-24s %8d" "ties (not counted)" $ties]
close $out
