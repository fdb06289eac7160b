# grasmere_sts clock windows across the tile boundary
#
# Review finding R7 allows 30 ps, at SS and at FF, between the launching and
# capturing clock arrivals on every path across a partition boundary. The
# tile's boundary registers sit in a narrow window after its clock pin (the
# boundary tables that the tile's flow writes), so a top register on a tile
# path must lie within 30 ps of that window at both corners.

set boundary_limit 30.0

# Read the tile's boundary windows, {corner {pin {earliest latest}}}, in ps
# from the tile's clock pin
proc read_boundary_windows {files} {
  set windows {}
  foreach corner {ss ff} file $files {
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
  set ::boundary_windows $windows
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

# Top registers on paths through each tile's pins: {tile {register {pins}}}
proc boundary_registers {} {
  set registers [top_register_clocks]
  set found {}
  foreach clock_pin [dict get [macro_clock_pins] tile] {
    set tile [get_full_name [$clock_pin instance]]
    dict for {pin window} [dict get $::boundary_windows ss] {
      set tile_pin [get_pins -quiet $tile/$pin]
      if {![llength $tile_pin]} {
        error "no pin $tile/$pin"
      }
      if {[get_property $tile_pin direction] eq "input"} {
        set others [get_fanin -to $tile_pin -startpoints_only -flat]
      } else {
        set others [get_fanout -from $tile_pin -endpoints_only -flat]
      }
      foreach other $others {
        set name [get_full_name [$other instance]]
        if {[dict exists $registers $name]} {
          dict lappend found $tile $name $pin
        }
      }
    }
  }
  return $found
}

# For every top register on a tile path, the arrival window that the tile's
# registers on those pins leave it at each corner, a margin inside the
# limit: {register {corner {low high} pins {...}}}
proc register_bounds {margin {found ""}} {
  global boundary_limit
  if {$found eq ""} {
    set found [boundary_registers]
  }
  set tile_pins [dict get [macro_clock_pins] tile]
  set tile_arrivals [pin_arrivals $tile_pins clk]
  set bounds {}
  foreach clock_pin $tile_pins ss_pin [dict get $tile_arrivals ss] ff_pin [dict get $tile_arrivals ff] {
    set tile [get_full_name [$clock_pin instance]]
    if {![dict exists $found $tile]} {
      continue
    }
    dict for {name pins} [dict get $found $tile] {
      foreach pin $pins {
        foreach corner {ss ff} pin_time [list $ss_pin $ff_pin] {
          lassign [dict get $::boundary_windows $corner $pin] earliest latest
          set low [expr {$pin_time + $latest - $boundary_limit + $margin}]
          set high [expr {$pin_time + $earliest + $boundary_limit - $margin}]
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

# List the registers outside their windows: {register {corner {early_by late_by time}}}
proc boundary_misses {bounds label {what "top registers on tile paths"}} {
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
  puts [format "Boundary: %s: %d %s, %d outside their windows, worst by %.1f ps" \
          $label [llength $names] $what [dict size $misses] $worst]
  set listed 0
  dict for {name corners} $misses {
    dict for {corner values} $corners {
      lassign $values early late time
      if {[incr listed] <= 40} {
        puts [format "Boundary: %s at %s: clock at %.1f ps, window %.1f to %.1f ps (%s)" $name $corner $time \
                {*}[dict get $bounds $name $corner] [join [lrange [dict get $bounds $name pins] 0 2] ", "]]
      }
    }
  }
  if {$listed > 40} {
    puts "Boundary: [expr {$listed - 40}] more misses not listed"
  }
  return $misses
}

# Put one delay buffer in front of a register's clock pin, placed at the
# register, so that the leaf net keeps its wire and gains a short stub
set boundary_count 0
proc delay_register_clock {clock_pin} {
  global boundary_count
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $clock_pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "no pin [get_full_name $clock_pin] in the database"
  }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  # A name that a cell held when the ECO opened is never given again, even
  # if that cell has gone since: the ECO's legalization holds in place every
  # cell whose name and master it noted at the opening, so a new buffer with
  # a freed name would be locked on top of its register unlegalized
  while {[$block findInst clkbuf_boundary_$boundary_count] ne "NULL"
         || ([info exists ::eco_places]
             && [dict exists $::eco_places clkbuf_boundary_$boundary_count])} {
    incr boundary_count
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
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

# Delay the early registers one buffer at a time until each is inside its
# window at both corners, or a buffer more would put it past the late side
proc delay_early_registers {bounds most_buffers estimate {what "top registers on tile paths"}} {
  set misses [boundary_misses $bounds "before the delays" $what]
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
    {*}$estimate
    puts "Boundary: pass $pass, a delay buffer in front of [llength $early_ones] register clock pins"
    set misses [boundary_misses $bounds "after pass $pass" $what]
  }
  dict for {name count} $added {
    puts "Boundary: $name has $count delay buffers in front of its clock pin"
  }
  return $misses
}
