# grasmere_sts clock tree and post-tree repair

source $::env(FLOW_TOP)/open.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_TOP)/clock_report.tcl
source $::env(FLOW_TOP)/boundary.tcl

open_top $build_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, the tree's middle layer. The platform's
# clock estimate of 51 ohm/um is for M2 and overbuilds the tree.
set_wire_rc -clock -layer M5

# Take the SRAM and tile clock pins off the clock, so that the tree builder
# clocks the registers alone. Left on, the tiles and SRAMs share one macro
# tree, whose branches put four tiles on one 260 um wire (92 ps apart) and
# clock the SRAMs 150 ps ahead of the flops that drive them.
set macro_pins {}
foreach master [concat $sram_masters sts_tile] {
  foreach inst [instances_of $master] {
    set iterm [$inst findITerm clk]
    dict lappend macro_pins $master $iterm
    $iterm disconnect
  }
}
puts "Clock: [llength [concat {*}[dict values $macro_pins]]] macro clock pins taken off the clock"

# Build the register trees from LVT buffers
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# Find every net of a clock tree, from the port down through its buffers
proc tree_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Add a placed buffer that drives a new clock net
proc new_clock_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Build a balanced binary tree of buffers over some clock pins and return
# the root's input. Each group is split in half across its longer side and
# gets its buffer at its centre, so every pin sees as many buffers and
# mirrored wires. After LEVELS splits, one leaf buffer drives its group.
proc build_trunk {iterms name {levels -1} {leaf_master BUFx8_ASAP7_75t_L}} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {[llength $iterms] == 1 || $levels == 0} {
    set buffer [new_clock_buffer $leaf_master $name $x $y]
    foreach iterm $iterms {
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    return [$buffer findITerm A]
  }
  set buffer [new_clock_buffer BUFx12_ASAP7_75t_L $name $x $y]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -indices [lmap x $xs y $ys {expr {$axis ? $y : $x}}]]
  set sorted [lmap index $order {lindex $iterms $index}]
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] side {0 1} {
    [build_trunk $part ${name}_$side [expr {$levels - 1}] $leaf_master] connect [[$buffer findITerm Y] getNet]
  }
  return [$buffer findITerm A]
}

# Drive a trunk's root from the clock port through buffers at most 100 um
# apart along the straight line between them. Left to repair_clock_nets,
# the port net's long wires got repair buffers that the balancing below
# then split between branches.
proc drive_from_port {root_input name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm clk] getNet]
  lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
  lassign [$root_input getAvgXY] found root_x root_y
  set length [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
  set steps [expr {int(ceil(double($length) / (100 * $dbu)))}]
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set x [expr {$port_x + ($root_x - $port_x) * $step / $steps}]
    set y [expr {$port_y + ($root_y - $port_y) * $step / $steps}]
    set buffer [new_clock_buffer BUFx12_ASAP7_75t_L ${name}_$step $x $y]
    $root_input connect [[$buffer findITerm Y] getNet]
    set root_input [$buffer findITerm A]
  }
  $root_input connect $port_net
  puts [format "Clock: %s driven from the clk port through %d buffers over %.0f um" $name \
          [expr {$steps - 1}] [expr {double($length) / $dbu}]]
}

# Clock the tiles and the buffer SRAMs from trunks of their own off the
# clock pin, to be delayed to the registers' arrival below
drive_from_port [build_trunk [dict get $macro_pins sts_tile] clkbuf_tile] clkbuf_spine_tile
drive_from_port [build_trunk [dict get $macro_pins fakeram_256x64] clkbuf_ram] clkbuf_spine_ram

# Hang the template SRAM on the leaf net of the nearest register, so it is
# clocked with the flops around it
set template_pin [lindex [dict get $macro_pins fakeram7_256x32] 0]
lassign [$template_pin getAvgXY] found x y
set nearest ""
foreach net [tree_nets clk] {
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {![$load isInputSignal] || ![$master isSequential] || [$master isBlock]} {
      continue
    }
    lassign [$load getAvgXY] found load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
}
$template_pin connect $nearest
puts [format "Clock: template SRAM hung on %s, %.1f um from its nearest flop" [$nearest getName] \
        [expr {double($best) / $dbu}]]
repair_clock_nets
estimate_parasitics -placement
detailed_placement

# Time the built tree with clock wires of 25 ohm and 0.11 fF a micron, which
# is what the routed top's extraction gave for its clock nets with their
# double spacing. The M5 figures put the top's clk flops 71 ps later than
# the extracted wires did.
set_wire_rc -clock -resistance 0.025 -capacitance 0.11

# Read the constraints again with the tree built, so that the port delays
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Add a placed buffer between a clock net and a new one
proc add_clock_buffer {master_name name x y input_net} {
  set buffer [new_clock_buffer $master_name $name $x $y]
  [$buffer findITerm A] connect $input_net
  return [[$buffer findITerm Y] getNet]
}

