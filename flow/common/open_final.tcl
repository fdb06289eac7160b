# Final database of a level at one corner

source [file join [file dirname [info script]] corner_cells.tcl]

# Read the database with one corner's cells and the macros' timing views.
# The caller reads the parasitics once its loads are set, because a load
# set after read_spef is timed wrongly until the SPEF is read again.
proc open_final {database corner vts macro_libs} {
  read_db $database
  read_corner_cells $::env(FLOW_HOME) $corner $vts
  foreach lib $macro_libs {
    read_liberty $lib
  }
}
