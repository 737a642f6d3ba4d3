source $::env(PLATFORM_TCL)

# One corner a session. With several corners loaded, write_timing_model
# gives all views the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(BUILD_DIR)/$::env(VIEW_STAGE).odb
read_sdc constraints/brc_bank_views.sdc
source $::env(SET_RC_TCL)
if {[file exists $::env(BUILD_DIR)/$::env(VIEW_STAGE).spef]} {
  read_spef $::env(BUILD_DIR)/$::env(VIEW_STAGE).spef
} else {
  estimate_parasitics -placement
}

# CLOCK ARRIVAL
# Once the tree is built the views carry its insertion delay, and the top
# reads the mean register arrival written here to hang the bank's clock
# pins on its tree.
set built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$built} {
  set_propagated_clock [all_clocks]
}
source /opt/signoff/sdc.tcl
set latency [open $::env(BUILD_DIR)/brc_bank_latency_$corner.tcl w]
foreach clock {core_clk ring_clk} {
  puts $latency [format "set bank_latency(%s) %.1f" $clock [mean_clock_arrival $clock]]
}
close $latency

write_timing_model -library_name brc_bank_$corner -cell_name brc_bank $::env(BUILD_DIR)/brc_bank_$corner.lib

if {$corner eq [lindex $::env(CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/brc_bank.lef
}
