# grasmere_sts third ECO round: clock arrivals across the tile boundary
#
# Review finding R7 of the design review allows 30 ps, at SS and at FF,
# between the launching and capturing clock arrivals on every path across a
# partition boundary. After the first two rounds the flat timing script
# found up to 36.9 ps at SS: the service station flops above tile 6 launch
# at 485 ps into tile flops at 522 ps. The tile's boundary registers sit in
# a narrow window after the tile's clock pin (its views' boundary tables),
# so a top register on a tile path must lie within 30 ps of that window at
# both corners. Registers that come too early get delay buffers in front of
# their clock pins, as few as bring them inside at both corners; registers
# that come too late are reported and left. Then setup is repaired at SS and
# hold at FF as in the earlier rounds, and the changed nets are routed again.

source $::env(FLOW_TOP)/open.tcl
source $::env(FLOW_TOP)/open_tree.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_TOP)/clock_report.tcl
source $::env(FLOW_COMMON)/eco_common.tcl

set boundary_limit 30.0
set boundary_margin 4.0
set most_buffers 3
set delay_master BUFx4_ASAP7_75t_L

open_top_after_tree $build_dir/5_4_eco_fix.odb
file mkdir $build_dir/reports
read_extracted $build_dir/5_5_eco_boundary_before.spef
read_tree_constraints
report_top_clocks 5_5_eco_boundary_before
report_stage 5_5_eco_boundary_before
set block [ord::get_db_block]

# The tile's boundary windows, {corner {pin {earliest latest}}}, in ps from
# the tile's clock pin
set windows {}
foreach corner {ss ff} file $::env(FLOW_BOUNDARY_TABLES) {
  set handle [open $file]
  set rows 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin *" $line]} {
      continue
    }
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]
        || ![string is double -strict [lindex $line 4]]} {
      error "unparsed line in $file: $line"
    }
    lassign $line pin direction count earliest latest
    dict set windows $corner $pin [list $earliest $latest]
    incr rows
  }
  close $handle
  if {!$rows} {
    error "$file holds no boundary window"
  }
}

# The top's own clk registers, by instance name, with their clock pins
proc top_register_clocks {} {
  global sram_masters
  set registers {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {$master in $sram_masters || $master eq "sts_tile"} {
      continue
    }
    dict set registers [get_full_name $inst] $pin
  }
  return $registers
}

# For every top register on a path through a tile pin, the arrival window
# that the tile's registers on those pins leave it at each corner:
# {register {corner {low high}}}, and the pins that set it
proc register_bounds {} {
  global windows boundary_limit boundary_margin
  set registers [top_register_clocks]
  set tile_pins [dict get [macro_clock_pins] tile]
  set tile_arrivals [pin_arrivals $tile_pins clk]
  set bounds {}
  foreach clock_pin $tile_pins ss_pin [dict get $tile_arrivals ss] ff_pin [dict get $tile_arrivals ff] {
    set tile [get_full_name [$clock_pin instance]]
    dict for {pin window} [dict get $windows ss] {
      set tile_pin [get_pins -quiet $tile/$pin]
      if {![llength $tile_pin]} {
        error "no pin $tile/$pin"
      }
      if {[get_property $tile_pin direction] eq "input"} {
        set found [get_fanin -to $tile_pin -startpoints_only -flat]
      } else {
        set found [get_fanout -from $tile_pin -endpoints_only -flat]
      }
      foreach other $found {
        set name [get_full_name [$other instance]]
        if {![dict exists $registers $name]} {
          continue
        }
        foreach corner {ss ff} pin_time [list $ss_pin $ff_pin] {
          lassign [dict get $windows $corner $pin] earliest latest
          set low [expr {$pin_time + $latest - $boundary_limit + $boundary_margin}]
          set high [expr {$pin_time + $earliest + $boundary_limit - $boundary_margin}]
          if {[dict exists $bounds $name $corner]} {
            lassign [dict get $bounds $name $corner] old_low old_high
            set low [expr {max($low, $old_low)}]
            set high [expr {min($high, $old_high)}]
          }
          dict set bounds $name $corner [list $low $high]
        }
        if {![dict exists $bounds $name pins]} {
          dict set bounds $name pins {}
        }
        dict set bounds $name pins [concat [dict get $bounds $name pins] $tile/$pin]
      }
    }
  }
  return $bounds
}

