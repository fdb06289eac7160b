# grasmere_sts repair round on the ECO round's routed database
#
# The ECO round edits the clock tree and judges its repairs before the
# changed clock nets have wires: at 8745b87 it reckoned +20.0 ps of hold and
# the final stage's extraction read -24.8 ps, at a register whose clock net
# the round had changed. This round reads the ECO round's routed wires,
# extracted in a session of their own, and repairs setup at SS and hold at
# FF with small margins, without touching the clock tree, so that only the
# few nets of its own buffers are judged without wires.

source $::env(FLOW_LEVEL_DIR)/level.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/eco_common.tcl

open_eco $build_dir/5_3_eco.odb $build_dir/5_4_repair_before.spef 5_4_repair

# Wire entries of every routed signal net
proc wire_entries {} {
  set entries {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set entries [$net getName] [$wire length]
    }
  }
  return $entries
}
set ::wires_before [wire_entries]

# The ECO round evens the tile clock pins with delay buffers that it sizes
# before their wires exist. In the build of 2070fff it put one in front of
# tiles 4 and 5 (and their boundary trees) for 21.9 and 24.1 ps, and on the
# routed wires those two pins came at 354.6 and 350.6 ps at SS midway, while
# the other six read 328.6 to 335.0 ps, so that the tile flops' late arrival
# came near 630 ps. A tile whose pin, behind such buffers, comes after the
# latest pin without them loses them, and so does its boundary tree, so that
# the two stay together for the windows below.
proc take_out_tile_delays {} {
  set block [ord::get_db_block]
  set pins [dict get [macro_clock_pins] tile]
  set arrivals [dict get [pin_arrivals $pins clk] ss]
  set plain {}
  set delayed {}
  foreach pin $pins time $arrivals {
    set iterm [$block findITerm [get_full_name $pin]]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match clkbuf_eco_* [$driver getName]]} {
      lappend delayed [list $iterm $time]
    } else {
      lappend plain $time
    }
  }
  if {![llength $plain] || ![llength $delayed]} {
    puts "Tiles: no tile clock pin behind the ECO round's delay buffers to compare"
    return
  }
  set latest [tcl::mathfunc::max {*}$plain]
  foreach entry $delayed {
    lassign $entry iterm time
    if {$time <= $latest} {
      continue
    }
    regexp {(\d+)$} [[$iterm getInst] getName] -> index
    set edge [$block findInst clkbuf_edge_$index]
    if {$edge eq "NULL"} {
      error "no clkbuf_edge_$index for [[$iterm getInst] getName]"
    }
    foreach target [list $iterm [$edge findITerm A]] {
      while {[string match clkbuf_eco_* [[set buffer [[[$target getNet] getFirstOutput] getInst]] getName]]} {
        set input_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm Y] getNet]
        foreach load [$output_net getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $input_net
          }
        }
        puts "Tiles: [$buffer getName] taken out from in front of [[$target getInst] getName]"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
      }
    }
    puts [format "Tiles: %s at %.1f ps at SS, after the latest pin without delay buffers, %.1f ps" \
            [[$iterm getInst] getName] $time $latest]
  }
}
take_out_tile_delays

