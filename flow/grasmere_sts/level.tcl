# grasmere_sts hooks for the stage scripts that both levels share

source $::env(FLOW_TOP)/open.tcl
source $::env(FLOW_TOP)/open_tree.tcl
source $::env(FLOW_TOP)/clock_report.tcl

proc open_level_after_tree {file} {
  open_top_after_tree $file
}

proc report_level_clocks {name} {
  report_top_clocks $name
}

# Give M8 and M9 the extraction rules' sheet resistance. The platform
# leaves them at zero, which stops any grid analysis on the mesh (PSM-0021).
proc set_level_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
