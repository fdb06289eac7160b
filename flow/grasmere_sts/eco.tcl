# grasmere_sts ECO on the routed database
#
# The clock-tree stage balances the tile trunk, the axi_clk chain and the
# boundary registers on placement estimates, which put the routed top's
# clk flops some 40 to 70 ps off. This round measures the gaps on the
# extracted routed wires, evens the tile clock pins, takes delay buffers out
# of the tile and axi_clk chains, and delays the top registers on tile paths
# that come early (review finding R7). Then setup is repaired at SS and hold
# at FF, with the hold margin for the 4 to 6 ps that flat timing reads worse
# than the top alone, and the changed nets are routed again in one detailed
# route.

source $::env(FLOW_LEVEL_DIR)/level.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_TOP)/boundary.tcl
source $::env(FLOW_COMMON)/eco_common.tcl

open_eco $build_dir/5_2_route.odb $build_dir/5_3_eco_before.spef 5_3_eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Arrival at one pin at each corner, midway between early and late, in ps
proc arrival {pin {clock clk}} {
  set found [pin_arrivals [list $pin] $clock]
  list [lindex [dict get $found ss] 0] [lindex [dict get $found ff] 0]
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The delay buffers of a chain, from the clock side, found by walking up
# from an instance's input through single-load buffers
proc delay_chain_above {inst_name} {
  set chain {}
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set inst [$driver getInst]
    if {$loads != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[string match clkbuf_delay_* [$inst getName]]} {
      set chain [linsert $chain 0 $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Mean delay of one buffer of a chain at each corner, in ps
proc chain_buffer_delay {chain clock} {
  if {![llength $chain]} {
    puts "ECO: no delay chain above the $clock trunk, so a buffer counts as 24 ps at SS and 15 ps at FF"
    return {24.0 15.0}
  }
  lassign [arrival [sta_pin [[lindex $chain 0] findITerm A]] $clock] ss_in ff_in
  lassign [arrival [sta_pin [[lindex $chain end] findITerm Y]] $clock] ss_out ff_out
  set count [llength $chain]
  list [expr {($ss_out - $ss_in) / $count}] [expr {($ff_out - $ff_in) / $count}]
}

# Take a buffer out of a chain: its loads go onto its input net
proc remove_chain_buffer {inst} {
  set block [ord::get_db_block]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  puts "ECO: removed [$inst getName] from [$input_net getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Put a chain of delay buffers in front of one pin, at the place of the
# pin's driver or at a place given as {x y}
set eco_count 0
proc delay_pin {iterm count {place ""}} {
  global eco_count
  set block [ord::get_db_block]
  set net [$iterm getNet]
  if {$place eq ""} {
    set place [[[$net getFirstOutput] getInst] getLocation]
  }
  lassign $place x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
                  clkbuf_eco_${eco_count}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clkbuf_eco_${eco_count}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
  puts "ECO: $count delay buffers in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  incr eco_count
}

# Range of a list of values
proc low_high {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Speed up the shared part of the tile trunk. Its routed wires come out
# slower than the clock tree step's estimate: on the placement of 172179c
# its six buffers from the clk pin reached the tile pins at 323.9 to 346.3
# ps at SS midway, against 315.2 to 321.8 ps on that of e0d235d, so that
# with the tile's own tree, up to 251.8 ps at the late arrival, the tile
# flops came near 625 ps. With every trunk buffer in SLVT the pins came
# about 45 ps earlier, which took the stations' registers, clocked with the
# tiles, well before the top's earliest. The buffers that every tile's path
# shares, other than the delay chain, take the SLVT cell of their size,
# which keeps its footprint and pins, so their wires stay as routed; every
# tile and the boundary registers' small trees below move together.
set block [ord::get_db_block]
set trunk {}
set tile_count 0
foreach pin [dict get [macro_clock_pins] tile] {
  incr tile_count
  set net [[$block findITerm [get_full_name $pin]] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {![string match clkbuf_delay_* [$inst getName]]} {
      dict incr trunk [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
dict for {name count} $trunk {
  if {$count < $tile_count} {
    dict unset trunk $name
  }
}
foreach name [dict keys $trunk] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_(L|R)$} $master {_SL} fast]} {
    continue
  }
  set fast_master [[ord::get_db] findMaster $fast]
  if {$fast_master eq "NULL"} {
    error "no cell $fast for $name"
  }
  $inst swapMaster $fast_master
  puts "ECO: tile trunk buffer $name, $master to $fast"
}
puts "ECO: [dict size $trunk] tile trunk buffers shared by all $tile_count tiles"

# Tile clock pins: bring the early ones up to the latest with delay buffers
set tile_pins [dict get [macro_clock_pins] tile]
set tile_chain [delay_chain_above clkbuf_tile]
lassign [chain_buffer_delay $tile_chain clk] tile_step_ss tile_step_ff
puts [format "ECO: tile chain of %d buffers, %.1f ps a buffer at SS, %.1f at FF" \
        [llength $tile_chain] $tile_step_ss $tile_step_ff]
set tile_ss {}
foreach pin $tile_pins {
  lappend tile_ss [lindex [arrival $pin] 0]
}
lassign [low_high $tile_ss] tile_low tile_high
set added {}
foreach pin $tile_pins time $tile_ss {
  set count [expr {int(round(($tile_high - $time) / $tile_step_ss))}]
  lappend added $count
  puts [format "ECO: %s clock pin at %.1f ps at SS, %.1f before the latest, %d buffers" \
          [get_full_name $pin] $time [expr {$tile_high - $time}] $count]
}

# Tile flops after the pins are evened: the pins' mean plus the added
# buffers' mean, plus the middle of the view's insertion
set added_mean [expr {[tcl::mathop::+ {*}$added] / double([llength $added])}]
foreach corner {ss ff} step [list $tile_step_ss $tile_step_ff] {
  set even_mean($corner) [expr {[tile_flop_mean $corner] + $added_mean * $step}]
}

# Take out as many tile chain buffers as bring the tile flops' mean closest
# to the top's clk flops at both corners, or add up to four below the chain
# (a negative count taken out). The boundary registers move with the tiles,
# so the spread over all flops would favour no count.
set tile_gap_ss [expr {$even_mean(ss) - [mean_clock_arrival clk ss]}]
set tile_gap_ff [expr {$even_mean(ff) - [mean_clock_arrival clk ff]}]
puts [format "ECO: tile flops after the top's clk flops by %.1f ps at SS, %.1f at FF" $tile_gap_ss $tile_gap_ff]
set best_removed 0
set best_gap ""
set counts {}
for {set removed 0} {$removed <= [llength $tile_chain]} {incr removed} {
  lappend counts $removed
}
foreach removed [concat $counts {-1 -2 -3 -4}] {
  set worst [expr {max(abs($tile_gap_ss - $removed * $tile_step_ss), abs($tile_gap_ff - $removed * $tile_step_ff))}]
  if {$best_gap eq "" || $worst < $best_gap} {
    set best_gap $worst
    set best_removed $removed
  }
}
puts [format "ECO: %d tile chain buffers out, tile flops %.1f ps from the top's at the worse corner" \
        $best_removed $best_gap]

# axi_clk: take out as many chain buffers as bring its registers closest to
# clk's at both corners
set axi_chain [delay_chain_above clkbuf_0_axi_clk]
lassign [chain_buffer_delay $axi_chain axi_clk] axi_step_ss axi_step_ff
set axi_gap_ss [expr {[mean_clock_arrival axi_clk ss] - [mean_clock_arrival clk ss]}]
set axi_gap_ff [expr {[mean_clock_arrival axi_clk ff] - [mean_clock_arrival clk ff]}]
puts [format "ECO: axi_clk chain of %d buffers, %.1f ps a buffer at SS, %.1f at FF; axi_clk after clk by %.1f ps at SS, %.1f at FF" \
        [llength $axi_chain] $axi_step_ss $axi_step_ff $axi_gap_ss $axi_gap_ff]
set axi_removed 0
set axi_best ""
set counts {}
for {set removed 0} {$removed < [llength $axi_chain]} {incr removed} {
  lappend counts $removed
}
foreach removed [concat $counts {-1 -2 -3 -4}] {
  set worst [expr {max(abs($axi_gap_ss - $removed * $axi_step_ss), abs($axi_gap_ff - $removed * $axi_step_ff))}]
  if {$axi_best eq "" || $worst < $axi_best} {
    set axi_best $worst
    set axi_removed $removed
  }
}
puts [format "ECO: %d axi_clk chain buffers out, %.1f ps from clk at the worse corner" $axi_removed $axi_best]

# Make the changes
foreach pin $tile_pins count $added {
  if {$count > 0} {
    set tile [get_full_name [$pin instance]]
    delay_pin [$block findITerm [get_full_name $pin]] $count
    regexp {(\d+)$} $tile -> tile_index
    set edge_root [$block findInst clkbuf_edge_$tile_index]
    if {$edge_root eq "NULL"} {
      error "no clock tree clkbuf_edge_$tile_index for the registers on $tile's paths"
    }
    delay_pin [$edge_root findITerm A] $count
  }
}
if {$best_removed < 0} {
  delay_pin [[$block findInst clkbuf_tile] findITerm A] [expr {-$best_removed}]
} else {
  foreach inst [lrange $tile_chain [expr {[llength $tile_chain] - $best_removed}] end] {
    remove_chain_buffer $inst
  }
}
if {$axi_removed < 0} {
  delay_pin [[$block findInst clkbuf_0_axi_clk] findITerm A] [expr {-$axi_removed}]
} else {
  foreach inst [lrange $axi_chain [expr {[llength $axi_chain] - $axi_removed}] end] {
    remove_chain_buffer $inst
  }
}
report_top_clocks 5_3_eco_clock_edits

# Plan, for each top register on a tile path that comes late, a move one
# level up its clock tree onto the input net of the buffer that drives it,
# with as many delay buffers as bring it back inside its window at both
# corners. The plan is made on the extracted wires before any edit.
proc plan_late_registers {bounds} {
  set registers [top_register_clocks]
  set plan {}
  set names [dict keys $bounds]
  set arrivals [pin_arrivals [lmap name $names {dict get $registers $name}] clk]
  foreach name $names ss [dict get $arrivals ss] ff [dict get $arrivals ff] {
    set late 0
    foreach corner {ss ff} time [list $ss $ff] {
      lassign [dict get $bounds $name $corner] low high
      if {$time < $low} {
        set late 0
        break
      }
      if {$time > $high} {
        set late 1
      }
    }
    if {!$late} {
      continue
    }
    set iterm [sta::sta_to_db_pin [dict get $registers $name]]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      puts "Boundary: $name comes late, and its clock is driven by no buffer"
      continue
    }
    # A register on a leaf of its own lies more than 30 um from its small
    # tree's other registers (the clock-tree stage). Moved without its leaf
    # onto the long net above (until 8745b87), two such registers read 20 ps
    # of hold margin here and -8.3 ps at the final stage (f9e83ef); kept on
    # its leaf (until e577378), station 7's core_srch_valid read 5.4 ps past
    # its window here and 34.0 ps across tile 7's srch_valid in flat timing.
    # Its leaf now moves up whole like any other (move_leaf_up below), so
    # the leaf stays beside it and only the leaf's input wire changes.
    if {[string match *_far_* [$buffer getName]]} {
      puts [format "Boundary: %s late at %.1f ps at SS, on its own leaf %s, which moves up" \
              $name $ss [$buffer getName]]
    }
    lassign [arrival [sta_pin [$buffer findITerm A]]] up_ss up_ff
    set count 0
    foreach corner {ss ff} up [list $up_ss $up_ff] step {24.0 15.0} {
      lassign [dict get $bounds $name $corner] low high
      set count [expr {max($count, int(ceil(($low - $up) / $step)))}]
    }
    dict set plan $name [list $iterm [$buffer findITerm A] $count]
    puts [format "Boundary: %s late at %.1f ps at SS, %.1f ps above its buffer %s; %d delay buffers" \
            $name $ss $up_ss [$buffer getName] $count]
  }
  return $plan
}

# Bring the top registers on tile paths inside their windows: late ones one
# level up their clock trees, early ones behind delay buffers. The changed
# nets lose their extracted wires until the final stage, so the windows keep
# 6 ps inside the limit.
read_boundary_windows $::env(FLOW_BOUNDARY_TABLES)
set bounds [register_bounds 6.0]
set late_plan [plan_late_registers $bounds]
delay_early_registers $bounds 3 {}
# A late register behind a delay buffer moves onto that buffer's input net,
# and a buffer left without a load is taken out. A late register on a small
# tree's leaf keeps a leaf beside it: the leaf, or a copy of it for a part
# of its registers, moves onto the input net of the buffer above, which
# takes the same one buffer off the path. Hanging the registers straight on
# the leaf's input net instead (until 8745b87) loaded that net, whose
# changed wire the round reads as having no length, with up to 15 spread
# registers: at 8745b87 the far leaf on such a net came 56 ps later at SS
# than the round read, and two of the registers' clock edges were over
# 60 ps at TT.
proc move_leaf_up {leaf names registers} {
  set block [ord::get_db_block]
  set leaf_net [[$leaf findITerm Y] getNet]
  set above [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
    puts "Boundary: [$leaf getName] has no buffer above it, so its [llength $names] late registers stay"
    return 0
  }
  set above_net [[[$above getInst] findITerm A] getNet]
  set loads 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == [llength $names]} {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $above_net
    puts "Boundary: leaf [$leaf getName] with its $loads late registers moved onto the input of [[$above getInst] getName]"
    return [llength $names]
  }
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[[sta::sta_to_db_pin [dict get $registers $name]] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $names]
  set copy_name [$leaf getName]_up
  set copy [odb::dbInst_create $block [$leaf getMaster] $copy_name]
  $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $above_net
  set copy_net [odb::dbNet_create $block ${copy_name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach name $names {
    set iterm [sta::sta_to_db_pin [dict get $registers $name]]
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts "Boundary: $count of the $loads registers of leaf [$leaf getName] moved onto a copy of it on the input of [[$above getInst] getName]"
  return $count
}

set registers [top_register_clocks]
set by_leaf {}
set moved 0
dict for {name entry} $late_plan {
  lassign $entry iterm parent_pin count
  set buffer [$parent_pin getInst]
  if {[string match clkbuf_edge_* [$buffer getName]]} {
    dict lappend by_leaf [$buffer getName] $name
    continue
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [$parent_pin getNet]
  incr moved

  # Take out a delay buffer that the move leaves without a load
  if {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    set buffer [[lindex [$old_net getITerms] 0] getInst]
    puts "Boundary: [$buffer getName] left without a load, taken out"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
  }
}
set stayed {}
dict for {leaf_name names} $by_leaf {
  set count [move_leaf_up [$block findInst $leaf_name] $names $registers]
  incr moved $count
  if {$count == 0} {
    lappend stayed {*}$names
  }
}
dict for {name entry} $late_plan {
  lassign $entry iterm parent_pin count
  if {$name in $stayed} {
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    delay_register_clock [dict get $registers $name]
  }
}
puts "Boundary: $moved of [dict size $late_plan] late registers moved one level up their clock trees"
report_top_clocks 5_3_eco_boundary_edits

# Raise the top's earliest clk registers. The top's register tree spreads
# about 100 ps between the branch near its root and the feeder's far west
# branch, and its earliest registers decide the skew over both levels: on
# the layout of e0d235d flat timing read 508.1 to 618.6 ps at the late
# arrival at SS, from the input stage's polarity store to the feeder's
# window registers. A leaf buffer with a register more than span before
# the latest arrival over both levels at SS (the top's registers and the
# tile flops by the views) gets delay buffers beside it at its input, 24 ps
# each at SS and 15 at FF, as many as bring its earliest register up to
# that floor, and fewer where its latest register would come within room of
# the latest arrival at either corner. Registers on tile paths keep their
# windows, and registers on port paths keep the budgets that count from the
# mean, so their leaves are left.
proc raise_early_leaves {span room exclude} {
  global tile_views
  set block [ord::get_db_block]
  set registers [top_register_clocks]
  set names [dict keys $registers]
  set arrivals [pin_arrivals [dict values $registers] clk]
  set tile_pins [pin_arrivals [dict get [macro_clock_pins] tile] clk]
  foreach corner {ss ff} {
    lassign [tile_view_insertion $tile_views/sts_tile_$corner.lib] early late
    set latest [expr {max([tcl::mathfunc::max {*}[dict get $arrivals $corner]],
                          [tcl::mathfunc::max {*}[dict get $tile_pins $corner]] + $late)}]
    dict set latests $corner $latest
  }
  set floor [expr {[dict get $latests ss] - $span}]
  puts [format "Raise: latest arrival over both levels %.1f ps at SS and %.1f ps at FF, floor %.1f ps at SS" \
          [dict get $latests ss] [dict get $latests ff] $floor]
  set leaves {}
  foreach name $names ss [dict get $arrivals ss] ff [dict get $arrivals ff] {
    set iterm [sta::sta_to_db_pin [dict get $registers $name]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [[$driver getInst] getName]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]] || [dict exists $exclude $name]} {
      dict set leaves $leaf skip 1
    }
    foreach corner {ss ff} time [list $ss $ff] {
      if {![dict exists $leaves $leaf $corner] || $time > [dict get $leaves $leaf $corner]} {
        dict set leaves $leaf $corner $time
      }
    }
    if {![dict exists $leaves $leaf low] || $ss < [dict get $leaves $leaf low]} {
      dict set leaves $leaf low $ss
    }
    dict set leaves $leaf names [concat [expr {[dict exists $leaves $leaf names] ? [dict get $leaves $leaf names] : {}}] \
                                   [list $name]]
  }
  set raised 0
  set raised_leaves 0
  dict for {leaf_name entry} $leaves {
    if {[dict exists $entry skip]} {
      continue
    }
    if {[dict get $entry low] >= $floor} {
      continue
    }
    set count [expr {int(ceil(($floor - [dict get $entry low]) / 24.0))}]
    foreach corner {ss ff} step {24.0 15.0} {
      set most [expr {int(floor(([dict get $latests $corner] - [dict get $room $corner] - [dict get $entry $corner]) / $step))}]
      set count [expr {min($count, $most)}]
    }
    if {$count < 1} {
      continue
    }
    set leaf [$block findInst $leaf_name]
    delay_pin [$leaf findITerm A] $count [$leaf getLocation]
    incr raised_leaves
    incr raised [llength [dict get $entry names]]
    puts [format "Raise: %s, %d registers at %.1f to %.1f ps at SS, %d delay buffers" \
            $leaf_name [llength [dict get $entry names]] [dict get $entry low] [dict get $entry ss] $count]
  }
  puts "Raise: $raised registers on $raised_leaves leaves raised"
}

set exclude $bounds
foreach port [get_ports {smp_* pol_valid pol_sign pol_first pol_seg tpl_valid tpl_last tpl_i tpl_q res_ready}] {
  foreach other [get_fanout -from $port -endpoints_only -flat] {
    dict set exclude [get_full_name [$other instance]] 1
  }
}
foreach port [get_ports {pol_ready tpl_ready res_valid res_data res_report res_last}] {
  foreach other [get_fanin -to $port -startpoints_only -flat] {
    dict set exclude [get_full_name [$other instance]] 1
  }
}
raise_early_leaves 88.0 {ss 20.0 ff 10.0} $exclude

# Speed up the branches of the top's register tree that hold only its
# latest registers. The feeder's window registers hang on a branch some
# 270 um west of the root and set the insertion delay (618.6 ps at the late
# arrival at SS on the layout of e0d235d, 572.4 ps midway in its ECO round).
# Every clock buffer above a top register whose registers below all lie
# within window of the latest top register at SS takes the SLVT cell of its
# size, which has the same footprint and pins, so its wires stay as routed.
# Branches with registers on tile or port paths are left.
proc speed_late_branches {window exclude} {
  set block [ord::get_db_block]
  set registers [top_register_clocks]
  set names [dict keys $registers]
  set arrivals [dict get [pin_arrivals [dict values $registers] clk] ss]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set below {}
  foreach name $names time $arrivals {
    set net [[sta::sta_to_db_pin [dict get $registers $name]] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set buffer [$inst getName]
      if {![dict exists $below $buffer low] || $time < [dict get $below $buffer low]} {
        dict set below $buffer low $time
      }
      if {[dict exists $exclude $name]} {
        dict set below $buffer fixed 1
      }
      dict set below $buffer count [expr {[dict exists $below $buffer count] ? [dict get $below $buffer count] + 1 : 1}]
      set net [[$inst findITerm A] getNet]
    }
  }
  set swapped 0
  dict for {buffer entry} $below {
    if {[dict exists $entry fixed] || [dict get $entry low] < $latest - $window} {
      continue
    }
    set inst [$block findInst $buffer]
    set master [[$inst getMaster] getName]
    if {![regsub {_(L|R)$} $master {_SL} fast]} {
      continue
    }
    set fast_master [[ord::get_db] findMaster $fast]
    if {$fast_master eq "NULL"} {
      error "no cell $fast for $buffer"
    }
    $inst swapMaster $fast_master
    incr swapped
    puts [format "Speed: %s, %d registers from %.1f ps at SS, %s to %s" $buffer [dict get $entry count] \
            [dict get $entry low] $master $fast]
  }
  puts [format "Speed: %d clock buffers above registers within %.1f ps of the latest, %.1f ps at SS" \
          $swapped $window $latest]
}
speed_late_branches 40.0 $exclude
report_top_clocks 5_3_eco_raised

# Repair setup at SS and hold at FF. The repaired nets carry estimated
# wires until the final stage extracts them: at 25570bf the final stage read
# 10.9 ps less setup slack (+10.8 to -0.1 ps) and 13.5 ps less hold slack
# (+12.0 to -1.5 ps) than this round did after its repairs, so the margins
# are 20 ps
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 20
report_stage 5_3_eco_repaired
boundary_misses $bounds "after the repairs"

close_eco 5_3_eco
