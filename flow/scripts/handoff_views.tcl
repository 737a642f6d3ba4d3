source $::env(PLATFORM_TCL)

# One corner a session, as for the bank's flow views. With several corners
# loaded, write_timing_model gives all views the slow corner's
# clock-to-output.
set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $folder/$design.odb
read_sdc constraints/${design}_views.sdc
read_spef $folder/${design}_$corner.spef
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
