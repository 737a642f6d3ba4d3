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

# Each net's pins and their places, to find the nets that the repair touches.
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] \
        [[$iterm getInst] getOrient]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# REPAIR
# Detailed routing lengthens some nets past their slew limit and moves slack
# by a few ps, so the routed layout is repaired on its own parasitics. Only
# the nets that the repair changes lose their wires, and the router then
# routes them into the untouched layout.
remove_fillers
set before [net_shapes $block]
global_route -start_incremental
source flow/scripts/clock_report.tcl
foreach clock {core_clk ring_clk} {
  balance_port_registers $clock [lindex $::env(CORNERS) 0] $::env(PORT_SKEW_LIMIT) 2 0 eco
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
# The platform bars the HB delay cells with every other xp cell. Hold
# repair takes them, which needs about half the buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
set after [net_shapes $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "nets changed by the repair: $changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS AND FILL
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/5_3_eco.odb
