source flow/scripts/open.tcl
source flow/$::env(DESIGN_NAME)/backend.tcl
read_db $::env(BUILD_DIR)/4_cts.odb
source flow/scripts/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

# REPAIR
estimate_parasitics -global_routing
repair_unheld repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
# The platform bars the HB delay cells with the other xp cells. They are
# allowed for hold repair, which then needs about half as many buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt

# ANTENNAS
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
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
source flow/scripts/clock_report.tcl

write_db $::env(BUILD_DIR)/5_1_grt.odb
