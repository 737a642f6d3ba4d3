source flow/scripts/open.tcl
read_db $::env(BUILD_DIR)/2_pdn.odb
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# With M7 as the highest layer of its range, global routing counts M7 over
# the top's banks as full, although their abstracts stop at M6. The top
# therefore takes the layer above into the range and gives it no capacity,
# which leaves M7 free over the banks.
set range_top $::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CEILING_LAYER)]} {
  set range_top $::env(CEILING_LAYER)
  set_global_routing_layer_adjustment $range_top 1.0
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$range_top \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/scripts/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_unheld buffer_ports -inputs -outputs
repair_unheld repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# LEGALIZATION
detailed_placement
# optimize_mirroring in the installed OpenROAD does not give the same
# result from one run to the next: three placements of the top from one
# floorplan database mirrored 6,828, 6,829 and 6,830 cells, and the layouts
# that followed closed setup at +9.1, -8.0 and +0.3 ps (runs/top_route_10).
# A level whose PLACE_MIRRORING is 0 skips it.
if {![info exists ::env(PLACE_MIRRORING)] || $::env(PLACE_MIRRORING)} {
  optimize_mirroring
}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end -scenes WC
report_checks -path_delay max -group_path_count 5 -scenes WC -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end -scenes BC
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt

write_db $::env(BUILD_DIR)/3_place.odb
