# grasmere_sts global placement and scan stitching

source $::env(FLOW_TOP)/open.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/scan_ports.tcl
source $::env(FLOW_TOP)/scan.tcl

open_top $build_dir/3_pdn.odb
set place [dict get $settings place]

# Buffer the ports, so each one sees a single cell
buffer_ports -inputs -outputs

# Hold the result stream's output stage, the registers that drive the
# res_* pins, beside those pins in the column east of tile 7 while the rest
# is placed. Left free, the placer drew them to the centre of the band and
# the column stood empty; held whole in that column, the stream stretched
# every station's readout across the die (-149 ps at SS on the extracted
# wires); kept there as a region group of their own, the placer's
# divergence check stopped it (GPL-0307). Fixed during the global placement,
# they draw only their own fan-in east; they are then released, so the
# later stages legalize and resize them as any other cell.
proc output_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      return ""
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
  return ""
}
proc anchor_output_registers {pattern inset_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_y [lindex [$row getOrigin] 1]
  set anchored {}
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT" || ![string match $pattern [$term getName]]} {
      continue
    }
    set register [output_register [$term getNet]]
    if {$register eq ""} {
      error "[$term getName] does not leave from a register"
    }
    if {$register in $anchored} {
      continue
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [expr {$row_y + round(double($pin_y - $row_y) / $row_height) * $row_height}]
    set x [expr {[$core xMax] - round($inset_um * $dbu) - [[$register getMaster] getWidth]}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend anchored $register
  }
  if {![llength $anchored]} {
    error "no output registers found for $pattern"
  }
  return $anchored
}
set anchored [anchor_output_registers res_* [dict get $place output_register_inset_um]]
puts "Global placement: [llength $anchored] result stream output registers held beside their pins"

# Place timing-driven
global_placement -timing_driven -density [dict get $place density]
foreach register $anchored {
  $register setPlacementStatus PLACED
}

# Stitch the top's own chains by clock and location, with a head flop on
# each tile chain, and buffer every scan port
stitch_top_chains {rst_n axi_rst_n} {0 1 2 3}
scan_buffer_outputs scan_out
scan_buffer_inputs scan_in

# Split the tie cells and connect new cells to the supplies
foreach {master pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  if {[llength [get_cells -quiet -filter "ref_name == $master" *]]} {
    repair_tie_fanout -separation 2 [get_lib_pins $master/$pin]
  }
}
global_connect

# Stop on timing that is not constrained
estimate_parasitics -placement
require_constrained

write_stage 4_1_global_place

# Legalize a copy of the placement for the gate checks: every instance,
# macros included, must be legal
detailed_placement
check_placement -verbose
