# Slice index and side of a weight macro, from a name such as
# u_weight_fifo.u_slice_3.u_macro_a.u_ram or u_weight_fifo.slice[3].u_slice.u_macro_a.u_ram
proc weight_macro_slice { name } {
  if { ![regexp {slice(?:_|\\?\[)([0-7])\\?\]?\..*u_macro_([ab])(\.|$)} $name -> k side] } {
    return {}
  }
  return [list $k $side]
}

# Slice index of any instance named inside a weight slice, or -1
proc slice_of_name { name } {
  if { [regexp {slice(?:_|\\?\[)([0-7])\\?\]?\.} $name -> k] } {
    return $k
  }
  return -1
}

proc weight_macros { block } {
  set macros [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(WEIGHT_MACRO) } {
      continue
    }
    set found [weight_macro_slice [$inst getName]]
    if { $found eq {} } {
      utl::error FLW 901 "weight macro [$inst getName] names no slice and side"
    }
    if { [dict exists $macros $found] } {
      utl::error FLW 902 "two weight macros for slice and side $found"
    }
    dict set macros $found $inst
  }
  if { [dict size $macros] != 2 * $::env(WEIGHT_SLICES) } {
    utl::error FLW 903 "found [dict size $macros] weight macros, expected [expr { 2 * $::env(WEIGHT_SLICES) }]"
  }
  return $macros
}

# Channel between A_k and B_k, in database units
proc slice_channel { macros k } {
  set box_a [[dict get $macros [list $k a]] getBBox]
  set box_b [[dict get $macros [list $k b]] getBBox]
  return [list [$box_a xMax] [$box_a yMin] [$box_b xMin] [$box_b yMax]]
}
