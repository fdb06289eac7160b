# Scan port buffers

# Place a buffer inside the core next to a port's pin; legalization moves
# it onto a site
proc place_beside_pin {buffer term} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$buffer getMaster]
  lassign [$term getFirstPinLocation] placed pin_x pin_y
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2 * [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Give every bit of a scan output bus a buffer of its own beside its pin,
# so that the port sees one cell and never the net of the chain's last flop,
# which may drive logic too. A buffer that already drove the port alone is
# replaced, so that every scan output ends alike.
proc scan_buffer_outputs {out_port} {
  set block [ord::get_db_block]
  set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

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

    place_beside_pin $buffer $term
  }
}

# Give every bit of a scan input bus a buffer of its own beside its pin,
# unless a single buffer already takes the port, so that no port net
# reaches a scan flop or the hold buffers put in front of one
proc scan_buffer_inputs {in_port} {
  set block [ord::get_db_block]
  set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

  set buffered 0
  foreach term [$block getBTerms] {
    if {![regexp {^(.*)\[(\d+)\]$} [$term getName] -> bus chain] || $bus ne $in_port} {
      continue
    }
    set port_net [$term getNet]
    if {$port_net eq "NULL"} {
      error "[$term getName] is not connected"
    }
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }

      # Drop a port buffer left without a load by the stitch
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set out_net [[$inst findITerm Y] getNet]
        set out_loads 0
        if {$out_net ne "NULL"} {
          set out_loads [expr {[llength [$out_net getITerms]] - 1 + [llength [$out_net getBTerms]]}]
        }
        if {$out_loads == 0} {
          odb::dbInst_destroy $inst
          if {$out_net ne "NULL"} {
            odb::dbNet_destroy $out_net
          }
          continue
        }
      }
      lappend loads $iterm
    }
    if {![llength $loads]} {
      error "[$term getName] drives nothing"
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }

    set load_net [odb::dbNet_create $block "${in_port}_load_$chain"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $load_net
    }
    set buffer [odb::dbInst_create $block $port_buffer "${in_port}_buffer_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $load_net

    place_beside_pin $buffer $term
    incr buffered
  }
  puts "Scan: $buffered $in_port bits given a buffer of their own"
}
