source $::env(PLATFORM_TCL)

# Each corner is written in a session of its own. With several corners
# loaded, every view gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(BUILD_DIR)/$::env(VIEW_STAGE).odb
read_sdc constraints/brc_bank_views.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name brc_bank_$corner -cell_name brc_bank $::env(BUILD_DIR)/brc_bank_$corner.lib

if {$corner eq [lindex $::env(CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/brc_bank.lef
}
