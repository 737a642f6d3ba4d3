source flow/scripts/open.tcl
source flow/$::env(DESIGN_NAME)/backend.tcl
source flow/scripts/clock_pins.tcl
read_db $::env(BUILD_DIR)/3_place.odb
source flow/scripts/layers.tcl
set ::clock_tree_built 0
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
# The platform estimates clock wires at 51 ohm/um, where M5, which carries
# the tree's trunks, has 19.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the registers. Their clock pins are taken off the tree here and
# hung on the register tree once it is built.
set macro_pins [take_off_tree $block $::off_tree]

# CLOCK TREE
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/scripts/clock_report.tcl

hang_on_tree $block $macro_pins [lindex $::env(CORNERS) 0]
# Level step on the built tree, after the macros hang on it
if {[llength [info procs ::after_tree]]} {
  ::after_tree $block
}
if {[info exists ::late_leaves]} {
  lassign $::late_leaves clock limit reach
  rehang_late_leaves [$block findNet $clock] $clock $::env(CORNERS) $limit $reach
}
detailed_placement

# SCAN ORDER
source flow/scripts/scan_order.tcl
estimate_parasitics -placement

# REPAIR
report_clock_skew -digits 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
# The platform bars the HB delay cells with the other xp cells. They are
# allowed for hold repair, which then needs about half as many buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner $::env(CORNERS) {
  puts "$corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  puts "$corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 20 -format end -scenes WC
report_checks -path_delay max -group_path_count 3 -scenes WC -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end -scenes BC
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
source flow/scripts/clock_report.tcl

write_db $::env(BUILD_DIR)/4_cts.odb
