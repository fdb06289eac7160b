# Scan flop swap and chain stitching

# Swap every DFFHQN flop for the SDFH flop of the same drive and flavour in
# the database, because scan_replace fails on ASAP7. Both have only QN.
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  # Stop on flops that cannot join a chain
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]]} {
      error "[$inst getName] ([$master getName]) has no scan equivalent"
    }
  }
  puts "Scan: swapped $swapped flops to SDFH"
  return $swapped
}

# Order one chain's flops as a U: down the west half of its strip and up
# the east half, in serpentine rows, so that both ends lie at the north edge.
proc scan_order_strip {flops row_height} {
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle_x} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }

  set ordered {}
  foreach {half direction} [list $west down $east up] {
    set rows {}
    foreach flop $half {
      dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set row_keys [lreverse $row_keys]
    }
    set eastward 1
    foreach key $row_keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set eastward [expr {!$eastward}]
    }
  }
  return $ordered
}

# Stitch all SDFH flops into equal chains by location. Chain k takes the
# k-th strip from the west, counted by the order of its scan_in pins.
# The RTL ties scan_out low; those ties are removed.
proc scan_stitch {in_port out_port chain_count {never_last ""}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                       [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]

  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_term [$block findBTerm "$in_port\[$chain\]"]
    set out_term [$block findBTerm "$out_port\[$chain\]"]
    lassign [$in_term getFirstPinLocation] placed pin_x pin_y
    lappend chains [list $pin_x $chain $in_term $out_term]
  }
  set chains [lsort -integer -index 0 $chains]

  set first 0
  set strip 0
  foreach chain_entry $chains {
    lassign $chain_entry pin_x chain in_term out_term
    set last [expr {($strip + 1) * $total / $chain_count}]
    set members [lrange $flops $first [expr {$last - 1}]]
    set first $last
    incr strip

    set ordered [lmap flop [scan_order_strip $members $row_height] {lindex $flop 0}]
    if {$never_last ne ""} {
      for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
        if {![string match $never_last [[lindex $ordered $index] getName]]} {
          break
        }
      }
      set keep [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
      lappend ordered $keep
    }

    # Drive the chain from its scan_in pin
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $in_net
    }
    set source_net $in_net
    foreach inst $ordered {
      [$inst findITerm SI] connect $source_net
      set qn_term [$inst findITerm QN]
      set source_net [$qn_term getNet]
      if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "scan_net_[$inst getName]"]
        $qn_term connect $source_net
      }
    }

    # Replace the tie on scan_out with the last flop
    set tie_net [$out_term getNet]
    $out_term disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    $out_term connect $source_net
    puts [format "Scan: chain %d has %d flops, %s to %s" $chain [llength $ordered] \
            [$in_term getName] [$out_term getName]]
  }
}

# Give every bit of a scan output bus a buffer of its own beside its pin,
# so that the port sees one cell and never the net of the chain's last flop,
# which may drive logic too. A buffer that already drove the port alone is
# replaced, so that every scan output ends alike.
proc scan_buffer_outputs {out_port} {
  set block [ord::get_db_block]
  set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set core [$block getCoreArea]

  set terms {}
  foreach term [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$term getName] -> bus chain] && $bus eq $out_port} {
      lappend terms [list $chain $term]
    }
  }
  if {![llength $terms]} {
    error "no bits of $out_port to buffer"
  }

  foreach entry [lsort -integer -index 0 $terms] {
    lassign $entry chain term
    set source_net [$term getNet]
    if {$source_net eq "NULL"} {
      error "[$term getName] is not connected"
    }
    $term disconnect

    # Take out a buffer that drove the port alone
    set iterms [$source_net getITerms]
    if {[llength $iterms] == 1 && [llength [$source_net getBTerms]] == 0
        && [[lindex $iterms 0] isOutputSignal]
        && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      set driver [[lindex $iterms 0] getInst]
      set old_net $source_net
      set source_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }

    set port_net [odb::dbNet_create $block "${out_port}_port_$chain"]
    set buffer [odb::dbInst_create $block $port_buffer "${out_port}_buffer_$chain"]
    $term connect $port_net
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $port_net

    # Place it inside the core next to the pin; legalization moves it onto a site
    lassign [$term getFirstPinLocation] placed pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2 * [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
