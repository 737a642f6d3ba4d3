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

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A pin that the router finds without an access point stops it (DRT-1231),
# also on a net that kept its wires. The nets of that pin's cell lose their
# wires too, and the router runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt == 3 || [llength $pins] == 0} {
    error "eco: detailed routing failed: $message"
  }
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    puts "eco: no access point at $pin, its cell's nets are routed again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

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