# A top register on a tile path that comes after its window moves onto a
# clock net of the other registers on tile paths, within most_um, whose
# register nearest to it lies inside its window at both corners, 1 ps inside
# the early side and 2 ps inside the late side. Of those nets it takes the
# one whose SS arrival is nearest to 6 ps inside the late side, which moves
# its clock the least while keeping 9 ps of the limit for the stub and for
# the few ps that flat timing reads worse than this round. Its pin then
# hangs on a routed net whose arrival is known. A buffer that the move
# leaves without a load stays where it is, on its input net, and only its
# output net goes: taking it out would change the pins of its input net,
# whose wires would then be routed again, and the incremental routing of
# this round does not keep a clock net to the clock layers. In the build of
# 0034a72 the round took out u_input_stage.port_sample[14]'s own leaf
# buffer, clkbuf_leaf_4_clk; its parent net (clknet_6_1__leaf_clk, 21 other
# leaf buffers) was routed again with a quarter of its length on M2, and
# the leaf below it that clocks u_feeder.window_sign[12] came 15.8 ps later
# at SS, so that flat timing read that register at 618.9 ps late (limit
# 595) with a skew of 102.0 ps (limit 100). The clock nets of the registers
# named in others are candidates too.
proc move_late_registers {bounds most_um {others {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [top_register_clocks]
  set movers [dict keys $bounds]
  set names $movers
  foreach name $others {
    if {![dict exists $bounds $name]} {
      lappend names $name
    }
  }
  set arrivals [pin_arrivals [lmap name $names {dict get $registers $name}] clk]
  set places {}
  set members {}
  foreach name $names ss [dict get $arrivals ss] ff [dict get $arrivals ff] {
    set iterm [sta::sta_to_db_pin [dict get $registers $name]]
    lassign [[$iterm getInst] getLocation] x y
    dict set places $name [list $iterm $x $y $ss $ff]
    dict lappend members [[$iterm getNet] getName] $name
  }
  set moved 0
  set late 0
  foreach name $movers {
    lassign [dict get $places $name] iterm x y ss ff
    lassign [dict get $bounds $name ss] low_ss high_ss
    lassign [dict get $bounds $name ff] low_ff high_ff
    if {$ss <= $high_ss && $ff <= $high_ff} {
      continue
    }
    incr late
    set net [$iterm getNet]
    set best ""
    set best_distance 0.0
    set best_times {}
    dict for {net_name others} $members {
      if {$net_name eq [$net getName]} {
        continue
      }
      set nearest ""
      foreach other $others {
        lassign [dict get $places $other] - other_x other_y other_ss other_ff
        set distance [expr {hypot($other_x - $x, $other_y - $y) / double($dbu)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $other_ss $other_ff]
        }
      }
      lassign $nearest distance other_ss other_ff
      if {$distance > $most_um} {
        continue
      }
      if {$other_ss < $low_ss + 1.0 || $other_ss > $high_ss - 2.0
          || $other_ff < $low_ff + 1.0 || $other_ff > $high_ff - 2.0} {
        continue
      }
      set off [expr {abs($other_ss - ($high_ss - 6.0))}]
      if {$best ne ""} {
        set best_off [expr {abs([lindex $best_times 0] - ($high_ss - 6.0))}]
        if {$off > $best_off || ($off == $best_off && $distance >= $best_distance)} {
          continue
        }
      }
      set best $net_name
      set best_distance $distance
      set best_times [list $other_ss $other_ff]
    }
    if {$best eq ""} {
      puts [format "Boundary: %s late at %.1f ps at SS, and no clock net within %.0f um lies inside its window" \
              $name $ss $most_um]
      continue
    }
    set old_name [$net getName]
    $iterm disconnect
    $iterm connect [$block findNet $best]
    dict set members $old_name [lsearch -all -inline -not -exact [dict get $members $old_name] $name]
    dict lappend members $best $name
    incr moved
    puts [format "Boundary: %s late at %.1f ps at SS (window to %.1f), moved from %s onto %s, %.1f um from a register at %.1f ps" \
            $name $ss $high_ss $old_name $best $best_distance [lindex $best_times 0]]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set buffer [[lindex [$net getITerms] 0] getInst]
      set input_nets {}
      foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal] && [$buffer_iterm getNet] ne "NULL"} {
          lappend input_nets [[$buffer_iterm getNet] getName]
        }
      }
      puts "Boundary: [$buffer getName] left without a load, kept on its input net $input_nets without an output net"
      dict unset members $old_name
      odb::dbNet_destroy $net
    }
  }
  puts "Boundary: $moved of $late late registers moved onto a clock net inside their windows"
}

# The ECO round judges its clock edits before the changed clock nets have
# wires. Here they have their routed wires, so a top register on a tile
# path that now comes after its window moves onto a nearby clock net inside
# it, and one that comes before its window gets delay buffers at its clock
# pin (placed beside it, so that the leaf net keeps its wire), with 3 ps of
# the limit kept for the stubs that have no wires until the final stage.
# Until this round moved late registers, the repair round of e0d235d left
# station 7's core_rd_data[5] 4.7 ps after its window, and flat timing read
# 35.3 ps across u_tile_7/rd_valid against 30.
source $::env(FLOW_TOP)/boundary.tcl
read_boundary_windows $::env(FLOW_BOUNDARY_TABLES)
set bounds [register_bounds 3.0]
boundary_misses $bounds "before the moves"
move_late_registers $bounds 25.0
delay_early_registers $bounds 2 {}

