# sts_tile hooks for the stage scripts that both levels share

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/open_tree.tcl

proc open_level_after_tree {file} {
  open_design_after_tree $file
}

# The tile's clock tree is reported by the stage reports alone
proc report_level_clocks {name} {}

# The tile routes up to M6, whose resistance the platform gives
proc set_level_layer_rc {} {}