# Registers outside their windows: {register {corner early_by late_by}}
proc boundary_misses {bounds label} {
  set registers [top_register_clocks]
  set names [dict keys $bounds]
  set pins {}
  foreach name $names {
    lappend pins [dict get $registers $name]
  }
  set arrivals [pin_arrivals $pins clk]
  set misses {}
  set worst 0.0
  foreach name $names ss [dict get $arrivals ss] ff [dict get $arrivals ff] {
    foreach corner {ss ff} time [list $ss $ff] {
      lassign [dict get $bounds $name $corner] low high
      set early [expr {$low - $time}]
      set late [expr {$time - $high}]
      set worst [expr {max($worst, $early, $late)}]
      if {$early > 0 || $late > 0} {
        dict set misses $name $corner [list $early $late $time]
      }
    }
  }
  puts [format "ECO: %s: %d top registers on tile paths, %d outside their windows, worst by %.1f ps\
    (%.0f ps margin inside the %.0f ps limit)" $label [llength $names] [dict size $misses] $worst \
    $::boundary_margin $::boundary_limit]
  set listed 0
  dict for {name corners} $misses {
    dict for {corner values} $corners {
      lassign $values early late time
      if {[incr listed] <= 40} {
        puts [format "ECO: %s at %s: clock at %.1f ps, window %.1f to %.1f ps (%s)" $name $corner $time \
          {*}[dict get $bounds $name $corner] [join [lrange [dict get $bounds $name pins] 0 2] ", "]]
      }
    }
  }
  if {$listed > 40} {
    puts "ECO: [expr {$listed - 40}] more misses not listed"
  }
  return $misses
}

# One delay buffer in front of a register's clock pin, placed at the
# register, so that the leaf net keeps its wire and gains a short stub
set boundary_count 0
proc delay_register_clock {clock_pin} {
  global boundary_count delay_master
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $clock_pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "no pin [get_full_name $clock_pin] in the database"
  }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] \
                clkbuf_boundary_$boundary_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block clkbuf_boundary_${boundary_count}_net]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  incr boundary_count
}

set before_nets [net_signatures]
set before_places [instance_places]
global_route -start_incremental

# Add one buffer at a time to each early register until it is inside its
# window at both corners, or a buffer more would put it past the window's
# late side
set bounds [register_bounds]
set misses [boundary_misses $bounds "before the edits"]
set added {}
for {set pass 1} {$pass <= $most_buffers} {incr pass} {
  set early_ones {}
  dict for {name corners} $misses {
    set early 0
    set late 0
    dict for {corner values} $corners {
      if {[lindex $values 0] > 0} {
        set early 1
      }
      if {[lindex $values 1] > 0} {
        set late 1
      }
    }
    if {$early && !$late} {
      lappend early_ones $name
    }
  }
  if {![llength $early_ones]} {
    break
  }
  set registers [top_register_clocks]
  foreach name $early_ones {
    delay_register_clock [dict get $registers $name]
    dict incr added $name
  }
  puts "ECO: pass $pass, a delay buffer in front of [llength $early_ones] register clock pins"
  set misses [boundary_misses $bounds "after pass $pass"]
}
dict for {name count} $added {
  puts "ECO: $name has $count delay buffers in front of its clock pin"
}
report_top_clocks 5_5_eco_boundary_clock_edits

# Repair setup at SS and hold at FF, with scan_en timed for hold as in the
# earlier rounds
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12
report_stage 5_5_eco_boundary_repaired
boundary_misses $bounds "after the repairs"

legalize_new_cells $before_places
global_connect
route_changes $before_nets $before_places 5_5_eco_boundary 0.2
write_stage 5_5_eco_boundary
