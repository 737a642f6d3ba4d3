source flow/scripts/open.tcl
source flow/$::env(DESIGN_NAME)/backend.tcl
read_db $::env(BUILD_DIR)/5_1_grt.odb
source flow/scripts/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# DETAILED ROUTE
# The router is held to the level's layers. Given the global router's
# range, which takes in the ceiling layer at the top, it put 22 nets on M8.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(BUILD_DIR)/maze.log -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each repair moves wires, so the router runs again after it.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/5_route.odb

# PARASITICS
# Extraction drops the router's patches from the session, so it follows the
# database. The repair of the routed layout reads this SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/5_route.spef
