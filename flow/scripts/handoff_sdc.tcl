source $::env(PLATFORM_TCL)

# The mode's constraints are read on the final netlist and its parasitics at
# the sign-off corners, and written out resolved. The port delays then name
# the register that sits nearest the mean clock arrival of this layout, and
# the file needs nothing that the committed constraints source.
set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
set mode $::env(VIEW_MODE)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $folder/$design.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $folder/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $folder/${design}_$mode.sdc
