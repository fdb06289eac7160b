# grasmere_sts threshold round on the repair round's routed database
#
# The repair round judges the nets of its own buffers before they have
# wires: in the build of 76fe4b0 it reckoned +5.2 ps of setup at SS, and the
# final stage's extraction read -3.0 ps on one path, from station 7's
# core_srch_mag[1] through a hold buffer that the round had added into
# u_path_select.pair_mag[68]. This round reads the repair round's routed
# wires, extracted in a session of their own, and gives the logic cells of
# each path under its margin at SS the SLVT twin of the same footprint. No
# cell moves and no wire changes, so the timing that it ends with is the
# timing of the final stage's extraction. Hold at FF must keep its margin
# after the swaps, or the round stops.

source $::env(FLOW_LEVEL_DIR)/level.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/eco_common.tcl

set setup_margin 5.0
set hold_margin 3.0
# A cell is swapped only where every path through it keeps this much hold
# slack at FF, since the faster cell shortens those paths too
set hold_room 20.0

open_level_after_tree $build_dir/5_4_repair.odb
read_extracted $build_dir/5_5_swap_before.spef
read_tree_constraints
report_stage 5_5_swap_before

# The SLVT twin of a logic cell, or "" for a cell that has none, is not
# logic, or is a hold buffer, which is there to be slow
proc fast_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return ""
  }
  if {[string match hold* [$inst getName]] || [string match clkbuf* [$inst getName]]} {
    return ""
  }
  if {![regsub {_(L|R)$} $name {_SL} fast]} {
    return ""
  }
  set fast_master [[ord::get_db] findMaster $fast]
  if {$fast_master eq "NULL"} {
    return ""
  }
  if {[$fast_master getWidth] != [$master getWidth] || [$fast_master getHeight] != [$master getHeight]} {
    error "$fast has another footprint than $name"
  }
  return $fast_master
}

proc slvt_count {} {
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [dict create slvt $slvt]
}

# Worst hold slack at FF over the pins of an instance
proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set slvt_before [dict get [slvt_count] slvt]
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set block [ord::get_db_block]
set swapped {}
for {set round 1} {$round <= 10} {incr round} {
  set worst [sta::format_time [sta::worst_slack_scene $ss max] 3]
  if {$worst >= $setup_margin} {
    break
  }
  # Read every path before any swap, since a swap drops the paths found
  set paths [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin \
               -group_path_count 200 -endpoint_path_count 1]
  set found {}
  foreach path $paths {
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        # A port's name has no instance part and finds no instance
        lappend names [regsub {/[^/]*$} [get_full_name $pin] {}]
      }
    }
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $names]
  }
  set changed 0
  foreach entry $found {
    lassign $entry endpoint slack names
    set cells {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $swapped $name]} {
        continue
      }
      set fast [fast_twin $inst]
      if {$fast eq "" || [hold_slack $inst] < $hold_room} {
        continue
      }
      dict set swapped $name [list [[$inst getMaster] getName] [$fast getName]]
      $inst swapMaster $fast
      lappend cells $name
      incr changed
    }
    puts [format "Swap: round %d, %s at %.1f ps, %d cells to SLVT: %s" $round $endpoint $slack \
            [llength $cells] $cells]
  }
  if {!$changed} {
    puts "Swap: round $round found no cell left to swap"
    break
  }
}

set setup [sta::format_time [sta::worst_slack_scene $ss max] 3]
set hold [sta::format_time [sta::worst_slack_scene $ff min] 3]
puts [format "Swap: %d cells to SLVT (%d SLVT before), setup %.1f ps at SS, hold %.1f ps at FF" \
        [dict size $swapped] $slvt_before $setup $hold]
report_stage 5_5_swap
if {$setup < 0.0} {
  error "setup still misses after the swaps: $setup ps at SS"
}
if {$hold < $hold_margin} {
  error "hold below its $hold_margin ps margin after the swaps: $hold ps at FF"
}
if {![design_is_routed -verbose]} {
  error "nets without wires after 5_5_swap"
}
write_stage 5_5_swap
