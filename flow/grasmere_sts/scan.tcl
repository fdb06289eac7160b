# grasmere_sts scan flops and chains of the top's own logic

# Swap every DFFHQN flop for the SDFH flop of the same drive and flavour,
# keeping its name and nets. Macros are left alone.
proc swap_top_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      if {[$master isSequential]} {
        error "[$inst getName] ([$master getName]) has no scan equivalent"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "Scan: swapped $swapped flops to SDFH"
}

# Follow a net back through buffers and inverters to the input port that drives it
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
          return ""
        }
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal]} {
            lappend inputs $pin
          }
        }
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Scan flops whose D a net reaches, through buffers and inverters
proc reached_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[reached_flops [$pin getNet]]
        }
      }
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

# Macro input pins that a net reaches, through buffers and inverters
proc reached_macro_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[reached_macro_pins [$pin getNet]]
        }
      }
    }
  }
  return $found
}

# Stitch chains by clock: chains 4 and 5 take the west and east halves of
# the clk flops, chain 6 the axi_clk flops. Each chain runs as a U from the
# north edge and back. The RTL ties the chains' scan_out low; those ties go.
#
# Each chain that the RTL threads through the tiles starts with the top's clk
# flop nearest its first tile's scan_in pin. The tile closes hold on its
# inputs with buffers, which left no room for the port's input delay on
# the way from scan_in to the tile's first scan flop.
proc stitch_top_chains {asynchronous_ports tile_chains} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set domains [dict create clk {} axi_clk {}]
  set first_stages {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
      error "[$inst getName] is clocked from '$clock', not from clk or axi_clk"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[source_port [[$inst findITerm D] getNet]] in $asynchronous_ports} {
      lappend first_stages $inst
    }
  }

  # Find each synchronizer's second stage
  set seconds {}
  foreach first $first_stages {
    set second [lindex [reached_flops [[$first findITerm QN] getNet]] 0]
    if {$second eq ""} {
      error "no second stage follows [$first getName]"
    }
    lappend seconds $second
  }

  # Take a head flop for each tile chain, never a synchronizer stage
  set heads {}
  foreach chain $tile_chains {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set tile_pins [reached_macro_pins [$in_term getNet]]
    if {[llength $tile_pins] != 1} {
      error "scan_in\[$chain\] reaches [llength $tile_pins] macro pins, not one"
    }
    set tile_pin [lindex $tile_pins 0]
    set box [$tile_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best -1
    set best_distance 0
    set index 0
    foreach flop [dict get $domains clk] {
      lassign $flop inst x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$inst ni $first_stages && $inst ni $seconds
          && ($best < 0 || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      error "no clk flop is left to head scan chain $chain"
    }
    set head [lindex [dict get $domains clk] $best 0]
    dict set domains clk [lreplace [dict get $domains clk] $best $best]
    dict set heads $chain [list $head $tile_pin]
  }

  set core [lsort -integer -index 1 [dict get $domains clk]]
  set half [expr {[llength $core] / 2}]
  set chains [dict create \
    4 [lrange $core 0 [expr {$half - 1}]] \
    5 [lrange $core $half end] \
    6 [dict get $domains axi_clk]]
  dict for {chain members} $chains {
    dict set chains $chain [lmap flop [scan_order_strip $members $row_height] {lindex $flop 0}]
  }

  # Move each synchronizer's first stage right ahead of its second stage,
  # so that no chain ends on a first stage
  foreach first $first_stages second $seconds {
    dict for {chain flops} $chains {
      set flops [lsearch -all -inline -not -exact $flops $first]
      set position [lsearch -exact $flops $second]
      if {$position >= 0} {
        set flops [linsert $flops $position $first]
      }
      dict set chains $chain $flops
    }
  }

  # Put each head flop between scan_in and its first tile
  dict for {chain entry} $heads {
    lassign $entry head tile_pin
    set scan_net [$tile_pin getNet]
    $tile_pin disconnect
    set scan_pin [$head findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $scan_net
    $tile_pin connect [[$head findITerm QN] getNet]
    puts [format "Scan: chain %d has 1 flop ahead of the tiles, %s to %s/%s" $chain \
            [$head getName] [[$tile_pin getInst] getName] [[$tile_pin getMTerm] getName]]
  }

  dict for {chain flops} $chains {
    if {![llength $flops]} {
      error "scan chain $chain has no flops"
    }
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set source_net [$in_term getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $source_net
    }
    foreach inst $flops {
      set scan_pin [$inst findITerm SI]
      if {[$scan_pin getNet] ne "NULL"} {
        $scan_pin disconnect
      }
      $scan_pin connect $source_net
      set source_net [[$inst findITerm QN] getNet]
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
    puts [format "Scan: chain %d has %d flops, %s to %s" $chain [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
}
