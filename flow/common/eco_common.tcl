# ECO helpers on a routed database, for either level

source $::env(FLOW_COMMON)/markers.tcl

# Open a routed database for an ECO named NAME with its wires extracted in
# a session of their own, report it, and note every net and cell so that
# close_eco finds what changed
proc open_eco {database spef name} {
  global build_dir
  open_level_after_tree $database
  file mkdir $build_dir/reports
  read_extracted $spef
  read_tree_constraints
  report_level_clocks ${name}_before
  report_stage ${name}_before
  set ::eco_nets [net_signatures]
  set ::eco_places [instance_places]
  global_route -start_incremental
}

# Legalize the new cells, route what changed and write the database
proc close_eco {name {halo_um 1.0}} {
  legalize_new_cells $::eco_places
  global_connect
  route_changes $::eco_nets $::eco_places $name $halo_um
  write_stage $name
}

# Read the routed wires, extracted in a session of their own (extract.tcl),
# for each corner on its own, so that both corners carry them
proc read_extracted {spef} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# Give every signal net a signature of its pins and their places, to find
# afterwards the nets whose pins changed or moved
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $x $y [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PORT [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Legalize new, resized and moved cells only: every other instance is
# locked while the detailed placer runs, then given back its status. A cell
# counts as the same only with the name, master and place that it had when
# the ECO opened, so a new cell that takes a freed name is legalized too
proc legalize_new_cells {before} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $before [$inst getName]] && $status eq "PLACED"} {
      lassign [dict get $before [$inst getName]] master x y
      lassign [$inst getLocation] now_x now_y
      if {$master eq [[$inst getMaster] getName] && $x == $now_x && $y == $now_y} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "ECO: [llength $held] cells held in place, the rest legalized"
}

# Note each instance's master and place
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $places
}

# Take the wires off every net whose pins changed, moved or are new, and off
# the nets of the cells around each new or resized cell, route those nets
# again globally and then in detail, and stop on markers or opens. With the
# neighbours' wires off too, the router's first pass reaches the new cells'
# pins without running into wires that its first iterations may not move.
proc route_changes {before_nets before_places name {halo_um 1.0}} {
  global build_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set after [net_signatures]
  set reroute {}
  dict for {net_name pins} $after {
    if {![dict exists $before_nets $net_name] || [dict get $before_nets $net_name] ne $pins} {
      dict set reroute $net_name 1
    }
  }
  set changed [dict size $reroute]

  # Boxes around new and resized cells, indexed by a 5 um grid
  set halo [expr {int($halo_um * $dbu)}]
  set step [expr {5 * $dbu}]
  set grid {}
  set new_cells 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[dict exists $before_places $inst_name] && [lindex [dict get $before_places $inst_name] 0] eq [$master getName]} {
      continue
    }
    incr new_cells
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set gx [expr {$x0 / $step}]} {$gx <= $x1 / $step} {incr gx} {
      for {set gy [expr {$y0 / $step}]} {$gy <= $y1 / $step} {incr gy} {
        dict lappend grid $gx,$gy [list $x0 $y0 $x1 $y1]
      }
    }
  }

  # Signal nets of every cell that touches such a box
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $step}],[expr {[$box yMin] / $step}]"
    if {![dict exists $grid $key]} {
      continue
    }
    set near 0
    foreach other [dict get $grid $key] {
      lassign $other x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {![dict exists $reroute [$net getName]]} {
        dict set reroute [$net getName] 1
        incr neighbours
      }
    }
  }

  foreach net_name [dict keys $reroute] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: $new_cells new or resized cells; $changed changed nets and $neighbours nets around the new cells taken off"
  global_route -end_incremental -verbose \
    -congestion_report_file $build_dir/reports/${name}_congestion.rpt
  if {$new_cells == 0 && $changed == 0} {
    puts "ECO: no cell or net changed, so the routing stands as it was"
    return
  }
  route_in_detail $name
}

proc route_in_detail {name} {
  global build_dir settings
  set floorplan [dict get $settings floorplan]
  set_routing_layers -signal [dict get $floorplan signal_layers] \
    -clock [dict get $floorplan clock_layers]
  detailed_route -output_drc $build_dir/reports/${name}_drc.rpt -verbose 1
  stop_on_route_errors $name
  # Antennas are not checked here: the kit's LEF has no antenna rules, a
  # check takes about 14 minutes at this size, and sign-off runs it on the
  # final database
}
