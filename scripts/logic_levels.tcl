# ============================================================================
# logic_levels.tcl - logic levels of a timing path
# ============================================================================

# The path's pins run from the endpoint back to the start, a register, macro
# or port, and then into the launching clock tree, which the count leaves
# out. Buffers and delay cells are not logic levels. Returns -1 when the path
# has no start. Needs the dictionary ::register_cells of register names.
proc logic_levels {path} {
  set levels 0
  set seen [dict create]
  set first 1
  foreach pin [$path pins] {
    if {[get_property $pin is_port]} {
      if {$first} {
        set first 0
        continue
      }
      return $levels
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[dict exists $::register_cells $name] || [get_property $lib_cell is_memory]} {
      if {$first} {
        set first 0
        continue
      }
      return $levels
    }
    set first 0
    if {[get_property $lib_cell is_buffer] || [string match sg13g2_dlygate* [get_property $cell ref_name]]} {
      continue
    }
    incr levels
  }
  return -1
}
