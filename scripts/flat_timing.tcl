# Flat timing over both levels at one corner and mode

source [file join [file dirname [info script]] ../flow/common corner_cells.tcl]

set top_level grasmere_sts
set tile_master sts_tile
set tile_copies 8
set sram_masters {fakeram_256x64 fakeram7_256x32}
set clocks {clk axi_clk}
set failed 0

# Least excess of a late clock arrival over its midpoint, in percent, that
# shows the SDC's 5% late derate at work. With the derates it is 5% or
# more, and the kit's pin capacitance ranges alone give about 3%.
set min_derate_pct 4.5

# Stop when the check cannot run, with a nonzero exit
proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

proc judge {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    set ::failed 1
  }
}

# Take the inputs, the limits ("insertion_ps skew_ps boundary_ps") and the
# report folder from the environment. A SPEF of "none" times that level
# without wires, for databases that are only placed.
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC
              FLAT_MODE FLAT_CORNER FLAT_VT FLAT_LIMITS FLAT_REPORTS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
foreach name {FLAT_TOP_SPEF FLAT_TILE_SPEF} {
  if {$::env($name) ne "none" && ![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
lassign $::env(FLAT_LIMITS) max_insertion max_skew max_boundary
file mkdir $::env(FLAT_REPORTS)
set report_base $::env(FLAT_REPORTS)/flat_${mode}_$corner
suppress_msg 1212 1111
set start [clock seconds]

# Read this corner's cells and the SRAM views, which are typical only
puts "Flat timing: $mode mode at $corner"
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_corner_cells $::env(FLOW_HOME) $corner $::env(FLAT_VT)
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# Link the top with the tile's netlist as the definition of every copy.
# No tile Liberty is read, so a copy that is not linked to the netlist
# becomes an empty black box and is caught below.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top_level
set tiles {}
foreach cell [get_cells -filter "ref_name == $tile_master" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]
if {[llength $tiles] != $tile_copies} {
  fail "found [llength $tiles] copies of $tile_master, expected $tile_copies"
}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    fail "$tile is not linked to the tile netlist"
  }
}
puts "Flat timing: linked $top_level with [llength $tiles] copies of $tile_master,\
  [llength [get_cells -hierarchical *]] instances"

# Annotate the wires of the top and of every tile copy
if {$::env(FLAT_TOP_SPEF) eq "none"} {
  puts "note: no SPEF for $top_level, its wires are not counted"
} else {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_TILE_SPEF) eq "none"} {
  puts "note: no SPEF for $tile_master, its wires are not counted"
} else {
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}

