# Pin placement along the die edges

# Expand port and bus names, in the order given, to bit terminals (bit 0 first)
proc edge_terms {names} {
  set block [ord::get_db_block]
  set terms {}
  foreach name $names {
    set term [$block findBTerm $name]
    if {$term ne "NULL"} {
      lappend terms $term
      continue
    }
    set bits {}
    foreach candidate [$block getBTerms] {
      set candidate_name [$candidate getName]
      if {[string first "$name\[" $candidate_name] == 0
          && [regexp {\[(\d+)\]$} $candidate_name -> bit]
          && [string length $candidate_name] == [string length "$name\[$bit\]"]} {
        lappend bits [list $bit $candidate]
      }
    }
    if {![llength $bits]} {
      error "no port or bus named $name"
    }
    foreach pair [lsort -integer -index 0 $bits] {
      lappend terms [lindex $pair 1]
    }
  }
  return $terms
}

# Place terminals on one edge at a fixed pitch, centred on a point of that
# edge (um). West and east run from north to south, north and south from
# west to east.
proc place_edge_pins {edge layer terms centre pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x_min [expr {double([$die xMin]) / $dbu}]
  set x_max [expr {double([$die xMax]) / $dbu}]
  set y_min [expr {double([$die yMin]) / $dbu}]
  set y_max [expr {double([$die yMax]) / $dbu}]
  set width 0.024
  set length 0.144
  set count [llength $terms]

  set index 0
  foreach term $terms {
    set offset [expr {($index - ($count - 1) / 2.0) * $pitch}]
    switch $edge {
      west  { set location [list $x_min [expr {$centre - $offset}]]; set size [list $length $width] }
      east  { set location [list $x_max [expr {$centre - $offset}]]; set size [list $length $width] }
      north { set location [list [expr {$centre + $offset}] $y_max]; set size [list $width $length] }
      south { set location [list [expr {$centre + $offset}] $y_min]; set size [list $width $length] }
    }
    place_pin -pin_name [$term getName] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}