# Move leaves that come more than 50 ps after the registers' mean onto the
# input net of the nearest leaf buffer that is on time. The tree builder
# buffers long wires after it has balanced the tree, which left the feeder's
# corner about 100 ps late.
set leaf_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict lappend leaf_times [get_full_name [get_nets -of_objects $pin]] [expr {[dict get $corners ss] * 1e12}]
}
set register_mean [mean_clock_arrival clk ss]
set late {}
set on_time {}
dict for {name times} $leaf_times {
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {$mean > $register_mean + 50.0} {
    lappend late $driver
  } elseif {$mean < $register_mean + 20.0} {
    lappend on_time $driver
  }
}
foreach leaf $late {
  lassign [$leaf getLocation] x y
  set nearest ""
  foreach other $on_time {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  set input [$leaf findITerm A]
  $input disconnect
  $input connect [[$nearest findITerm A] getNet]
  puts [format "Clock: late leaf %s moved beside %s, %.1f um away" [$leaf getName] [$nearest getName] \
          [expr {double($best) / $dbu}]]
}
estimate_parasitics -placement

# Sort the nets of each clock tree into branch nets, which drive buffers,
# and leaf nets, which drive only sinks
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]}
}

# Move registers that the tree builder hung on branch nets onto the nearest
# leaf net of their clock. A branch net carries long wires to its buffers,
# and a register on one had 100 ps of clock slew at TT against 60.
foreach port {clk axi_clk} {
  set branch_loads {}
  set leaves {}
  foreach net [tree_nets $port] {
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      } elseif {[is_register_clock $iterm]} {
        lappend registers $iterm
      }
    }
    if {$buffers > 0} {
      lappend branch_loads {*}$registers
    } elseif {[llength $registers] && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  foreach iterm $branch_loads {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach net $leaves {
      lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
    $iterm disconnect
    $iterm connect $nearest
    puts [format "Clock: %s moved from a branch net to leaf net %s, %.1f um from its buffer" \
            [[$iterm getInst] getName] [$nearest getName] [expr {double($best) / $dbu}]]
  }
}
estimate_parasitics -placement

# Put a chain of delay buffers in front of some loads, one chain for the
# loads of each net
set chain_count 0
proc delay_loads {loads count} {
  global chain_count
  if {![llength $loads]} {
    error "no loads to delay"
  }
  set by_net {}
  foreach iterm $loads {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set block [ord::get_db_block]
  dict for {net_name net_loads} $by_net {
    set net [$block findNet $net_name]
    lassign [[[lindex $net_loads 0] getInst] getLocation] x y
    foreach iterm $net_loads {
      $iterm disconnect
    }
    for {set index 0} {$index < $count} {incr index} {
      set net [add_clock_buffer BUFx4_ASAP7_75t_L clkbuf_delay_${chain_count}_$index $x $y $net]
    }
    foreach iterm $net_loads {
      $iterm connect $net
    }
    incr chain_count
  }
}

# Delay one side until a gap, measured at SS, is within half a buffer. The
# gap command gives how far the second side stands before the first, and the
# loads command gives the loads that delay the first or the second side.
proc balance {label gap_command loads_command} {
  set gap [{*}$gap_command]
  puts [format "Clock: %s, %.1f ps before the tree's reference at SS" $label $gap]
  for {set round 0} {abs($gap) > 12.0} {incr round} {
    if {$round == 6} {
      error "$label still $gap ps apart after $round rounds of delay buffers"
    }
    set count [expr {max(1, int(round(abs($gap) / 24.0)))}]
    delay_loads [{*}$loads_command [expr {$gap > 0 ? "second" : "first"}]] $count
    estimate_parasitics -placement
    set gap [{*}$gap_command]
    puts [format "Clock: %s, %.1f ps after %d more delay buffers" $label $gap $count]
  }
}

# Tell whether a tree branch, from one load of a net down, reaches an
# instance of some masters, and whether it reaches any other sink. The
# registers on a tile's small tree count with the tiles.
set tile_side {}
proc branch_kinds {iterm masters} {
  set has_master 0
  set has_other 0
  set insts [list [$iterm getInst]]
  for {set index 0} {$index < [llength $insts]} {incr index} {
    set inst [lindex $insts $index]
    set master [[$inst getMaster] getName]
    if {$master in $masters || ("sts_tile" in $masters && [dict exists $::tile_side [$inst getName]])} {
      set has_master 1
    } elseif {[string match BUF* $master]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend insts [$load getInst]
        }
      }
    } else {
      set has_other 1
    }
  }
  return [list $has_master $has_other]
}