# Require every driver of an annotated level to have its parasitics, so
# that a damaged or truncated SPEF cannot pass unnoticed. Without the top's
# SPEF the nets that cross a tile pin stay unannotated. Inside the tile such
# a net carries the port's name or has a single pin.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![string match "*unannotated drivers*" $text]} {
  fail "the parasitic annotation could not be reported"
}
set tile_ports {}
foreach pin [get_pins [lindex $tiles 0]/*] {
  dict set tile_ports [file tail [get_full_name $pin]] 1
}
set missing_top 0
set missing_tile 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  # A driver whose net has no load has no wire to extract, such as an
  # unread input port or an unused SRAM output
  if {![regexp {^u_tile_\d+/} $name]} {
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] +
        [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr missing_top
    }
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  if {$::env(FLAT_TOP_SPEF) ne "none" || !([dict exists $tile_ports [file tail [get_full_name $net]]]
      || [llength [get_pins -of_objects $net]] == 1)} {
    incr missing_tile
  }
}
if {$::env(FLAT_TILE_SPEF) ne "none" && $missing_tile} {
  fail "$missing_tile tile drivers have no parasitics from $::env(FLAT_TILE_SPEF)"
}
if {$::env(FLAT_TOP_SPEF) ne "none" && $missing_top} {
  fail "$missing_top top drivers have no parasitics from $::env(FLAT_TOP_SPEF)"
}

# Port budgets count from the register nearest the mean clock arrival at
# the top's own registers (integration notes, Clocks). The top's sign-off
# times the top with the tiles' models, so its SDC takes that mean over the
# top's registers alone, and the hand-off SDCs give the same register. Read
# as it stands in this session, the SDC's at_mean_arrival would take the
# mean over the tiles' registers as well, which arrive later: on the layout
# of e0d235d its register came 22.3 ps after the top's own at SS, and the
# res_ready path read -11.3 ps here against +11.0 ps from the top's own.
# The SDC is therefore read from a copy in which each at_mean_arrival names
# the register that the top's mean gives, chosen as at_mean_arrival chooses.
proc top_reference {clock} {
  global tiles sram_masters
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set times {}
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[get_property $inst ref_name] in $sram_masters} {
      continue
    }
    set inside 0
    foreach tile $tiles {
      if {[string first $tile/ $name] == 0} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $found $clock]} {
      continue
    }
    dict for {sta_corner time} [dict get $found $clock] {
      dict lappend times $sta_corner $time
    }
    lappend pins $pin
  }
  if {![llength $pins]} {
    fail "no top register has a $clock arrival"
  }
  set means [dict map {sta_corner values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
  set ranked {}
  foreach pin $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} {
      continue
    }
    set off 0
    dict for {sta_corner time} [dict get $rising $clock] {
      set off [expr {max($off, abs($time - [dict get $means $sta_corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    fail "every top register has $clock inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set mean [lindex [dict values $means] 0]
  puts [format "Flat timing: port budgets on %s count from %s, %.1f ps from the mean of %d top registers, %.1f ps" \
    $clock $label [expr {$off * 1e12}] [llength $pins] [expr {$mean * 1e12}]]
  return [list -clock $clock -reference_pin $pin]
}

# Read the mode's constraints with the clocks propagated through both trees
set ::clock_tree_built 1
set file [open $::env(FLAT_SDC)]
set sdc_text [read $file]
close $file
set calls [regsub -all {\[at_mean_arrival ([a-z_]+)\]} $sdc_text {[top_reference \1]} sdc_text]
if {$calls != [llength $clocks]} {
  fail "$::env(FLAT_SDC) calls at_mean_arrival $calls times, not once for each of $clocks"
}
set file [open ${report_base}.sdc w]
puts -nonewline $file $sdc_text
close $file
read_sdc ${report_base}.sdc
set_propagated_clock [all_clocks]
puts "Flat timing: constraints read after [expr {[clock seconds] - $start}] s"

# Report setup and hold
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst]} {
    fail "no $check paths were timed"
  }
  judge [expr {$worst >= 0}] [format "flat %s at %s %s: WNS %.1f ps, TNS %.1f ps" \
    $check $mode $corner $worst $total]
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
  foreach path_end [lrange $ends 0 4] {
    puts [format "Flat %s: %.1f ps from %s to %s" $check [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  set paths [open ${report_base}_$check.txt w]
  sta::with_output_to_variable text [list report_checks -path_delay $side \
    -group_path_count 20 -fields {slew cap fanout} -digits 1]
  puts $paths $text
  close $paths
}

# Collect the clock arrival at every register, early and late. Insertion
# and skew are judged at the late arrival with the SDC's derate, as the
# specification's limits hold with 5% OCV. The boundary pairs take the
# arrival midway between early and late, which with symmetric derates is
# the arrival without variation, as the tile's boundary windows do.
set arrival {}
set late_arrival {}
set early_arrival {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || [string match -nocase *nan* "$early $late"]
      || $early <= 0 || $late <= 0 || $early > 1e6 || $late > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set inst [get_full_name [$pin instance]]
  dict set arrival $inst [expr {($early + $late) / 2.0}]
  dict set late_arrival $inst $late
  dict set early_arrival $inst $early
}
# In shift mode OpenSTA stops the clock at every clock gate whose test
# enable is held at 1, so the gated flops have no arrival there. The tree is
# the same in both modes: judge insertion and skew in func mode only.
if {$mode eq "shift"} {
  puts "note: shift mode, [llength $unclocked] registers behind clock gates without a clock\
    arrival in OpenSTA; insertion and skew are judged in func mode"
} else {
  judge [expr {[llength $unclocked] == 0}] "flat clocks at $mode $corner:\
    [llength $unclocked] registers without a clock arrival[expr {[llength $unclocked] ? \
    ", first [lindex $unclocked 0]" : ""}]"
}

# Name the clock nets of the flops over the insertion limit, by the cell
# that drives each net and the cell that drives that one, so that a miss
# shows whether one leaf or a whole branch of the tree is late
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {![llength $net]} {
    return ""
  }
  foreach candidate [get_pins -quiet -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      return $candidate
    }
  }
  return ""
}
proc report_late_nets {clock sorted limit} {
  set groups {}
  foreach entry $sorted {
    lassign $entry late inst pin
    if {$late <= $limit} {
      continue
    }
    set driver [driver_of $pin]
    set leaf [expr {$driver eq "" ? "(none)" : [get_full_name [$driver instance]]}]
    dict lappend groups $leaf $late
  }
  set count 0
  foreach leaf [dict keys $groups] {
    incr count [llength [dict get $groups $leaf]]
  }
  puts [format "Flat clocks: %s, %d flops over %s ps, on %d clock nets" \
    $clock $count $limit [dict size $groups]]
  foreach leaf [dict keys $groups] {
    set parent "(none)"
    if {$leaf ne "(none)"} {
      foreach input [get_pins -quiet -of_objects [get_cells $leaf]] {
        if {[get_property $input direction] eq "input"} {
          set driver [driver_of [get_full_name $input]]
          if {$driver ne ""} {
            set parent [get_full_name [$driver instance]]
          }
        }
      }
    }
    set lates [dict get $groups $leaf]
    puts [format "Flat clocks: %s over the limit behind %s (from %s): %d flops, %.1f to %.1f ps" \
      $clock $leaf $parent [llength $lates] [tcl::mathfunc::min {*}$lates] \
      [tcl::mathfunc::max {*}$lates]]
  }
}

# Hold every flop of both levels to the insertion and skew limits at its
# late arrival, each clock alone and both together, because the two are
# timed as one
set all_flops {}
foreach clock [expr {$mode eq "func" ? $clocks : {}}] {
  set latencies {}
  set sram_latencies {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $late_arrival $inst]} {
      continue
    }
    set master [get_property [$pin instance] ref_name]
    if {$master in $sram_masters} {
      lappend sram_latencies [dict get $late_arrival $inst]
    } elseif {![string match ICG* $master]} {
      lappend latencies [list [dict get $late_arrival $inst] $inst [get_full_name $pin]]
    }
  }
  if {![llength $latencies]} {
    fail "clock $clock reaches no flop"
  }
  set sorted [lsort -real -index 0 $latencies]
  lassign [lindex $sorted 0] low low_inst
  lassign [lindex $sorted end] high high_inst
  lappend all_flops [lindex $sorted 0] [lindex $sorted end]
  set skew [expr {$high - $low}]

  # Check that the late derate reached the tree. Without it the late
  # arrival differs from the early one only by the pin capacitance ranges,
  # and the limits would be judged without variation.
  set high_early [dict get $early_arrival $high_inst]
  set derate_pct [expr {100.0 * (2.0 * $high / ($high + $high_early) - 1.0)}]
  puts [format "Flat clocks: %s, %d flops, late insertion %.1f to %.1f ps, earliest %s, latest %s (early %.1f ps, late %.1f%% over the midpoint)" \
    $clock [llength $latencies] $low $high $low_inst $high_inst $high_early $derate_pct]
  if {$derate_pct < $min_derate_pct} {
    fail [format "the late clock arrival at %s is %.1f%% over its midpoint, under %.1f%%: the SDC's late derate is not applied" \
      $high_inst $derate_pct $min_derate_pct]
  }
  if {[llength $sram_latencies]} {
    puts [format "Flat clocks: %s, %d SRAMs, %.1f to %.1f ps (not judged)" $clock \
      [llength $sram_latencies] [tcl::mathfunc::min {*}$sram_latencies] \
      [tcl::mathfunc::max {*}$sram_latencies]]
  }
  judge [expr {$high <= $max_insertion}] [format "flat insertion %s at %s %s: %.1f ps late, limit %s ps, at %s" \
    $clock $mode $corner $high $max_insertion $high_inst]
  if {$high > $max_insertion} {
    report_late_nets $clock $sorted $max_insertion
  }
  judge [expr {$skew <= $max_skew}] [format "flat skew %s at %s %s: %.1f ps late, limit %s ps, %s to %s" \
    $clock $mode $corner $skew $max_skew $low_inst $high_inst]
}
if {$mode eq "func"} {
  set sorted [lsort -real -index 0 $all_flops]
  set skew [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
  judge [expr {$skew <= $max_skew}] [format "flat skew %s together at %s %s: %.1f ps late, limit %s ps, %s to %s" \
    [join $clocks " and "] $mode $corner $skew $max_skew [lindex $sorted 0 1] [lindex $sorted end 1]]
}

# Compare the launching and capturing clock arrivals on every path through
# a tile pin. Each pin's fan-in registers and fan-out registers give its
# paths, and its worst pair is the widest arrival difference between them.
# Paths from ports or constants have no launching register and are left to
# the port budgets.
set boundary {}
set pair_count 0
set pin_count 0
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[get_full_name $pin] eq "$tile/clk"} {
      continue
    }
    incr pin_count
    set launches {}
    foreach source_pin [get_fanin -to $pin -startpoints_only -flat] {
      set inst [get_full_name [$source_pin instance]]
      if {[dict exists $arrival $inst]} {
        lappend launches [list [dict get $arrival $inst] $inst]
      }
    }
    if {![llength $launches]} {
      continue
    }
    set captures {}
    foreach end_pin [get_fanout -from $pin -endpoints_only -flat] {
      set inst [get_full_name [$end_pin instance]]
      if {[dict exists $arrival $inst]} {
        lappend captures [list [dict get $arrival $inst] $inst]
      }
    }
    if {![llength $captures]} {
      continue
    }
    incr pair_count [expr {[llength $launches] * [llength $captures]}]
    set launches [lsort -real -index 0 $launches]
    set captures [lsort -real -index 0 $captures]
    set late_capture [expr {[lindex $captures end 0] - [lindex $launches 0 0]}]
    set early_capture [expr {[lindex $launches end 0] - [lindex $captures 0 0]}]
    if {$late_capture >= $early_capture} {
      lappend boundary [list $late_capture [get_full_name $pin] [lindex $launches 0] [lindex $captures end]]
    } else {
      lappend boundary [list $early_capture [get_full_name $pin] [lindex $launches end] [lindex $captures 0]]
    }
  }
}
if {![llength $boundary]} {
  fail "no register-to-register path crosses a tile pin"
}
set boundary [lsort -real -decreasing -index 0 $boundary]
set table [open ${report_base}_boundary.txt w]
puts $table "difference_ps pin launch launch_ps capture capture_ps"
foreach entry $boundary {
  lassign $entry difference pin launch capture
  puts $table [format "%.1f %s %s %.1f %s %.1f" $difference $pin \
    [lindex $launch 1] [lindex $launch 0] [lindex $capture 1] [lindex $capture 0]]
}
close $table
puts "Flat boundary: $pin_count tile pins, [llength $boundary] with register paths, $pair_count launch and capture pairs"
foreach entry [lrange $boundary 0 9] {
  lassign $entry difference pin launch capture
  puts [format "Flat boundary: %.1f ps at %s, launch %.1f ps %s, capture %.1f ps %s" $difference $pin \
    [lindex $launch 0] [lindex $launch 1] [lindex $capture 0] [lindex $capture 1]]
}
judge [expr {[lindex $boundary 0 0] <= $max_boundary}] [format \
  "flat boundary at %s %s: worst arrival difference %.1f ps, limit %s ps" \
  $mode $corner [lindex $boundary 0 0] $max_boundary]

# Report the worst setup and hold slack of the register paths between clk
# and axi_clk, each way. The macro has no synchronizer between the two, so
# any difference that the chip leaves between their pins comes off these
# slacks: axi_clk later gains clk to axi_clk setup and axi_clk to clk hold,
# and loses the other two. Shift mode times the same paths with both clocks
# in phase at 100 MHz, so its hold checks are func's and its setup is
# looser; the crossing is reported in func mode only.
proc crossing_slack {launch capture side} {
  set ends [find_timing_paths -from [all_registers -clock $launch -clock_pins] \
    -to [all_registers -clock $capture -data_pins] -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return {}
  }

  # Write the path out now, because the next search frees its path ends
  sta::with_output_to_variable text [list sta::report_path_end $worst]
  list $slack [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] $text
}

if {$mode eq "func"} {
  set crossing {}
  set paths [open ${report_base}_crossing.txt w]
  foreach {launch capture} {clk axi_clk axi_clk clk} {
    foreach {side check} {max setup min hold} {
      set found [crossing_slack $launch $capture $side]
      if {![llength $found]} {
        puts "FAIL flat crossing $launch to $capture at $mode $corner: no $check slack found"
        set failed 1
        continue
      }
      lassign $found slack launch_pin capture_pin text
      dict set crossing $launch,$check $slack
      puts $paths $text
      puts [format "Flat crossing: %s to %s %s at %s %s: %.1f ps from %s to %s" \
        $launch $capture $check $mode $corner $slack $launch_pin $capture_pin]
    }
  }
  if {[dict size $crossing] == 4} {
    set later [expr {min([dict get $crossing clk,hold], [dict get $crossing axi_clk,setup])}]
    set earlier [expr {min([dict get $crossing clk,setup], [dict get $crossing axi_clk,hold])}]
    puts [format "Flat crossing: at %s %s, axi_clk may reach its pin up to %.1f ps after clk and %.1f ps before it" \
      $mode $corner $later $earlier]
  }
  close $paths
} else {
  puts "note: $mode mode, the clk and axi_clk crossing is reported in func mode"
}

puts "Flat timing: done in [expr {[clock seconds] - $start}] s, reports in ${report_base}_*.txt"
if {$failed} {
  puts "FAIL flat timing at $mode $corner"
  exit 1
}
puts "PASS flat timing at $mode $corner"
