# Design session after the clock tree

# Read the database with the constraints held back. The port delays count
# from the registers' mean clock arrival, which the SDC measures when it is
# read, so it is read again once the wires are estimated or extracted.
proc open_design_after_tree {file} {
  set ::tree_sdc $::env(FLOW_SDC)
  set ::env(FLOW_SDC) /dev/null
  open_design $file
  set ::env(FLOW_SDC) $::tree_sdc
}

proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::tree_sdc
}