proc port_loads {port} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow a clock from its port through single buffers to the net where it
# first branches, and return that net's loads
proc branch_loads {port} {
  set loads [port_loads $port]
  while {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set next {}
    foreach iterm [[[[[lindex $loads 0] getInst] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend next $iterm
      }
    }
    set loads $next
  }
  return $loads
}

# Split the clock's branches into those that reach only some masters
# (second) and those that reach none of them (first). A branch that reaches
# both, such as a delay chain put in front of one side earlier, is followed
# down to where the two part.
proc side_loads {masters side} {
  set loads {}
  set pending [branch_loads clk]
  while {[llength $pending]} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lassign [branch_kinds $iterm $masters] has_master has_other
    if {$has_master && $has_other} {
      foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pending $load
        }
      }
    } elseif {$has_master == ($side eq "second")} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock the top registers on tile paths from a small tree of their own on
# the net of their tile's clock pin, so that the top's trunk carries them
# and the tile together and only the small tree must match the tile's own
# insertion. Each register's window is a margin inside the 30 ps limit.
read_boundary_windows $::env(FLOW_BOUNDARY_TABLES)
set boundary_margin 8.0
set found [boundary_registers]
set registers [top_register_clocks]
set owners {}
dict for {tile names} $found {
  dict for {name pins} $names {
    if {![dict exists $owners $name]} {
      dict set owners $name $tile
    }
  }
}
set edge_roots {}
foreach tile [lsort -unique [dict values $owners]] {
  if {![regexp {(\d+)$} $tile -> tile_index]} {
    error "tile $tile has no index"
  }
  set iterms {}
  dict for {name owner} $owners {
    if {$owner ne $tile} {
      continue
    }
    set iterm [sta::sta_to_db_pin [dict get $registers $name]]
    $iterm disconnect
    lappend iterms $iterm
    dict set tile_side [[$iterm getInst] getName] 1
  }
  set levels [expr {max(0, int(ceil(log([llength $iterms] / 12.0) / log(2))))}]
  set root [build_trunk $iterms clkbuf_edge_$tile_index $levels BUFx4_ASAP7_75t_L]
  set tile_net [[[$block findInst $tile] findITerm clk] getNet]
  $root connect $tile_net
  dict set edge_roots $tile $root
  puts [format "Clock: %d registers on %s's paths on a tree of %d levels" [llength $iterms] $tile $levels]
}
# Give a register that lies far from its small tree's leaf a leaf of its
# own beside it, on the net that feeds its group's leaf. The halving keeps
# an outlying register in the nearest group: at 1191e03 station 6's
# core_srch_valid hung 100.5 um from its BUFx4 leaf, with a 121 ps clock
# edge at TT against the 60 ps limit.
set outlier_um 30.0
set outliers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_edge_* [$inst getName]]
      || [[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
    continue
  }
  lassign [$inst getLocation] leaf_x leaf_y
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] placed pin_x pin_y
    set distance [expr {(abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)) / double($dbu)}]
    if {$distance > $outlier_um} {
      lappend outliers [list $inst $iterm $pin_x $pin_y $distance]
    }
  }
}
set far_index 0
foreach outlier $outliers {
  lassign $outlier leaf_inst iterm pin_x pin_y distance
  set far_leaf [new_clock_buffer BUFx4_ASAP7_75t_L [$leaf_inst getName]_far_$far_index $pin_x $pin_y]
  $iterm disconnect
  $iterm connect [[$far_leaf findITerm Y] getNet]
  [$far_leaf findITerm A] connect [[$leaf_inst findITerm A] getNet]
  puts [format "Clock: %s given a leaf of its own, %.1f um from %s" \
          [[$iterm getInst] getName] $distance [$leaf_inst getName]]
  incr far_index
}
puts "Clock: [llength $outliers] registers more than $outlier_um um from their small tree's leaf given a leaf of their own"
foreach inst [$block getInsts] {
  if {[string match clkbuf_edge_* [$inst getName]]} {
    dict set tile_side [$inst getName] 1
  }
}
estimate_parasitics -placement