# Sign-off holds every register on a data port path within 5% of the period
# (50.08 ps) of those registers' mean clock arrival (port_skew), since the
# port budgets count from the mean. The clock-tree step only delays early
# port registers. In the build of 7c38589 the tree builder gave
# u_input_stage.port_sample[14], placed 64 um from the other port_sample
# registers, a leaf buffer of its own under a far parent, and sign-off read
# it 62.4 ps after the mean at SS. A port register later than the mean by
# more than the limit less a 10 ps margin moves onto a clock net of any top
# register within 25 um whose nearest register lies inside that window. On
# that build's ECO database, port_sample[14] (571.2 ps at SS, window to
# 548.6 ps) would move onto a tile boundary net 24.3 um away at 530.6 ps.
proc port_register_bounds {margin tile_bounds} {
  set half [expr {0.05 * 1001.6 - $margin}]
  set registers [top_register_clocks]
  set means {}
  foreach corner {ss ff} {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  set bounds {}
  foreach port [get_ports {smp_* pol_valid pol_sign pol_first pol_seg tpl_valid tpl_last tpl_i tpl_q res_ready}] {
    foreach other [get_fanout -from $port -endpoints_only -flat] {
      set name [get_full_name [$other instance]]
      if {![dict exists $registers $name] || [dict exists $tile_bounds $name]} {
        continue
      }
      foreach corner {ss ff} {
        set mean [dict get $means $corner]
        dict set bounds $name $corner [list [expr {$mean - $half}] [expr {$mean + $half}]]
      }
      if {![dict exists $bounds $name pins]} {
        dict set bounds $name pins {}
      }
      dict set bounds $name pins [lsort -unique [concat [dict get $bounds $name pins] [get_full_name $port]]]
    }
  }
  if {![dict size $bounds]} {
    error "no top register captures from the core's data input ports"
  }
  return $bounds
}
set port_bounds [port_register_bounds 10.0 $bounds]
boundary_misses $port_bounds "before the moves" "top registers on input port paths"
move_late_registers $port_bounds 25.0 [dict keys [top_register_clocks]]
boundary_misses $port_bounds "after the moves" "top registers on input port paths"
report_top_clocks 5_4_repair_boundary_edits

# The ECO round repairs slew on the changed nets before they have wires. At
# 833b99f the routed wires of one scan_en branch in the feeder read 321.1 ps
# at SS against the library's 320 ps (six SE pins): the stage reports list
# such pins, but no stage stops on them, and the whole run failed on them.
# Here every net but this round's own has its routed wires, so slew and
# capacitance are repaired with the 10% margin that global route keeps for
# wires not yet drawn; 70 pins read over 288 ps on that build, so the
# margin touches a few nets only.
repair_design -slew_margin 10 -cap_margin 10

# Margins for the round's own new nets, which are short and have no wires
# until the final stage extracts them
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
report_stage 5_4_repair_repaired
boundary_misses $bounds "after the repairs"

# A repair that the resizer tries and takes back can leave a net with the
# pins and places that it had and without its wires (net _00034_ at
# b6bfa01), which close_eco, comparing pins, would not route again. Count
# such a net as changed, so that it is routed again globally and in detail.
set block [ord::get_db_block]
set lost {}
dict for {net_name entries} $::wires_before {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire length] != $entries} {
    dict set ::eco_nets $net_name "wires changed"
    lappend lost $net_name
  }
}
puts "Repair: [llength $lost] nets whose wires the repairs changed: [lrange $lost 0 19]"

close_eco 5_4_repair

# Stop on any signal net left without wires, whether or not close_eco ran
# the detailed router
if {![design_is_routed -verbose]} {
  write_db $build_dir/5_4_repair_open.odb
  error "nets without wires after 5_4_repair"
}
