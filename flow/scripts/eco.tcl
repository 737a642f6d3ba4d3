source flow/scripts/open.tcl
source flow/scripts/clock_pins.tcl
source flow/$::env(DESIGN_NAME)/backend.tcl
read_db $::env(BUILD_DIR)/5_route.odb
source flow/scripts/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED LAYOUT
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/5_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Detailed routing lengthens some nets past their slew limit and moves slack
# by a few ps, so the routed layout is repaired on its own parasitics.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
source flow/scripts/clock_report.tcl
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
# The platform bars the HB delay cells with every other xp cell. Hold
# repair takes them, which needs about half the buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Only new and resized cells are legalised. Left free, the legaliser moved
# 26,244 cells by up to 4.4 um in the second pass, which took the wires of
# 2,279 nets.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# The router, run on a routed database read back from disk, reroutes every
# net in its first pass and stopped there with DRT-1231 on a scan pin, also
# with no change at all. Every signal net therefore loses its wires, keeps
# its guide, and is routed again as in the routing stage.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS AND FILL
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/5_3_eco.odb