# Shift each tile's small tree later with delay buffers at its root, as far
# as its earliest register needs and its latest allows, or hang its root one
# buffer up the trunk. Registers that stay early get buffers of their own
# below, while a late one cannot be mended.
proc edge_shift {bounds names} {
  set registers [top_register_clocks]
  set arrivals [pin_arrivals [lmap name $names {dict get $registers $name}] clk]
  set need -1e9
  set room 1e9
  foreach name $names ss [dict get $arrivals ss] ff [dict get $arrivals ff] {
    foreach corner {ss ff} time [list $ss $ff] {
      lassign [dict get $bounds $name $corner] low high
      if {$low - $time > $need} {
        set need [expr {$low - $time}]
        set earliest "$name at $corner"
      }
      if {$high - $time < $room} {
        set room [expr {$high - $time}]
        set latest "$name at $corner"
      }
    }
  }
  return [list $need $room $earliest $latest]
}
set bounds [register_bounds $boundary_margin $found]
dict for {tile root} $edge_roots {
  set names {}
  dict for {name owner} $owners {
    if {$owner eq $tile} {
      lappend names $name
    }
  }
  lassign [edge_shift $bounds $names] need room earliest latest
  if {$room < -12.0} {
    set driver [[[$root getNet] getFirstOutput] getInst]
    $root disconnect
    $root connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    lassign [edge_shift $bounds $names] need room earliest latest
  }
  set count [expr {min(int(ceil($need / 24.0)), int(floor(($room + 4.0) / 24.0)))}]
  if {$count > 0} {
    delay_loads [list $root] $count
    estimate_parasitics -placement
  }
  puts [format "Clock: %s's registers need %.1f ps (%s) and have room for %.1f ps (%s); %d delay buffers" \
          $tile $need $earliest $room $latest [expr {max($count, 0)}]]
}
boundary_misses $bounds "after the small trees"

# Line the tile flops up with the top's flops, taking the tile flops midway
# between the earliest and latest in the view
proc tile_gap {} {
  expr {[mean_clock_arrival clk ss] - [tile_flop_mean ss]}
}
balance "tile flops against the top's clk flops" tile_gap {side_loads sts_tile}

# Line the buffer SRAMs up with the top's flops
proc sram_gap {} {
  set pins {}
  foreach pin [dict get [macro_clock_pins] sram] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
      lappend pins $pin
    }
  }
  set arrivals [dict get [pin_arrivals $pins clk] ss]
  expr {[mean_clock_arrival clk ss] - [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}
balance "buffer SRAMs against the top's clk flops" sram_gap {side_loads fakeram_256x64}

# Line axi_clk up with clk at the top's registers. The register block
# crosses between them synchronously, so the trees must match within 30 ps.
proc axi_gap {} {
  expr {[mean_clock_arrival clk ss] - [mean_clock_arrival axi_clk ss]}
}
proc axi_side_loads {side} {
  port_loads [expr {$side eq "second" ? "axi_clk" : "clk"}]
}
balance "axi_clk flops against clk flops" axi_gap axi_side_loads
estimate_parasitics -placement

# Bring the registers that capture from the core's data input ports up to
# the registers' mean clock arrival, from which the port budgets count
# (at_mean_arrival). The tree builder clocks the top's own registers well
# before the mean, which the boundary registers on the tiles' trunks pull
# late: in make signoff at 73cacd4 the result stream's registers on
# res_ready's paths came 80 ps before it, and global route left -43.6 ps at
# SS on them. The registers on tile paths keep their windows and are left
# out. Each is delayed one buffer at a time until it is no more than the
# margin before the mean at both corners.
set port_margin 20.0
set port_bounds {}
set registers [top_register_clocks]
set means {}
foreach corner {ss ff} {
  dict set means $corner [mean_clock_arrival clk $corner]
}
foreach port [get_ports {smp_* pol_valid pol_sign pol_first pol_seg tpl_valid tpl_last tpl_i tpl_q res_ready}] {
  foreach other [get_fanout -from $port -endpoints_only -flat] {
    set name [get_full_name [$other instance]]
    if {![dict exists $registers $name] || [dict exists $bounds $name]} {
      continue
    }
    foreach corner {ss ff} {
      set mean [dict get $means $corner]
      dict set port_bounds $name $corner [list [expr {$mean - $port_margin}] [expr {$mean + $port_margin}]]
    }
    if {![dict exists $port_bounds $name pins]} {
      dict set port_bounds $name pins {}
    }
    dict set port_bounds $name pins [lsort -unique [concat [dict get $port_bounds $name pins] [get_full_name $port]]]
  }
}
if {![dict size $port_bounds]} {
  error "no top register captures from the core's data input ports"
}
delay_early_registers $port_bounds 4 {estimate_parasitics -placement} "top registers on input port paths"
detailed_placement
estimate_parasitics -placement

# Delay the top registers on tile paths that still come early
set bounds [register_bounds $boundary_margin $found]
delay_early_registers $bounds 3 {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

report_clock_latency -scenes ss
report_clock_latency -scenes ff
report_clock_skew -scenes ss
report_clock_skew -scenes ff
report_top_clocks 4_cts_tree
report_stage 4_cts_tree

# Repair setup at SS and hold at FF. The hold margin covers the 4 to 6 ps
# that flat timing reads worse than the top alone.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect new cells and check both supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
require_constrained
write_stage 4_cts
report_top_clocks 4_cts
report_stage 4_cts
